# sign-off budgets; scan_en and test_mode take half a period like the other
# west ports
set budgets {header 340 result 420 alarm 460 axi 760 other 420 test 420}

# functional mode: scan shift and test mode are off
set_case_analysis 0 [get_ports scan_en]
# functional mode: clock gates follow their enables
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] acl_classifier.sdc]
