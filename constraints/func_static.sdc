# TEST PORT
# Sign-off times the functional mode with scan off, as the tester leaves it.
# The layout stages read func.sdc alone, where both inputs stay free, so that
# the bypass and shift paths are repaired with the rest.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
