# The lane's functional mode without any clock or delay, so no endpoint is timed.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
