include = "signoff/acl_classifier_1g25.limits.toml"
design = "designs/acl_classifier_1g25.json"
patience = 4

# The AXI clock is divided from clk outside the block and keeps its edges
# on every other clk edge, so paths between the two are timed as
# synchronous ones.
related_clocks = [["clk", "s_axi_aclk"]]

# where the partitions' views are read from; -D partition_views=DIR for others
[vars]
partition_views = "build/1g25"

[files]
synth = "build/1g25/acl_classifier/synth/acl_classifier.v"
def = "build/1g25/acl_classifier/final/acl_classifier.def"
gds = "build/1g25/acl_classifier/final/acl_classifier.gds"

# Supplies are fed at the bump sites of the integration notes, on the M9
# straps of each net under the 16 um pad, one bump to a line.
[power]
sources.VDD = [
  ["M9", 41.960, 31.81], ["M9", 41.960, 37.72], ["M9", 41.960, 43.63], ["M9", 47.360, 30.22], ["M9", 47.360, 37.72], ["M9", 47.360, 45.22], ["M9", 52.760, 34.41], ["M9", 52.760, 37.72], ["M9", 52.760, 41.03],
  ["M9", 41.960, 111.81], ["M9", 41.960, 117.72], ["M9", 41.960, 123.63], ["M9", 47.360, 110.22], ["M9", 47.360, 117.72], ["M9", 47.360, 125.22], ["M9", 52.760, 114.41], ["M9", 52.760, 117.72], ["M9", 52.760, 121.03],
  ["M9", 41.960, 191.81], ["M9", 41.960, 197.72], ["M9", 41.960, 203.63], ["M9", 47.360, 190.22], ["M9", 47.360, 197.72], ["M9", 47.360, 205.22], ["M9", 52.760, 194.41], ["M9", 52.760, 197.72], ["M9", 52.760, 201.03],
  ["M9", 79.760, 74.01], ["M9", 79.760, 77.72], ["M9", 79.760, 81.43], ["M9", 85.160, 70.22], ["M9", 85.160, 77.72], ["M9", 85.160, 85.22], ["M9", 90.560, 72.21], ["M9", 90.560, 77.72], ["M9", 90.560, 83.23],
  ["M9", 79.760, 154.01], ["M9", 79.760, 157.72], ["M9", 79.760, 161.43], ["M9", 85.160, 150.22], ["M9", 85.160, 157.72], ["M9", 85.160, 165.22], ["M9", 90.560, 152.21], ["M9", 90.560, 157.72], ["M9", 90.560, 163.23],
  ["M9", 122.960, 30.81], ["M9", 122.960, 37.72], ["M9", 122.960, 44.63], ["M9", 128.360, 30.22], ["M9", 128.360, 37.72], ["M9", 128.360, 45.22],
  ["M9", 122.960, 110.81], ["M9", 122.960, 117.72], ["M9", 122.960, 124.63], ["M9", 128.360, 110.22], ["M9", 128.360, 117.72], ["M9", 128.360, 125.22],
  ["M9", 122.960, 190.81], ["M9", 122.960, 197.72], ["M9", 122.960, 204.63], ["M9", 128.360, 190.22], ["M9", 128.360, 197.72], ["M9", 128.360, 205.22],
  ["M9", 160.760, 73.01], ["M9", 160.760, 77.72], ["M9", 160.760, 82.43], ["M9", 166.160, 70.22], ["M9", 166.160, 77.72], ["M9", 166.160, 85.22], ["M9", 171.560, 73.21], ["M9", 171.560, 77.72], ["M9", 171.560, 82.23],
  ["M9", 160.760, 153.01], ["M9", 160.760, 157.72], ["M9", 160.760, 162.43], ["M9", 166.160, 150.22], ["M9", 166.160, 157.72], ["M9", 166.160, 165.22], ["M9", 171.560, 153.21], ["M9", 171.560, 157.72], ["M9", 171.560, 162.23],
  ["M9", 203.960, 30.22], ["M9", 203.960, 37.72], ["M9", 203.960, 45.22], ["M9", 209.360, 31.01], ["M9", 209.360, 37.72], ["M9", 209.360, 44.43],
  ["M9", 203.960, 190.22], ["M9", 203.960, 197.72], ["M9", 203.960, 205.22], ["M9", 209.360, 191.01], ["M9", 209.360, 197.72], ["M9", 209.360, 204.43],
  ["M9", 241.760, 72.01], ["M9", 241.760, 77.72], ["M9", 241.760, 83.43], ["M9", 247.160, 70.22], ["M9", 247.160, 77.72], ["M9", 247.160, 85.22], ["M9", 252.560, 74.21], ["M9", 252.560, 77.72], ["M9", 252.560, 81.23],
  ["M9", 241.760, 152.01], ["M9", 241.760, 157.72], ["M9", 241.760, 163.43], ["M9", 247.160, 150.22], ["M9", 247.160, 157.72], ["M9", 247.160, 165.22], ["M9", 252.560, 154.21], ["M9", 252.560, 157.72], ["M9", 252.560, 161.23],
  ["M9", 279.560, 34.21], ["M9", 279.560, 37.72], ["M9", 279.560, 41.23], ["M9", 284.960, 30.22], ["M9", 284.960, 37.72], ["M9", 284.960, 45.22], ["M9", 290.360, 32.01], ["M9", 290.360, 37.72], ["M9", 290.360, 43.43],
  ["M9", 279.560, 114.21], ["M9", 279.560, 117.72], ["M9", 279.560, 121.23], ["M9", 284.960, 110.22], ["M9", 284.960, 117.72], ["M9", 284.960, 125.22], ["M9", 290.360, 112.01], ["M9", 290.360, 117.72], ["M9", 290.360, 123.43],
  ["M9", 279.560, 194.21], ["M9", 279.560, 197.72], ["M9", 279.560, 201.23], ["M9", 284.960, 190.22], ["M9", 284.960, 197.72], ["M9", 284.960, 205.22], ["M9", 290.360, 192.01], ["M9", 290.360, 197.72], ["M9", 290.360, 203.43],
  ["M9", 322.760, 71.01], ["M9", 322.760, 77.72], ["M9", 322.760, 84.43], ["M9", 328.160, 70.22], ["M9", 328.160, 77.72], ["M9", 328.160, 85.22],
  ["M9", 322.760, 151.01], ["M9", 322.760, 157.72], ["M9", 322.760, 164.43], ["M9", 328.160, 150.22], ["M9", 328.160, 157.72], ["M9", 328.160, 165.22],
  ["M9", 360.560, 33.21], ["M9", 360.560, 37.72], ["M9", 360.560, 42.23], ["M9", 365.960, 30.22], ["M9", 365.960, 37.72], ["M9", 365.960, 45.22], ["M9", 371.360, 33.01], ["M9", 371.360, 37.72], ["M9", 371.360, 42.43],
  ["M9", 360.560, 113.21], ["M9", 360.560, 117.72], ["M9", 360.560, 122.23], ["M9", 365.960, 110.22], ["M9", 365.960, 117.72], ["M9", 365.960, 125.22], ["M9", 371.360, 113.01], ["M9", 371.360, 117.72], ["M9", 371.360, 122.43],
  ["M9", 360.560, 193.21], ["M9", 360.560, 197.72], ["M9", 360.560, 202.23], ["M9", 365.960, 190.22], ["M9", 365.960, 197.72], ["M9", 365.960, 205.22], ["M9", 371.360, 193.01], ["M9", 371.360, 197.72], ["M9", 371.360, 202.43],
]
sources.VSS = [
  ["M9", 39.260, 74.51], ["M9", 39.260, 77.72], ["M9", 39.260, 80.93], ["M9", 44.660, 70.22], ["M9", 44.660, 77.72], ["M9", 44.660, 85.22], ["M9", 50.060, 71.71], ["M9", 50.060, 77.72], ["M9", 50.060, 83.73],
  ["M9", 39.260, 154.51], ["M9", 39.260, 157.72], ["M9", 39.260, 160.93], ["M9", 44.660, 150.22], ["M9", 44.660, 157.72], ["M9", 44.660, 165.22], ["M9", 50.060, 151.71], ["M9", 50.060, 157.72], ["M9", 50.060, 163.73],
  ["M9", 82.460, 31.31], ["M9", 82.460, 37.72], ["M9", 82.460, 44.13], ["M9", 87.860, 30.22], ["M9", 87.860, 37.72], ["M9", 87.860, 45.22],
  ["M9", 82.460, 111.31], ["M9", 82.460, 117.72], ["M9", 82.460, 124.13], ["M9", 87.860, 110.22], ["M9", 87.860, 117.72], ["M9", 87.860, 125.22],
  ["M9", 82.460, 191.31], ["M9", 82.460, 197.72], ["M9", 82.460, 204.13], ["M9", 87.860, 190.22], ["M9", 87.860, 197.72], ["M9", 87.860, 205.22],
  ["M9", 120.260, 73.51], ["M9", 120.260, 77.72], ["M9", 120.260, 81.93], ["M9", 125.660, 70.22], ["M9", 125.660, 77.72], ["M9", 125.660, 85.22], ["M9", 131.060, 72.71], ["M9", 131.060, 77.72], ["M9", 131.060, 82.73],
  ["M9", 120.260, 153.51], ["M9", 120.260, 157.72], ["M9", 120.260, 161.93], ["M9", 125.660, 150.22], ["M9", 125.660, 157.72], ["M9", 125.660, 165.22], ["M9", 131.060, 152.71], ["M9", 131.060, 157.72], ["M9", 131.060, 162.73],
  ["M9", 163.460, 30.31], ["M9", 163.460, 37.72], ["M9", 163.460, 45.13], ["M9", 168.860, 30.51], ["M9", 168.860, 37.72], ["M9", 168.860, 44.93],
  ["M9", 163.460, 110.31], ["M9", 163.460, 117.72], ["M9", 163.460, 125.13], ["M9", 168.860, 110.51], ["M9", 168.860, 117.72], ["M9", 168.860, 124.93],
  ["M9", 163.460, 190.31], ["M9", 163.460, 197.72], ["M9", 163.460, 205.13], ["M9", 168.860, 190.51], ["M9", 168.860, 197.72], ["M9", 168.860, 204.93],
  ["M9", 201.260, 72.51], ["M9", 201.260, 77.72], ["M9", 201.260, 82.93], ["M9", 206.660, 70.22], ["M9", 206.660, 77.72], ["M9", 206.660, 85.22], ["M9", 212.060, 73.71], ["M9", 212.060, 77.72], ["M9", 212.060, 81.73],
  ["M9", 201.260, 152.51], ["M9", 201.260, 157.72], ["M9", 201.260, 162.93], ["M9", 206.660, 150.22], ["M9", 206.660, 157.72], ["M9", 206.660, 165.22], ["M9", 212.060, 153.71], ["M9", 212.060, 157.72], ["M9", 212.060, 161.73],
  ["M9", 239.060, 34.71], ["M9", 239.060, 37.72], ["M9", 239.060, 40.73], ["M9", 244.460, 30.22], ["M9", 244.460, 37.72], ["M9", 244.460, 45.22], ["M9", 249.860, 31.51], ["M9", 249.860, 37.72], ["M9", 249.860, 43.93],
  ["M9", 239.060, 114.71], ["M9", 239.060, 117.72], ["M9", 239.060, 120.73], ["M9", 244.460, 110.22], ["M9", 244.460, 117.72], ["M9", 244.460, 125.22], ["M9", 249.860, 111.51], ["M9", 249.860, 117.72], ["M9", 249.860, 123.93],
  ["M9", 239.060, 194.71], ["M9", 239.060, 197.72], ["M9", 239.060, 200.73], ["M9", 244.460, 190.22], ["M9", 244.460, 197.72], ["M9", 244.460, 205.22], ["M9", 249.860, 191.51], ["M9", 249.860, 197.72], ["M9", 249.860, 203.93],
  ["M9", 282.260, 71.51], ["M9", 282.260, 77.72], ["M9", 282.260, 83.93], ["M9", 287.660, 70.22], ["M9", 287.660, 77.72], ["M9", 287.660, 85.22], ["M9", 293.060, 74.71], ["M9", 293.060, 77.72], ["M9", 293.060, 80.73],
  ["M9", 282.260, 151.51], ["M9", 282.260, 157.72], ["M9", 282.260, 163.93], ["M9", 287.660, 150.22], ["M9", 287.660, 157.72], ["M9", 287.660, 165.22], ["M9", 293.060, 154.71], ["M9", 293.060, 157.72], ["M9", 293.060, 160.73],
  ["M9", 320.060, 33.71], ["M9", 320.060, 37.72], ["M9", 320.060, 41.73], ["M9", 325.460, 30.22], ["M9", 325.460, 37.72], ["M9", 325.460, 45.22], ["M9", 330.860, 32.51], ["M9", 330.860, 37.72], ["M9", 330.860, 42.93],
  ["M9", 320.060, 113.71], ["M9", 320.060, 117.72], ["M9", 320.060, 121.73], ["M9", 325.460, 110.22], ["M9", 325.460, 117.72], ["M9", 325.460, 125.22], ["M9", 330.860, 112.51], ["M9", 330.860, 117.72], ["M9", 330.860, 122.93],
  ["M9", 320.060, 193.71], ["M9", 320.060, 197.72], ["M9", 320.060, 201.73], ["M9", 325.460, 190.22], ["M9", 325.460, 197.72], ["M9", 325.460, 205.22], ["M9", 330.860, 192.51], ["M9", 330.860, 197.72], ["M9", 330.860, 202.93],
  ["M9", 363.260, 70.51], ["M9", 363.260, 77.72], ["M9", 363.260, 84.93], ["M9", 368.660, 70.31], ["M9", 368.660, 77.72], ["M9", 368.660, 85.13],
  ["M9", 363.260, 150.51], ["M9", 363.260, 157.72], ["M9", 363.260, 164.93], ["M9", 368.660, 150.31], ["M9", 368.660, 157.72], ["M9", 368.660, 165.13],
]
sources.VDD_SNS = [
  ["M9", 204.392, 113.97], ["M9", 204.392, 117.72], ["M9", 204.392, 121.47], ["M9", 210.792, 112.44], ["M9", 210.792, 117.72], ["M9", 210.792, 123.00],
]

