# Naiad-RX scan shift mode

# Core clock, shifted by the tester
create_clock -name clk -period 10000 [get_ports clk]

# APB clock, shifted by the tester
create_clock -name pclk -period 10000 [get_ports pclk]

# Hold scan shift and the reset bypass on in shift mode
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] interfaces.sdc]

# The tester holds both resets inactive while it shifts, so no reset path is timed in this mode
set_case_analysis 1 [get_ports {rst_n presetn}]
