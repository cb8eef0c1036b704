include = "signoff/xp_cache_1g25.limits.toml"
design = "designs/xp_cache_1g25.json"

[files]
synth = "build/1g25/xp_cache/synth/xp_cache.v"
def = "build/1g25/xp_cache/final/xp_cache.def"
gds = "build/1g25/xp_cache/final/xp_cache.gds"

# partition port budgets: 30% of the 800 ps period inside each partition and
# 40% of top wire, so 70% of the period lies outside either side of a port
# power goal of the 1.25 GHz grade, from the estimate of the plan (section
# The 1.25 GHz grade, Power)
[[goal]]
figure = "power_mw"
max = 80.5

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
sdc = ["sdc/xp_cache_1g25.func.sdc"]

# scan shift runs at 5 ns in every grade
[[mode]]
name = "shift"
sdc = ["sdc/xp_cache_1g25.shift.sdc"]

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
model = ["build/acl_classifier_eco5/src/tb/models/fakeram_256x64.sv"]

# Design-review faults planted back into the cache. The design reads the
# patched copy of the sources, so each fault is applied there.
[[fault]]
name = "r1_pending_compare_early"
build = "patch -p1 -d build/acl_classifier_eco5/src -i ../../../tests/faults/r1_pending_compare_early.patch"
fails = "bench:run/test=races,period_ns=0.80"
