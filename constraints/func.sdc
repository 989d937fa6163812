# functional mode: shift off, clock gates and reset synchronizers in use
set_case_analysis 0 [get_ports {test_mode scan_en}]

source constraints/flow.sdc
