# Functional mode

# Hold scan shifting and the reset bypass off in the functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Clocks, interfaces and crossings
source flow/constraints/functional.sdc
