include = "signoff/acl_classifier.limits.toml"
design = "designs/acl_classifier.json"
patience = 4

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
name = "droop_temp_sensor"
lef = "views/droop_temp_sensor.lef"
lib = { slow = "views/droop_temp_sensor_ss.lib", typical = "views/droop_temp_sensor_tt.lib", fast = "views/droop_temp_sensor_ff.lib" }
model = ["tb/models/droop_temp_sensor.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after global placement"
