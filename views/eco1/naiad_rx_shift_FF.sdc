# Naiad-RX scan shift mode at FF, for the modem top
# generated-by: flow/timing_views.tcl (make views) from constraints/shift.sdc
set_units -time ps

# Core clock, shifted by the tester
create_clock -name clk -period 10000 [get_ports clk]
set_propagated_clock [get_clocks clk]

# Budgets count from clk at its 250 port registers, 173.7 to 186.0 ps behind the pin, which the top balances to.
# The latency holds with clk propagated, so that the model's arcs carry the block's own tree.
create_clock -name clk_port_registers -period 10000
set_clock_latency -source 182.3 [get_clocks clk_port_registers]

# APB clock, shifted by the tester
create_clock -name pclk -period 10000 [get_ports pclk]
set_propagated_clock [get_clocks pclk]

# Budgets count from pclk at its 80 port registers, 47.5 to 49.7 ps behind the pin, which the top balances to.
# The latency holds with pclk propagated, so that the model's arcs carry the block's own tree.
create_clock -name pclk_port_registers -period 10000
set_clock_latency -source 48.9 [get_clocks pclk_port_registers]

# Hold scan shift and the reset bypass on in shift mode
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Samples from the converter front end
set_input_delay -clock clk_port_registers -max 440 [get_ports {sample_valid sample_data[*]}]
set_input_delay -clock clk_port_registers -min 0 [get_ports {sample_valid sample_data[*]}]

# Soft bits to the FEC decoder
set_output_delay -clock clk_port_registers -max 500 [get_ports {soft_valid soft_last soft_data[*]}]
set_output_delay -clock clk_port_registers -min 0 [get_ports {soft_valid soft_last soft_data[*]}]
set_input_delay -clock clk_port_registers -max 500 [get_ports soft_ready]
set_input_delay -clock clk_port_registers -min 0 [get_ports soft_ready]

# SNR reports to the MAC
set_output_delay -clock clk_port_registers -max 625 [get_ports {snr_valid snr_data[*]}]
set_output_delay -clock clk_port_registers -min 0 [get_ports {snr_valid snr_data[*]}]
set_input_delay -clock clk_port_registers -max 625 [get_ports snr_ready]
set_input_delay -clock clk_port_registers -min 0 [get_ports snr_ready]

# APB3 on pclk
set_input_delay -clock pclk_port_registers -max 4500 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay -clock pclk_port_registers -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay -clock pclk_port_registers -max 4500 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay -clock pclk_port_registers -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Scan chains 0 to 6 on clk and chain 7 on pclk, each port a fifth of its clock's period
set_input_delay -clock clk_port_registers -max 2000 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay -clock clk_port_registers -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay -clock clk_port_registers -max 2000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay -clock clk_port_registers -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay -clock pclk_port_registers -max 2000 [get_ports {scan_in[7]}]
set_input_delay -clock pclk_port_registers -min 0 [get_ports {scan_in[7]}]
set_output_delay -clock pclk_port_registers -max 2000 [get_ports {scan_out[7]}]
set_output_delay -clock pclk_port_registers -min 0 [get_ports {scan_out[7]}]

# The tester holds both resets inactive while it shifts, so no reset path is timed in this mode
set_case_analysis 1 [get_ports {rst_n presetn}]
