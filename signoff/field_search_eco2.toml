include = ["signoff/field_search_eco2.limits.toml", "signoff/field_search_eco2.frozen.toml"]
design = "designs/field_search.json"

[files]
synth = "build/field_search/synth/field_search.v"
def = "build/eco2/field_search/final/field_search.def"
gds = "build/eco2/field_search/final/field_search.gds"

# Release 1.2 holds the 1.1 sign-off's power and IR drop, and its worst
# slack in each mode to within 2 ps
[[goal]]
figure = "power_mw"
max = 24.3182  # 1.1: 24.3181

[[goal]]
figure = "ir_drop_pct"
max = 0.6216  # 1.1: 0.6216

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.020920  # 1.1: 0.022920

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 1.268920  # 1.1: 1.270920

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.005804  # 1.1: 0.007804

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.005804  # 1.1: 0.007804

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.025805  # 1.1: 0.027805

[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0.025805  # 1.1: 0.027805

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
