# Bauchite-BPP functional mode

# Hold the test controls in functional mode.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# clocks and port budgets, shared with the flow
source [file join [file dirname [info script]] bpp_clocks_ports.sdc]
