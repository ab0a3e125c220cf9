# Implementation constraints

# Clocks, interfaces and crossings
source flow/constraints/functional.sdc

# Leave scan enable and test mode free, so that placement and timing repair also serve the shift
# paths, and time them against clk
set test_inputs [get_ports {scan_en scan_mode}]
set_input_delay -max 400 {*}$core_clock $test_inputs
set_input_delay -min 0 {*}$core_clock $test_inputs

# Skip scan_en's path through the scan_out gates. It is static while the chains shift or capture,
# and both sign-off modes hold it constant.
set_false_path -from [get_ports scan_en] -to [get_ports {scan_out[*]}]