# power goal of the 1.25 GHz grade, from the estimate of the plan (section
# The 1.25 GHz grade, Power)
[[goal]]
figure = "power_mw"
max = 209.0

[[mode]]
name = "func"
sdc = ["sdc/acl_classifier_1g25.func.sdc"]

# scan shift runs at 5 ns in every grade
[[mode]]
name = "shift"
sdc = ["sdc/acl_classifier_1g25.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/acl_classifier_eco5/src/tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/acl_classifier_eco5/src/tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["build/acl_classifier_eco5/src/tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["build/acl_classifier_eco5/src/tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/acl_classifier_eco5/src/tb/models/fakeram7_256x32.sv"]

# the grade's partitions, each signed off first into its own folder
[[macro]]
name = "field_search"
lef = "$partition_views/field_search/views/field_search.lef"
lib = { slow = "$partition_views/field_search/views/field_search_ss.lib", typical = "$partition_views/field_search/views/field_search_tt.lib", fast = "$partition_views/field_search/views/field_search_ff.lib" }
gds = "build/1g25/field_search/final/field_search.gds"
report = "build/signoff/field_search_1g25/report.json"

[[macro]]
name = "xp_cache"
lef = "$partition_views/xp_cache/views/xp_cache.lef"
lib = { slow = "$partition_views/xp_cache/views/xp_cache_ss.lib", typical = "$partition_views/xp_cache/views/xp_cache_tt.lib", fast = "$partition_views/xp_cache/views/xp_cache_ff.lib" }
gds = "build/1g25/xp_cache/final/xp_cache.gds"
report = "build/signoff/xp_cache_1g25/report.json"

[[macro]]
name = "droop_temp_sensor"
lef = "views/droop_temp_sensor.lef"
lib = { slow = "views/droop_temp_sensor_ss.lib", typical = "views/droop_temp_sensor_tt.lib", fast = "views/droop_temp_sensor_ff.lib" }
model = ["build/acl_classifier_eco5/src/tb/models/droop_temp_sensor.sv"]

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY and SLVERR, so the low bit of each response is 0"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after global placement"

# Faults are applied to the patched copy of the sources, which is what the
# design reads.

# design-review faults planted back into the top
[[fault]]
name = "r2_resolution_bypass"
build = "patch -p1 -d build/acl_classifier_eco5/src -i ../../../tests/faults/r2_resolution_bypass.patch"
fails = "bench:run/test=races,period_ns=0.80"

[[fault]]
name = "r6_reset_two_stage"
build = "patch -p1 -d build/acl_classifier_eco5/src -i ../../../tests/faults/r6_reset_two_stage.patch"
fails = "bench:run/test=resets,period_ns=0.80"

[[fault]]
name = "r7_sensor_reset_short"
build = "patch -p1 -d build/acl_classifier_eco5/src -i ../../../tests/faults/r7_sensor_reset_short.patch"
fails = "bench:run/test=sensor,period_ns=0.80"

[[fault]]
name = "r8_acknowledge_pulse"
build = "patch -p1 -d build/acl_classifier_eco5/src -i ../../../tests/faults/r8_acknowledge_pulse.patch"
fails = "bench:run/test=commit,period_ns=0.80"

[[fault]]
name = "s1_rule_write_early"
build = "patch -p1 -d build/acl_classifier_eco5/src -i ../../../tests/faults/s1_rule_write_early.patch"
fails = "bench:run/test=rules,period_ns=0.80"

[[fault]]
name = "s4_commit_ignores_old_pending"
build = "patch -p1 -d build/acl_classifier_eco5/src -i ../../../tests/faults/s4_commit_ignores_old_pending.patch"
fails = "bench:run/test=commit,period_ns=0.80"

# A field command in the second cycle out of reset, which the partition
# drops. Only a check inside the design sees it, and the bench may not reach
# there, so the own check that binds one to every partition catches it.
[[fault]]
name = "field_command_in_reset_release"
build = "patch -p1 -d build/acl_classifier_eco5/src -i ../../../tests/faults/field_command_in_reset_release.patch"
command = "scripts/field_commands.sh designs/acl_classifier_1g25.json"
says = "in the second cycle with rst_n high, where the partition drops commands"

# alarm hysteresis and STATUS alarm bits of the 1.4 sources
[[fault]]
name = "alarm_without_hysteresis"
build = "patch -p1 -d build/acl_classifier_eco5/src -i ../../../tests/faults/eco1_alarm_without_hysteresis.patch"
fails = "bench:run/test=sensor,period_ns=0.80"

[[fault]]
name = "status_without_alarm_bits"
build = "patch -R -p1 -d build/acl_classifier_eco5/src -i ../../../eco/status_alarm_rtl.patch"
fails = "bench:run/test=status,period_ns=0.80"

[[fault]]
name = "status_clear_wins"
build = "patch -p1 -d build/acl_classifier_eco5/src -i ../../../tests/faults/eco4_status_clear_wins.patch"
fails = "bench:run/test=status,period_ns=0.80"

[[fault]]
name = "status_clear_on_any_read"
build = "patch -p1 -d build/acl_classifier_eco5/src -i ../../../tests/faults/eco4_status_clear_on_any_read.patch"
fails = "bench:run/test=status,period_ns=0.80"

[[fault]]
name = "status_seen_kept_by_reset"
build = "patch -p1 -d build/acl_classifier_eco5/src -i ../../../tests/faults/eco4_status_seen_kept_by_reset.patch"
fails = "bench:run/test=status,period_ns=0.80"

# the bench's case of the rule write mend on the release 1.4 RTL, and
# faults of the mend
[[fault]]
name = "release_1_4_rule_write"
build = "patch -R -p1 -d build/acl_classifier_eco5/src -i ../../../eco/rule_write_reset_rtl.patch"
fails = "bench:run/test=resets,period_ns=0.80"

[[fault]]
name = "rule_busy_kept_by_reset"
build = "patch -p1 -d build/acl_classifier_eco5/src -i ../../../tests/faults/eco5_rule_busy_kept_by_reset.patch"
fails = "bench:run/test=resets,period_ns=0.80"

[[fault]]
name = "rule_index_reset"
build = "patch -p1 -d build/acl_classifier_eco5/src -i ../../../tests/faults/eco5_rule_index_reset.patch"
fails = "bench:run/test=resets,period_ns=0.80"
