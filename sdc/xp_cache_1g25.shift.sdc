# scan shift at 200 MHz
set clock_period 5000

# shift mode: every scan flop takes SI
set_case_analysis 1 [get_ports scan_en]
# shift mode: test mode is on while shifting
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] xp_cache_1g25.sdc]
