# functional mode of the 1.25 GHz grade: scan shift and test mode are off
set_case_analysis 0 [get_ports scan_en]
# functional mode: clock gates follow their enables
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] field_search_1g25.sdc]
