include = "signoff/field_search_1g25.limits.toml"
design = "designs/field_search_1g25.json"

[files]
synth = "build/1g25/field_search/synth/field_search.v"
def = "build/1g25/field_search/final/field_search.def"
gds = "build/1g25/field_search/final/field_search.gds"

# partition port budgets: 30% of the 800 ps period inside each partition and
# 40% of top wire, so 70% of the period lies outside either side of a port
# power goal of the 1.25 GHz grade, from the estimate of the plan (section
# The 1.25 GHz grade, Power)
[[goal]]
figure = "power_mw"
max = 25.5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.015, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.015, 3.5]
output_ns = [0.0, 3.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[mode]]
name = "func"
sdc = ["sdc/field_search_1g25.func.sdc"]

# scan shift runs at 5 ns in every grade
[[mode]]
name = "shift"
sdc = ["sdc/field_search_1g25.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode is on the port list so that both partitions and the top share one test interface; the clock gates take their test enable from scan_en, so nothing in the partition reads it"

# the partition at its own ports, with probes on the macro pins
[[extra_bench]]
top = "field_search_tb"
files = [
  "build/acl_classifier_eco5/src/tb/models/fakeram7_64x256.sv",
  "build/acl_classifier_eco5/src/tb/models/fakeram7_128x64.sv",
  "build/acl_classifier_eco5/src/tb/models/ICGx1_ASAP7_75t_L.sv",
  "build/acl_classifier_eco5/src/tb/field_search_pkg.sv",
  "build/acl_classifier_eco5/src/tb/field_ram_probe.sv",
  "build/acl_classifier_eco5/src/tb/field_search_tb.sv",
]
plusargs = [
  "+test=tables +seed=1 +period_ns=0.80",
  "+test=tables +seed=2 +period_ns=0.80",
  "+test=rate +period_ns=0.80",
  "+test=resets +seed=1 +period_ns=0.80",
  "+test=resets +seed=2 +period_ns=0.80",
]

[[macro]]
name = "fakeram7_64x256"
model = ["build/acl_classifier_eco5/src/tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/acl_classifier_eco5/src/tb/models/fakeram7_128x64.sv"]
