tb/models/droop_temp_sensor.sv
tests/cases/four_state_bad/acl_classifier.sv
