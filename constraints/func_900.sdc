# Naiad-RX functional mode, 900 MHz grade

# Core clock
create_clock -name clk -period 1111 [get_ports clk]

# APB clock, asynchronous to the core
create_clock -name pclk -period 10000 [get_ports pclk]

# Hold scan shift and the reset bypass off in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

set crossing_bound 1111
source [file join [file dirname [info script]] interfaces.sdc]

# Resets assert asynchronously and release through their synchronizers, so bound the release alone
set_max_delay 1111 -from [get_ports {rst_n presetn}] -ignore_clock_latency
set_false_path -hold -from [get_ports {rst_n presetn}]
