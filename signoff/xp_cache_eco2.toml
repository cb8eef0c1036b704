include = ["signoff/xp_cache_eco2.limits.toml", "signoff/xp_cache_eco2.frozen.toml"]
design = "designs/xp_cache.json"

[files]
synth = "build/xp_cache/synth/xp_cache.v"
def = "build/eco2/xp_cache/final/xp_cache.def"
gds = "build/eco2/xp_cache/final/xp_cache.gds"

# Release 1.2 holds the 1.1 sign-off's power and IR drop, and its worst
# slack in each mode to within 2 ps
[[goal]]
figure = "power_mw"
max = 76.7704  # 1.1: 76.7703

[[goal]]
figure = "ir_drop_pct"
max = 0.7802  # 1.1: 0.7801

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.070258  # 1.1: 0.072258

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 1.318258  # 1.1: 1.320258

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.008511  # 1.1: 0.010511

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.008511  # 1.1: 0.010511

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.022230  # 1.1: 0.024230

[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0.022230  # 1.1: 0.024230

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
