name,figure,value
naiad_rx,bench_kernels,12
naiad_rx,bench_rls_update_cycles,140
naiad_rx,bench_symbol_cycles,544
naiad_rx,cell_area_um2,15973
naiad_rx,core_area_um2,33312.4
naiad_rx,die_area_um2,34154.5
naiad_rx,excepted_endpoints,326
naiad_rx,exceptions,11
naiad_rx,hold_slack_ns,0.010069
naiad_rx,max_delays_ns,1.25
naiad_rx,period_ns,1.25
naiad_rx,power_mw,83.7847
naiad_rx,rls_update_cycles_at_16_kernels,248.889
naiad_rx,setup_slack_ns,0.063805
naiad_rx,synth_cells,96205
naiad_rx,timed_endpoints,73495
naiad_rx,wire_length_um,558687
naiad_rx_900,bench_kernels,12
naiad_rx_900,bench_rls_update_cycles,140
naiad_rx_900,bench_symbol_cycles,544
naiad_rx_900,cell_area_um2,15484.5
naiad_rx_900,core_area_um2,33312.4
naiad_rx_900,die_area_um2,34154.5
naiad_rx_900,excepted_endpoints,336
naiad_rx_900,exceptions,11
naiad_rx_900,hold_slack_ns,0.009691
naiad_rx_900,max_delays_ns,1.111
naiad_rx_900,period_ns,1.111
naiad_rx_900,power_mw,49.3195
naiad_rx_900,rls_update_cycles_at_16_kernels,248.889
naiad_rx_900,setup_slack_ns,0.021687
naiad_rx_900,synth_cells,86371
naiad_rx_900,timed_endpoints,73804
naiad_rx_900,wire_length_um,529219
naiad_rx_compact,bench_kernels,12
naiad_rx_compact,bench_rls_update_cycles,140
naiad_rx_compact,bench_symbol_cycles,544
naiad_rx_compact,cell_area_um2,15585.1
naiad_rx_compact,core_area_um2,24989
naiad_rx_compact,die_area_um2,25719.1
naiad_rx_compact,excepted_endpoints,336
naiad_rx_compact,exceptions,11
naiad_rx_compact,hold_slack_ns,0.009949
naiad_rx_compact,max_delays_ns,1.25
naiad_rx_compact,period_ns,1.25
naiad_rx_compact,power_mw,45.4366
naiad_rx_compact,rls_update_cycles_at_16_kernels,248.889
naiad_rx_compact,setup_slack_ns,0.035767
naiad_rx_compact,synth_cells,90981
naiad_rx_compact,timed_endpoints,73804
naiad_rx_compact,wire_length_um,483488
naiad_rx_eco1,bench_kernels,12
naiad_rx_eco1,bench_rls_update_cycles,140
naiad_rx_eco1,bench_symbol_cycles,544
naiad_rx_eco1,cell_area_um2,15565.8
naiad_rx_eco1,core_area_um2,33312.4
naiad_rx_eco1,die_area_um2,34154.5
naiad_rx_eco1,excepted_endpoints,336
naiad_rx_eco1,exceptions,11
naiad_rx_eco1,hold_slack_ns,0.009201
naiad_rx_eco1,max_delays_ns,1.25
naiad_rx_eco1,period_ns,1.25
naiad_rx_eco1,power_mw,84.1356
naiad_rx_eco1,rls_update_cycles_at_16_kernels,248.889
naiad_rx_eco1,setup_slack_ns,0.034952
naiad_rx_eco1,synth_cells,91361
naiad_rx_eco1,timed_endpoints,73514
naiad_rx_eco1,wire_length_um,545629
naiad_rx_low_power,bench_kernels,12
naiad_rx_low_power,bench_rls_update_cycles,140
naiad_rx_low_power,bench_symbol_cycles,544
naiad_rx_low_power,cell_area_um2,15517.6
naiad_rx_low_power,core_area_um2,33312.4
naiad_rx_low_power,die_area_um2,34154.5
naiad_rx_low_power,excepted_endpoints,336
naiad_rx_low_power,exceptions,11
naiad_rx_low_power,hold_slack_ns,0.009591
naiad_rx_low_power,max_delays_ns,1.25
naiad_rx_low_power,period_ns,1.25
naiad_rx_low_power,power_mw,45.4696
naiad_rx_low_power,rls_update_cycles_at_16_kernels,248.889
naiad_rx_low_power,setup_slack_ns,0.034433
naiad_rx_low_power,synth_cells,90981
naiad_rx_low_power,timed_endpoints,73804
naiad_rx_low_power,wire_length_um,522790
