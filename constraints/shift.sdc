# Naiad-RX scan shift mode

# Core clock, shifted by the tester
create_clock -name clk -period 10000 [get_ports clk]

# APB clock, shifted by the tester
create_clock -name pclk -period 10000 [get_ports pclk]

# Hold scan shift and the reset bypass on in shift mode
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] interfaces.sdc]

# Resets reach the registers straight from the pins through the test bypass
set_input_delay {*}[at_mean_arrival clk] -max 2000 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival pclk] -max 2000 -add_delay [get_ports rst_n]
set_input_delay {*}[at_mean_arrival pclk] -min 0 -add_delay [get_ports rst_n]
set_input_delay {*}[at_mean_arrival pclk] -max 2000 [get_ports presetn]
set_input_delay {*}[at_mean_arrival pclk] -min 0 [get_ports presetn]
