# scan shift at 200 MHz on every clock, with half the period outside each
# port, as in the 1.19 GHz grade
set clock_period 5000
set axi_clock_period 5000
set sensor_clock_edges {1 2 3}
set budgets {header 2500 result 2500 alarm 2500 axi 2500 other 2500 test 2500}

# shift mode: every scan flop takes SI
set_case_analysis 1 [get_ports scan_en]
# shift mode: test mode is on while shifting
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] acl_classifier_1g25.sdc]
