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
