# sign-off budgets of the 1.25 GHz grade; scan_en and test_mode take half a
# period like the other west ports
set budgets {header 324 result 400 alarm 439 axi 724 other 400 test 400}

# functional mode: scan shift and test mode are off
set_case_analysis 0 [get_ports scan_en]
# functional mode: clock gates follow their enables
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] acl_classifier_1g25.sdc]
