include = "signoff/field_search.limits.toml"
design = "designs/field_search.json"

[files]
synth = "build/field_search/synth/field_search.v"
def = "build/field_search/final/field_search.def"
gds = "build/field_search/final/field_search.gds"

# partition port budgets: 30% of the period inside each partition and 40% of
# top wire, so 70% of the period lies outside either side of a port
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[mode]]
name = "func"
sdc = ["sdc/field_search.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/field_search.shift.sdc"]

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
  "tb/models/fakeram7_64x256.sv",
  "tb/models/fakeram7_128x64.sv",
  "tb/models/ICGx1_ASAP7_75t_L.sv",
  "tb/field_search_pkg.sv",
  "tb/field_ram_probe.sv",
  "tb/field_search_tb.sv",
]
plusargs = ["+test=tables +seed=1", "+test=tables +seed=2", "+test=rate", "+test=resets +seed=1", "+test=resets +seed=2"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]
