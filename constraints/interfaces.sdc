# Naiad-RX clock margins and interface budgets

# Clock margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation on cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register files have a typical view only, so they take twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# Board drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# Samples from the converter front end
set sample_inputs [get_ports {sample_valid sample_data[*]}]
set_input_delay {*}[at_mean_arrival clk] -max 440 $sample_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $sample_inputs

# Soft bits to the FEC decoder
set soft_outputs [get_ports {soft_valid soft_last soft_data[*]}]
set_output_delay {*}[at_mean_arrival clk] -max 500 $soft_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0 $soft_outputs
set_input_delay {*}[at_mean_arrival clk] -max 500 [get_ports soft_ready]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports soft_ready]

# SNR reports to the MAC
set snr_outputs [get_ports {snr_valid snr_data[*]}]
set_output_delay {*}[at_mean_arrival clk] -max 625 $snr_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0 $snr_outputs
set_input_delay {*}[at_mean_arrival clk] -max 625 [get_ports snr_ready]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports snr_ready]

# APB3 on pclk
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}[at_mean_arrival pclk] -max 4500 $apb_inputs
set_input_delay {*}[at_mean_arrival pclk] -min 0 $apb_inputs
set_output_delay {*}[at_mean_arrival pclk] -max 4500 $apb_outputs
set_output_delay {*}[at_mean_arrival pclk] -min 0 $apb_outputs

# Scan chains 0 to 6 on clk and chain 7 on pclk, each port a fifth of its clock's period
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set core_scan_budget [expr {0.2 * [get_property [get_clocks clk] period]}]
set_input_delay {*}[at_mean_arrival clk] -max $core_scan_budget $core_scan_in
set_input_delay {*}[at_mean_arrival clk] -min 0 $core_scan_in
set_output_delay {*}[at_mean_arrival clk] -max $core_scan_budget $core_scan_out
set_output_delay {*}[at_mean_arrival clk] -min 0 $core_scan_out
set apb_scan_budget [expr {0.2 * [get_property [get_clocks pclk] period]}]
set_input_delay {*}[at_mean_arrival pclk] -max $apb_scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}[at_mean_arrival pclk] -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}[at_mean_arrival pclk] -max $apb_scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}[at_mean_arrival pclk] -min 0 [get_ports {scan_out[7]}]

# APB requests, acknowledges and the core reset cross through two-flop synchronizers, so bound each transfer to one
# functional core period; a mode file of the 900 MHz grade sets crossing_bound before it sources this file
if {![info exists crossing_bound]} {
  set crossing_bound 1250
}
set_max_delay $crossing_bound -from [get_clocks clk] -to [get_clocks pclk] -ignore_clock_latency
set_max_delay $crossing_bound -from [get_clocks pclk] -to [get_clocks clk] -ignore_clock_latency

# The synchronizers take any arrival, so no hold check applies between the two clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
