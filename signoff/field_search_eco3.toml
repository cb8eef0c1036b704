include = ["signoff/field_search_eco3.limits.toml", "signoff/field_search_eco3.frozen.toml"]
design = "designs/field_search.json"

[files]
synth = "build/field_search/synth/field_search.v"
def = "build/eco3/field_search/final/field_search.def"
gds = "build/eco3/field_search/final/field_search.gds"

# Release 1.3 holds the 1.2 sign-off's power plus the spares' planned
# leakage at TT, its IR drop plus 0.01 points, and every slack in both
# modes to within 1 ps
[[goal]]
figure = "power_mw"
max = 24.30  # 1.2: 24.2911, the spares 0.00001

[[goal]]
figure = "ir_drop_pct"
max = 0.6316  # 1.2: 0.6216

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.022277  # 1.2: 0.023277

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 1.270277  # 1.2: 1.271277

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.008117  # 1.2: 0.009117

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.008117  # 1.2: 0.009117

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.026693  # 1.2: 0.027693

[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0.026693  # 1.2: 0.027693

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
