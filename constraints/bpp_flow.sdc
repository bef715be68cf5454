# Bauchite-BPP constraints for placement and routing

# clocks and port budgets of functional mode
source [file join [file dirname [info script]] bpp_clocks_ports.sdc]

# The test controls stay free here only so that hold repair sees the shift
# paths. They never change at the core rate. No sign-off mode times them,
# because each holds both by case analysis.
set_false_path -setup -from [get_ports {test_mode scan_en}]
