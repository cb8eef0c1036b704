include = "signoff/acl_classifier.limits.toml"
design = "designs/acl_classifier.json"
patience = 4

# where the partitions' views are read from; -D partition_views=DIR for others
[vars]
partition_views = "build"

[files]
synth = "build/acl_classifier/synth/acl_classifier.v"
def = "build/acl_classifier/final/acl_classifier.def"
gds = "build/acl_classifier/final/acl_classifier.gds"

[[mode]]
name = "func"
sdc = ["sdc/acl_classifier.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/acl_classifier.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "field_search"
lef = "$partition_views/field_search/views/field_search.lef"
lib = { slow = "$partition_views/field_search/views/field_search_ss.lib", typical = "$partition_views/field_search/views/field_search_tt.lib", fast = "$partition_views/field_search/views/field_search_ff.lib" }
gds = "build/field_search/final/field_search.gds"

[[macro]]
name = "xp_cache"
lef = "$partition_views/xp_cache/views/xp_cache.lef"
lib = { slow = "$partition_views/xp_cache/views/xp_cache_ss.lib", typical = "$partition_views/xp_cache/views/xp_cache_tt.lib", fast = "$partition_views/xp_cache/views/xp_cache_ff.lib" }
gds = "build/xp_cache/final/xp_cache.gds"

[[macro]]
name = "droop_temp_sensor"
lef = "views/droop_temp_sensor.lef"
lib = { slow = "views/droop_temp_sensor_ss.lib", typical = "views/droop_temp_sensor_tt.lib", fast = "views/droop_temp_sensor_ff.lib" }
model = ["tb/models/droop_temp_sensor.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after global placement"
