include = ["signoff/xp_cache_eco3.limits.toml", "signoff/xp_cache_eco3.frozen.toml"]
design = "designs/xp_cache.json"

[files]
synth = "build/xp_cache/synth/xp_cache.v"
def = "build/eco3/xp_cache/final/xp_cache.def"
gds = "build/eco3/xp_cache/final/xp_cache.gds"

# Release 1.3 holds the 1.2 sign-off's power plus the spares' planned
# leakage at TT, its IR drop plus 0.01 points, and every slack in both
# modes to within 1 ps
[[goal]]
figure = "power_mw"
max = 76.45  # 1.2: 76.4436, the spares 0.00003

[[goal]]
figure = "ir_drop_pct"
max = 0.7902  # 1.2: 0.7801

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.071400  # 1.2: 0.072400

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 1.319400  # 1.2: 1.320400

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.009241  # 1.2: 0.010241

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.009241  # 1.2: 0.010241

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.023247  # 1.2: 0.024247

[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0.023247  # 1.2: 0.024247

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
sdc = ["sdc/xp_cache.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/xp_cache.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode is on the port list so that both partitions and the top share one test interface; the clock gates take their test enable from scan_en, so nothing in the partition reads it"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# design-review faults planted back into the cache
[[fault]]
patch = "tests/faults/r1_pending_compare_early.patch"
fails = "bench:run/test=races"
