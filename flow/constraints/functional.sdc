# Functional clocks and interfaces

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Widen the SRAM derate to 10%, since its Liberty has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival apb_clk]

# FFT stream
set fft_inputs [get_ports {fft_tdata[*] fft_tvalid fft_tlast fft_tuser[*]}]
set_input_delay -max 450 {*}$core_clock $fft_inputs
set_input_delay -min 0 {*}$core_clock $fft_inputs
set_output_delay -max 450 {*}$core_clock [get_ports fft_tready]
set_output_delay -min 0 {*}$core_clock [get_ports fft_tready]

# Descriptors
set desc_inputs [get_ports {desc_data[*] desc_valid}]
set_input_delay -max 400 {*}$core_clock $desc_inputs
set_input_delay -min 0 {*}$core_clock $desc_inputs
set_output_delay -max 400 {*}$core_clock [get_ports desc_ready]
set_output_delay -min 0 {*}$core_clock [get_ports desc_ready]

# Estimates
set est_outputs [get_ports {est_tdata[*] est_tvalid est_tlast est_tuser[*] est_tid[*]}]
set_output_delay -max 500 {*}$core_clock $est_outputs
set_output_delay -min 0 {*}$core_clock $est_outputs
set_input_delay -max 500 {*}$core_clock [get_ports est_tready]
set_input_delay -min 0 {*}$core_clock [get_ports est_tready]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_input_delay -max 4000 {*}$apb_clock $apb_inputs
set_input_delay -min 0 {*}$apb_clock $apb_inputs
set_output_delay -max 4000 {*}$apb_clock $apb_outputs
set_output_delay -min 0 {*}$apb_clock $apb_outputs

# Scan chains 0 to 14 shift on clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay -max 400 {*}$core_clock $core_scan_in
set_input_delay -min 0 {*}$core_clock $core_scan_in
set_output_delay -max 400 {*}$core_clock $core_scan_out
set_output_delay -min 0 {*}$core_clock $core_scan_out

# Scan chain 15 shifts on apb_clk
set_input_delay -max 4000 {*}$apb_clock [get_ports {scan_in[15]}]
set_input_delay -min 0 {*}$apb_clock [get_ports {scan_in[15]}]
set_output_delay -max 4000 {*}$apb_clock [get_ports {scan_out[15]}]
set_output_delay -min 0 {*}$apb_clock [get_ports {scan_out[15]}]

# Crossings and asynchronous resets
source flow/constraints/crossings.sdc
