.. generated-by: lp/power_plan.py (make lp-power-plan), from sign-off run release1_1

Release 1.1's power by group, 83.8 mW on the workload at TT (run ``release1_1``):

============================================  =====
group                                         mW   
============================================  =====
clock trees and gates                         4.09 
u_carrier registers                           2.60 
u_rls registers                               2.21 
u_volterra registers                          1.91 
u_transform registers                         1.84 
u_transform logic                             1.44 
u_correlator registers                        1.44 
buffers at the top level                      1.37 
u_carrier logic                               1.25 
u_rls logic                                   1.16 
u_volterra logic                              1.12 
u_correlator logic                            0.47 
u_apb registers                               0.30 
u_ingress registers                           0.11 
reset synchronizers and others under 0.01 mW  0.01 
register files, Liberty                       44.47
register files, per-macro limit               18.00
============================================  =====

Register files, with each port's duty on the workload:

======================  ======  =======  ==========  ========  =========  ========  =========
register file           read %  write %  Liberty mW  gated mW  leaves mW  gated mW  saving mW
======================  ======  =======  ==========  ========  =========  ========  =========
u_carrier.u_ram0        19.1    0.9      4.44        0.56      0.031      0.003     3.90     
u_carrier.u_ram1        16.4    15.6     4.44        0.82      0.031      0.005     3.64     
u_rls.u_ram0            23.0    12.9     4.45        0.92      0.029      0.005     3.55     
u_rls.u_ram1            23.8    12.9     4.45        0.94      0.029      0.005     3.54     
u_sample_buffer.u_ram0  0.4     5.1      4.43        0.25      0.030      0.001     4.21     
u_sample_buffer.u_ram1  0.4     5.1      4.43        0.25      0.030      0.001     4.21     
u_transform.u_bank0     32.5    36.2     4.45        1.63      0.029      0.010     2.84     
u_transform.u_bank1     32.9    36.2     4.45        1.63      0.029      0.010     2.83     
u_transform.u_bank2     31.5    31.6     4.45        1.51      0.030      0.009     2.96     
u_transform.u_bank3     31.8    31.6     4.46        1.52      0.030      0.010     2.96     
======================  ======  =======  ==========  ========  =========  ========  =========

Gated banks, with the activity of their clock in release 1.1 and their duty:

========================================  =====  =====================  =======  ======  ========  =========
bank                                      flops  clock in release 1.1   clock %  duty %  flops uW  saving uW
========================================  =====  =====================  =======  ======  ========  =========
u_apb.u_registers.access_data             32     clk                    100.0    0.20    30.9      36.7     
u_apb.u_registers.cfg_lambda              16     clk                    100.0    0.07    15.5      18.4     
u_apb.u_registers.cfg_lambda_inv          16     clk                    100.0    0.07    15.5      18.4     
u_apb.u_registers.frames_dropped          32     clk                    100.0    0.07    31.0      36.8     
u_apb.u_registers.frames_found            32     clk                    100.0    0.08    30.7      36.6     
u_apb.u_registers.response_data           32     clk                    100.0    0.25    30.9      36.7     
u_apb.u_registers.rls_updates             32     clk                    100.0    0.35    30.4      36.3     
u_apb.u_registers.soft_dropped            32     clk                    100.0    0.07    31.0      36.8     
u_carrier.u_estimate.table_entry[*]       832    u_carrier.gated_clk    24.0     4.15    178.8     207.8    
u_carrier.u_report.report_symbols         16     clk                    100.0    0.08    15.5      18.4     
u_carrier.u_report.symbol_count           16     clk                    100.0    0.21    15.2      18.2     
u_correlator.difference1                  13     clk                    100.0    40.95   17.4      9.6      
u_correlator.energy                       29     clk                    100.0    41.02   36.5      21.5     
u_correlator.history[*]                   768    clk                    100.0    41.02   907.9     569.4    
u_correlator.index1                       10     clk                    100.0    40.95   10.0      7.4      
u_correlator.index3                       10     clk                    100.0    40.94   10.2      7.4      
u_correlator.index5                       10     clk                    100.0    40.94   10.7      7.4      
u_correlator.out_data                     12     clk                    100.0    40.94   13.9      8.9      
u_correlator.out_tag                      22     clk                    100.0    40.94   22.2      16.3     
u_correlator.sample3                      12     clk                    100.0    40.94   14.0      8.9      
u_correlator.sample5                      12     clk                    100.0    40.94   13.9      8.9      
u_correlator.tap_sum                      18     clk                    100.0    41.02   20.4      13.3     
u_correlator.total1                       13     clk                    100.0    40.95   18.8      9.6      
u_ingress.beat                            48     clk                    100.0    10.24   47.2      54.2     
u_rls.alpha                               40     u_rls.datapath_clk     38.7     0.28    14.3      17.2     
u_rls.error                               32     u_rls.datapath_clk     38.7     0.28    11.0      13.3     
u_rls.g_mac[*].u_mac.accumulator          256    u_rls.datapath_clk     38.7     25.26   154.2     43.1     
u_rls.gain_multiplier                     24     u_rls.datapath_clk     38.7     0.28    8.5       10.2     
u_rls.gain_next                           64     u_rls.datapath_clk     38.7     1.94    23.0      27.6     
u_rls.gain_row                            64     u_rls.datapath_clk     38.7     1.67    23.5      28.0     
u_rls.lambda                              16     clk                    100.0    0.28    15.1      18.0     
u_rls.lambda_inv                          16     clk                    100.0    0.28    15.4      18.4     
u_rls.p_word                              128    u_rls.datapath_clk     38.7     5.83    52.0      52.8     
u_rls.reference                           16     u_rls.datapath_clk     38.7     0.28    5.5       6.7      
u_rls.samples                             72     u_rls.datapath_clk     38.7     0.28    24.8      30.0     
u_rls.send_word                           34     clk                    100.0    0.42    31.9      38.2     
u_rls.t_value[*]                          128    u_rls.datapath_clk     38.7     5.83    52.0      52.8     
u_rls.u_copy.fifo_count_value[*]          32     clk                    100.0    0.28    28.5      34.6     
u_rls.u_copy.fifo_index[*]                40     clk                    100.0    0.28    36.8      44.3     
u_rls.u_copy.fifo_reference[*]            64     clk                    100.0    0.28    56.7      68.9     
u_rls.u_copy.gathered                     144    clk                    100.0    0.83    128.3     155.6    
u_rls.u_copy.reference                    16     clk                    100.0    0.28    14.2      17.3     
u_rls.u_terms.terms                       176    u_rls.datapath_clk     38.7     3.05    61.5      74.4     
u_rls.weight_data                         16     clk                    100.0    0.76    14.6      17.6     
u_transform.u_loader.load_tag             20     clk                    100.0    0.14    18.1      21.8     
u_transform.u_loader.queue_tag            40     clk                    100.0    0.29    38.4      45.7     
u_transform.u_loader.real_part            16     clk                    100.0    18.32   16.4      16.4     
u_transform.u_loader.staged_data          320    clk                    100.0    18.32   287.9     328.5    
u_transform.u_loader.staged_point         70     clk                    100.0    18.32   63.5      71.9     
u_transform.u_loader.staged_region        20     clk                    100.0    18.32   18.0      20.5     
u_transform.u_results.buffer_entry        120    clk                    100.0    19.55   112.0     121.3    
u_transform.u_sequencer.tag               20     clk                    100.0    0.14    18.1      21.9     
u_transform.u_sequencer.update_reference  16     clk                    100.0    0.28    14.2      17.3     
u_volterra.out_data                       16     u_volterra.filter_clk  82.0     40.94   17.4      8.3      
u_volterra.out_tag                        22     u_volterra.filter_clk  82.0     40.94   17.6      11.3     
u_volterra.tag0                           22     u_volterra.filter_clk  82.0     40.94   17.9      11.3     
u_volterra.tag2                           22     u_volterra.filter_clk  82.0     40.94   17.8      11.3     
u_volterra.tag4                           22     u_volterra.filter_clk  82.0     40.94   17.6      11.3     
u_volterra.tag6                           22     u_volterra.filter_clk  82.0     40.94   17.6      11.3     
u_volterra.tag8                           22     u_volterra.filter_clk  82.0     40.94   17.6      11.3     
u_volterra.u_terms.cross_line[*]          16     u_volterra.filter_clk  82.0     41.02   16.9      8.2      
u_volterra.u_terms.cube_line[*]           32     u_volterra.filter_clk  82.0     41.02   32.1      16.5     
u_volterra.u_terms.linear_line[*]         72     u_volterra.filter_clk  82.0     41.02   74.1      37.1     
u_volterra.u_terms.recent[*]              24     u_volterra.filter_clk  82.0     41.02   30.7      12.4     
u_volterra.u_terms.square_line[*]         48     u_volterra.filter_clk  82.0     41.02   48.2      24.7     
u_volterra.u_weights.pending[*]           528    clk                    100.0    0.76    488.0     586.4    
u_volterra.u_weights.pending_late         3      clk                    100.0    0.07    2.9       3.5      
u_volterra.u_weights.pending_window[*]    24     clk                    100.0    0.07    21.4      25.9     
u_volterra.u_weights.weights              176    u_volterra.filter_clk  82.0     0.14    133.0     159.9    
========================================  =====  =====================  =======  ======  ========  =========

Every candidate bank of the bank lists, with its duty and the decision:

================================================================  =====  =========================  ======  ============================================================================================
bank                                                              flops  clock in release 1.1       duty %  decision                                                                                    
================================================================  =====  =========================  ======  ============================================================================================
u_apb.u_registers.access_data                                     32     clk                        0.20    gate                                                                                        
u_apb.u_registers.cfg_lambda                                      16     clk                        0.07    gate                                                                                        
u_apb.u_registers.cfg_lambda_inv                                  16     clk                        0.07    gate                                                                                        
u_apb.u_registers.frames_dropped                                  32     clk                        0.07    gate                                                                                        
u_apb.u_registers.frames_found                                    32     clk                        0.08    gate                                                                                        
u_apb.u_registers.response_data                                   32     clk                        0.25    gate                                                                                        
u_apb.u_registers.rls_updates                                     32     clk                        0.35    gate                                                                                        
u_apb.u_registers.soft_dropped                                    32     clk                        0.07    gate                                                                                        
u_apb.u_slave.apb_prdata                                          32     pclk                       1.13    keep: port register (apb_prdata), on pclk                                                   
u_apb.u_slave.request_data                                        32     pclk                       1.04    keep: port register (apb_pwdata reaches it directly), on pclk                               
u_carrier.in_data                                                 32     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.sign_imag                                               17     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.sign_real                                               17     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.sum_old                                                 24     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.sum_old_energy                                          24     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.sum_read_energy                                         24     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.sum_write                                               24     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.a_channel_imag                              16     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.a_channel_real                              16     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.a_imag                                      16     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.a_product_imag                              19     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.a_product_real                              19     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.a_real                                      16     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.beat_data                                   30     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.d_base_imag                                 16     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.d_base_real                                 16     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.d_imag                                      16     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.d_inverse_step_imag                         17     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.d_inverse_step_real                         17     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.d_ratio_imag                                16     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.d_ratio_real                                16     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.d_ratio_step_imag                           17     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.d_ratio_step_real                           17     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.d_real                                      16     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.d_weight                                    16     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.e_channel_imag                              16     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.e_channel_real                              16     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.e_ii                                        32     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.e_ir                                        32     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.e_ri                                        32     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.e_rr                                        32     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.energy                                      24     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.g_sum                                       34     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.h_channel_imag                              16     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.h_channel_real                              16     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.h_imag                                      16     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.h_inverse_imag                              16     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.h_inverse_real                              16     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.h_real                                      16     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.i_imag                                      16     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.i_ratio_imag                                16     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.i_ratio_real                                16     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.i_real                                      16     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.i_track_imag                                16     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.i_track_real                                16     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.p_product                                   29     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.q_channel_imag                              16     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.q_channel_real                              16     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.q_error_imag                                17     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.q_error_real                                17     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.q_level_imag                                16     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.q_level_real                                16     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.q_magnitude_imag                            17     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.q_magnitude_real                            17     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.reference_data                              32     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.s_outer_imag                                18     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.s_outer_real                                18     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.s_reference_ii                              32     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.s_reference_ir                              32     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.s_reference_ri                              32     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.s_reference_rr                              32     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.s_square_imag                               33     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.s_square_real                               33     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.t_estimate_ii                               30     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.t_estimate_ir                               30     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.t_estimate_ri                               30     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.t_estimate_rr                               30     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.t_imag                                      16     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.t_inverse_ii                                30     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.t_inverse_ir                                30     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.t_inverse_ri                                30     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.t_inverse_rr                                30     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.t_real                                      16     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.u_channel_imag                              16     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.u_channel_real                              16     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.u_equalized_imag                            16     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.u_equalized_real                            16     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.u_imag                                      16     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.u_real                                      16     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.w_base_imag                                 16     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.w_base_real                                 16     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.w_imag                                      16     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.w_inverse_product_imag                      20     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.w_inverse_product_real                      20     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.w_ratio_imag                                16     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.w_ratio_product_imag                        20     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.w_ratio_product_real                        20     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.w_ratio_real                                16     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.w_real                                      16     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.z_channel_imag                              16     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.z_channel_real                              16     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.z_imag                                      16     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_equalizer.z_real                                      16     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_estimate.fetched_conj_imag                            17     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_estimate.fetched_real                                 16     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_estimate.norm                                         33     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_estimate.product_ii                                   31     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_estimate.product_ir                                   31     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_estimate.product_ri                                   31     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_estimate.product_rr                                   31     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_estimate.scale_estimate                               28     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_estimate.scale_imag                                   34     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_estimate.scale_real                                   34     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_estimate.shift_estimate                               28     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_estimate.shift_imag                                   18     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_estimate.shift_real                                   18     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_estimate.square_imag                                  32     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_estimate.square_real                                  32     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_estimate.table_entry[*]                               832    u_carrier.gated_clk        4.15    gate                                                                                        
u_carrier.u_estimate.u_reciprocal.found_value                     40     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate (shared reciprocal)
u_carrier.u_estimate.u_reciprocal.g_stage[*].exponent_q           48     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate (shared reciprocal)
u_carrier.u_estimate.u_reciprocal.g_stage[*].g_carry.divisor_q    112    u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate (shared reciprocal)
u_carrier.u_estimate.u_reciprocal.g_stage[*].g_carry.remainder_q  112    u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate (shared reciprocal)
u_carrier.u_estimate.u_reciprocal.g_stage[*].quotient_q           71     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate (shared reciprocal)
u_carrier.u_estimate.u_reciprocal.norm_mantissa                   16     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate (shared reciprocal)
u_carrier.u_estimate.value_imag                                   16     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_estimate.value_real                                   16     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_estimate.write_estimate                               28     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_estimate.write_inverse                                28     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.u_fifo.line[*]                                          3937   u_carrier.u_fifo.line_clk  14.99   keep: already on the FIFO gate, which stays, and every entry shifts on each accepted beat   
u_carrier.u_fifo.soft_data                                        30     clk                        17.07   keep: port register (soft bits)                                                             
u_carrier.u_report.report_symbols                                 16     clk                        0.08    gate                                                                                        
u_carrier.u_report.symbol_count                                   16     clk                        0.21    gate                                                                                        
u_carrier.u_report.word[*]                                        128    clk                        0.99    keep: port register (SNR reports), reached by snr_ready through every entry's load          
u_carrier.word                                                    59     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.word_imag                                               17     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_carrier.word_real                                               17     u_carrier.gated_clk        24.02   keep: no load enable of its own, loads at every edge of the carrier gate                    
u_correlator.best                                                 18     clk                        0.03    keep: the load enable passes an 18-bit compare, which is no shallow logic                   
u_correlator.correlation3                                         18     u_correlator.metric_clk    92.07   keep: no load enable, loads on every edge of the metric gate                                
u_correlator.correlation4                                         18     u_correlator.metric_clk    92.07   keep: no load enable, loads on every edge of the metric gate                                
u_correlator.correlation5                                         18     u_correlator.metric_clk    92.07   keep: no load enable, loads on every edge of the metric gate                                
u_correlator.difference1                                          13     clk                        40.95   gate                                                                                        
u_correlator.energy                                               29     clk                        41.02   gate                                                                                        
u_correlator.energy_step2                                         26     clk                        100.00  keep: no load enable, loads on every clk edge                                               
u_correlator.group2[*]                                            64     u_correlator.metric_clk    92.07   keep: no load enable, loads on every edge of the metric gate                                
u_correlator.history[*]                                           768    clk                        41.02   gate                                                                                        
u_correlator.index1                                               10     clk                        40.95   gate                                                                                        
u_correlator.index3                                               10     clk                        40.94   gate                                                                                        
u_correlator.index5                                               10     clk                        40.94   gate                                                                                        
u_correlator.limit4                                               36     u_correlator.metric_clk    92.07   keep: no load enable, loads on every edge of the metric gate                                
u_correlator.out_data                                             12     clk                        40.94   gate                                                                                        
u_correlator.out_tag                                              22     clk                        40.94   gate                                                                                        
u_correlator.sample3                                              12     clk                        40.94   gate                                                                                        
u_correlator.sample5                                              12     clk                        40.94   gate                                                                                        
u_correlator.square4                                              34     u_correlator.metric_clk    92.07   keep: no load enable, loads on every edge of the metric gate                                
u_correlator.tap_sum                                              18     clk                        41.02   gate                                                                                        
u_correlator.total1                                               13     clk                        40.95   gate                                                                                        
u_ingress.beat                                                    48     clk                        10.24   gate                                                                                        
u_ingress.port_data                                               48     clk                        100.00  keep: port register, samples sample_data                                                    
u_rls.alpha                                                       40     u_rls.datapath_clk         0.28    gate                                                                                        
u_rls.error                                                       32     u_rls.datapath_clk         0.28    gate                                                                                        
u_rls.g_mac[*].u_mac.a_q                                          128    u_rls.datapath_clk         38.66   keep: no load enable, loads on every datapath clock edge, which the unit gate already stops 
u_rls.g_mac[*].u_mac.accumulator                                  256    u_rls.datapath_clk         25.26   gate                                                                                        
u_rls.g_mac[*].u_mac.b_q                                          128    u_rls.datapath_clk         38.66   keep: no load enable, loads on every datapath clock edge, which the unit gate already stops 
u_rls.g_mac[*].u_mac.high_high                                    128    u_rls.datapath_clk         38.66   keep: no load enable, loads on every datapath clock edge, which the unit gate already stops 
u_rls.g_mac[*].u_mac.high_low                                     132    u_rls.datapath_clk         38.66   keep: no load enable, loads on every datapath clock edge, which the unit gate already stops 
u_rls.g_mac[*].u_mac.low_high                                     132    u_rls.datapath_clk         38.66   keep: no load enable, loads on every datapath clock edge, which the unit gate already stops 
u_rls.g_mac[*].u_mac.low_low                                      128    u_rls.datapath_clk         38.66   keep: no load enable, loads on every datapath clock edge, which the unit gate already stops 
u_rls.g_mac[*].u_mac.narrowed                                     160    u_rls.datapath_clk         38.66   keep: no load enable, loads on every datapath clock edge, which the unit gate already stops 
u_rls.g_mac[*].u_mac.product                                      256    u_rls.datapath_clk         38.66   keep: no load enable, loads on every datapath clock edge, which the unit gate already stops 
u_rls.g_mac[*].u_mac.result                                       128    u_rls.datapath_clk         38.66   keep: no load enable, loads on every datapath clock edge, which the unit gate already stops 
u_rls.gain_multiplier                                             24     u_rls.datapath_clk         0.28    gate                                                                                        
u_rls.gain_next                                                   64     u_rls.datapath_clk         1.94    gate                                                                                        
u_rls.gain_row                                                    64     u_rls.datapath_clk         1.67    gate                                                                                        
u_rls.hold_data0                                                  64     u_rls.datapath_clk         38.66   keep: no load enable, loads on every datapath clock edge, which the unit gate already stops 
u_rls.hold_data1                                                  64     u_rls.datapath_clk         38.66   keep: no load enable, loads on every datapath clock edge, which the unit gate already stops 
u_rls.lambda                                                      16     clk                        0.28    gate                                                                                        
u_rls.lambda_inv                                                  16     clk                        0.28    gate                                                                                        
u_rls.p_word                                                      128    u_rls.datapath_clk         5.83    gate                                                                                        
u_rls.reference                                                   16     u_rls.datapath_clk         0.28    gate                                                                                        
u_rls.samples                                                     72     u_rls.datapath_clk         0.28    gate                                                                                        
u_rls.send_word                                                   34     clk                        0.42    gate                                                                                        
u_rls.sum_high                                                    64     u_rls.datapath_clk         38.66   keep: no load enable, loads on every datapath clock edge, which the unit gate already stops 
u_rls.sum_low                                                     64     u_rls.datapath_clk         38.66   keep: no load enable, loads on every datapath clock edge, which the unit gate already stops 
u_rls.t_value[*]                                                  128    u_rls.datapath_clk         5.83    gate                                                                                        
u_rls.total                                                       49     u_rls.datapath_clk         38.66   keep: no load enable, loads on every datapath clock edge, which the unit gate already stops 
u_rls.u_copy.fifo_count_value[*]                                  32     clk                        0.28    gate                                                                                        
u_rls.u_copy.fifo_index[*]                                        40     clk                        0.28    gate                                                                                        
u_rls.u_copy.fifo_reference[*]                                    64     clk                        0.28    gate                                                                                        
u_rls.u_copy.gathered                                             144    clk                        0.83    gate                                                                                        
u_rls.u_copy.reference                                            16     clk                        0.28    gate                                                                                        
u_rls.u_reciprocal.found_value                                    40     u_rls.datapath_clk         38.66   keep: no load enable, and the reciprocal is shared with the carrier stage and left as it is 
u_rls.u_reciprocal.g_stage[*].exponent_q                          48     u_rls.datapath_clk         38.66   keep: no load enable, and the reciprocal is shared with the carrier stage and left as it is 
u_rls.u_reciprocal.g_stage[*].g_carry.divisor_q                   112    u_rls.datapath_clk         38.66   keep: no load enable, and the reciprocal is shared with the carrier stage and left as it is 
u_rls.u_reciprocal.g_stage[*].g_carry.remainder_q                 112    u_rls.datapath_clk         38.66   keep: no load enable, and the reciprocal is shared with the carrier stage and left as it is 
u_rls.u_reciprocal.g_stage[*].quotient_q                          71     u_rls.datapath_clk         38.66   keep: no load enable, and the reciprocal is shared with the carrier stage and left as it is 
u_rls.u_reciprocal.norm_mantissa                                  16     u_rls.datapath_clk         38.66   keep: no load enable, and the reciprocal is shared with the carrier stage and left as it is 
u_rls.u_terms.stage2_product                                      18     u_rls.datapath_clk         38.66   keep: no load enable, loads on every datapath clock edge, which the unit gate already stops 
u_rls.u_terms.stage3_term                                         16     u_rls.datapath_clk         38.66   keep: no load enable, loads on every datapath clock edge, which the unit gate already stops 
u_rls.u_terms.stage4_product                                      18     u_rls.datapath_clk         38.66   keep: no load enable, loads on every datapath clock edge, which the unit gate already stops 
u_rls.u_terms.stage4_term                                         16     u_rls.datapath_clk         38.66   keep: no load enable, loads on every datapath clock edge, which the unit gate already stops 
u_rls.u_terms.terms                                               176    u_rls.datapath_clk         3.05    gate                                                                                        
u_rls.weight_data                                                 16     clk                        0.76    gate                                                                                        
u_transform.u_datapath.read_word                                  128    u_transform.datapath_clk   55.26   keep: no load enable of its own, loads on every edge of the unit gate                       
u_transform.u_datapath.u_lane0.difference_imag_a                  17     u_transform.datapath_clk   55.26   keep: no load enable of its own, loads on every edge of the unit gate                       
u_transform.u_datapath.u_lane0.difference_real_a                  17     u_transform.datapath_clk   55.26   keep: no load enable of its own, loads on every edge of the unit gate                       
u_transform.u_datapath.u_lane0.factor_x_a                         16     u_transform.datapath_clk   55.26   keep: no load enable of its own, loads on every edge of the unit gate                       
u_transform.u_datapath.u_lane0.factor_y_a                         16     u_transform.datapath_clk   55.26   keep: no load enable of its own, loads on every edge of the unit gate                       
u_transform.u_datapath.u_lane0.product_1                          33     u_transform.datapath_clk   55.26   keep: no load enable of its own, loads on every edge of the unit gate                       
u_transform.u_datapath.u_lane0.product_2                          33     u_transform.datapath_clk   55.26   keep: no load enable of its own, loads on every edge of the unit gate                       
u_transform.u_datapath.u_lane0.product_3                          33     u_transform.datapath_clk   55.26   keep: no load enable of its own, loads on every edge of the unit gate                       
u_transform.u_datapath.u_lane0.product_4                          33     u_transform.datapath_clk   55.26   keep: no load enable of its own, loads on every edge of the unit gate                       
u_transform.u_datapath.u_lane0.product_imag                       21     u_transform.datapath_clk   55.26   keep: no load enable of its own, loads on every edge of the unit gate                       
u_transform.u_datapath.u_lane0.product_real                       34     u_transform.datapath_clk   55.26   keep: no load enable of its own, loads on every edge of the unit gate                       
u_transform.u_datapath.u_lane0.sum_imag_a                         17     u_transform.datapath_clk   55.26   keep: no load enable of its own, loads on every edge of the unit gate                       
u_transform.u_datapath.u_lane0.sum_imag_m                         17     u_transform.datapath_clk   55.26   keep: no load enable of its own, loads on every edge of the unit gate                       
u_transform.u_datapath.u_lane0.sum_imag_p                         17     u_transform.datapath_clk   55.26   keep: no load enable of its own, loads on every edge of the unit gate                       
u_transform.u_datapath.u_lane0.sum_real_a                         17     u_transform.datapath_clk   55.26   keep: no load enable of its own, loads on every edge of the unit gate                       
u_transform.u_datapath.u_lane0.sum_real_m                         17     u_transform.datapath_clk   55.26   keep: no load enable of its own, loads on every edge of the unit gate                       
u_transform.u_datapath.u_lane0.sum_real_p                         17     u_transform.datapath_clk   55.26   keep: no load enable of its own, loads on every edge of the unit gate                       
u_transform.u_datapath.u_lane1.difference_imag_a                  17     u_transform.datapath_clk   55.26   keep: no load enable of its own, loads on every edge of the unit gate                       
u_transform.u_datapath.u_lane1.difference_real_a                  17     u_transform.datapath_clk   55.26   keep: no load enable of its own, loads on every edge of the unit gate                       
u_transform.u_datapath.u_lane1.factor_x_a                         16     u_transform.datapath_clk   55.26   keep: no load enable of its own, loads on every edge of the unit gate                       
u_transform.u_datapath.u_lane1.factor_y_a                         16     u_transform.datapath_clk   55.26   keep: no load enable of its own, loads on every edge of the unit gate                       
u_transform.u_datapath.u_lane1.product_1                          33     u_transform.datapath_clk   55.26   keep: no load enable of its own, loads on every edge of the unit gate                       
u_transform.u_datapath.u_lane1.product_2                          33     u_transform.datapath_clk   55.26   keep: no load enable of its own, loads on every edge of the unit gate                       
u_transform.u_datapath.u_lane1.product_3                          33     u_transform.datapath_clk   55.26   keep: no load enable of its own, loads on every edge of the unit gate                       
u_transform.u_datapath.u_lane1.product_4                          33     u_transform.datapath_clk   55.26   keep: no load enable of its own, loads on every edge of the unit gate                       
u_transform.u_datapath.u_lane1.product_imag                       21     u_transform.datapath_clk   55.26   keep: no load enable of its own, loads on every edge of the unit gate                       
u_transform.u_datapath.u_lane1.product_real                       34     u_transform.datapath_clk   55.26   keep: no load enable of its own, loads on every edge of the unit gate                       
u_transform.u_datapath.u_lane1.sum_imag_a                         17     u_transform.datapath_clk   55.26   keep: no load enable of its own, loads on every edge of the unit gate                       
u_transform.u_datapath.u_lane1.sum_imag_m                         17     u_transform.datapath_clk   55.26   keep: no load enable of its own, loads on every edge of the unit gate                       
u_transform.u_datapath.u_lane1.sum_imag_p                         17     u_transform.datapath_clk   55.26   keep: no load enable of its own, loads on every edge of the unit gate                       
u_transform.u_datapath.u_lane1.sum_real_a                         17     u_transform.datapath_clk   55.26   keep: no load enable of its own, loads on every edge of the unit gate                       
u_transform.u_datapath.u_lane1.sum_real_m                         17     u_transform.datapath_clk   55.26   keep: no load enable of its own, loads on every edge of the unit gate                       
u_transform.u_datapath.u_lane1.sum_real_p                         17     u_transform.datapath_clk   55.26   keep: no load enable of its own, loads on every edge of the unit gate                       
u_transform.u_datapath.write_data                                 128    u_transform.datapath_clk   55.26   keep: no load enable of its own, loads on every edge of the unit gate                       
u_transform.u_loader.load_tag                                     20     clk                        0.14    gate                                                                                        
u_transform.u_loader.queue_tag                                    40     clk                        0.29    gate                                                                                        
u_transform.u_loader.real_part                                    16     clk                        18.32   gate                                                                                        
u_transform.u_loader.staged_data                                  320    clk                        18.32   gate                                                                                        
u_transform.u_loader.staged_point                                 70     clk                        18.32   gate                                                                                        
u_transform.u_loader.staged_region                                20     clk                        18.32   gate                                                                                        
u_transform.u_results.buffer_entry                                120    clk                        19.55   gate                                                                                        
u_transform.u_sequencer.reference_data_r                          32     clk                        100.00  keep: loads on every clk cycle                                                              
u_transform.u_sequencer.stage_cycle                               25     clk                        100.00  keep: loads on every clk cycle                                                              
u_transform.u_sequencer.stage_pass                                16     clk                        100.00  keep: loads on every clk cycle                                                              
u_transform.u_sequencer.tag                                       20     clk                        0.14    gate                                                                                        
u_transform.u_sequencer.update_reference                          16     clk                        0.28    gate                                                                                        
u_volterra.accumulator                                            38     u_volterra.filter_clk      81.89   keep: load enable high in more than half the cycles                                         
u_volterra.group[*]                                               68     u_volterra.filter_clk      81.97   keep: no load enable, loads on every edge of the filter gate                                
u_volterra.operand_term[*]                                        96     u_volterra.filter_clk      81.97   keep: no load enable, loads on every edge of the filter gate                                
u_volterra.operand_weight[*]                                      96     u_volterra.filter_clk      81.97   keep: no load enable, loads on every edge of the filter gate                                
u_volterra.out_data                                               16     u_volterra.filter_clk      40.94   gate                                                                                        
u_volterra.out_tag                                                22     u_volterra.filter_clk      40.94   gate                                                                                        
u_volterra.product[*]                                             192    u_volterra.filter_clk      81.97   keep: no load enable, loads on every edge of the filter gate                                
u_volterra.tag0                                                   22     u_volterra.filter_clk      40.94   gate                                                                                        
u_volterra.tag2                                                   22     u_volterra.filter_clk      40.94   gate                                                                                        
u_volterra.tag4                                                   22     u_volterra.filter_clk      40.94   gate                                                                                        
u_volterra.tag6                                                   22     u_volterra.filter_clk      40.94   gate                                                                                        
u_volterra.tag8                                                   22     u_volterra.filter_clk      40.94   gate                                                                                        
u_volterra.u_terms.cross_delayed                                  16     u_volterra.filter_clk      81.97   keep: no load enable, loads on every edge of the filter gate                                
u_volterra.u_terms.cross_line[*]                                  16     u_volterra.filter_clk      41.02   gate                                                                                        
u_volterra.u_terms.cross_product                                  17     u_volterra.filter_clk      81.97   keep: no load enable, loads on every edge of the filter gate                                
u_volterra.u_terms.cross_term                                     16     u_volterra.filter_clk      81.97   keep: no load enable, loads on every edge of the filter gate                                
u_volterra.u_terms.cube_line[*]                                   32     u_volterra.filter_clk      41.02   gate                                                                                        
u_volterra.u_terms.cube_product                                   17     u_volterra.filter_clk      81.97   keep: no load enable, loads on every edge of the filter gate                                
u_volterra.u_terms.linear_line[*]                                 72     u_volterra.filter_clk      41.02   gate                                                                                        
u_volterra.u_terms.recent[*]                                      24     u_volterra.filter_clk      41.02   gate                                                                                        
u_volterra.u_terms.square_delayed                                 16     u_volterra.filter_clk      81.97   keep: no load enable, loads on every edge of the filter gate                                
u_volterra.u_terms.square_line[*]                                 48     u_volterra.filter_clk      41.02   gate                                                                                        
u_volterra.u_terms.square_product                                 17     u_volterra.filter_clk      81.97   keep: no load enable, loads on every edge of the filter gate                                
u_volterra.u_terms.square_term                                    16     u_volterra.filter_clk      81.97   keep: no load enable, loads on every edge of the filter gate                                
u_volterra.u_weights.pending[*]                                   528    clk                        0.76    gate                                                                                        
u_volterra.u_weights.pending_late                                 3      clk                        0.07    gate                                                                                        
u_volterra.u_weights.pending_window[*]                            24     clk                        0.07    gate                                                                                        
u_volterra.u_weights.weights                                      176    u_volterra.filter_clk      0.14    gate                                                                                        
================================================================  =====  =========================  ======  ============================================================================================

Expected power of release 1.2:

====================================  ======
item                                  mW    
====================================  ======
register file ports, 20 gates         -34.64
gated banks, 69 banks                 -3.63 
bank gates, 125 at 1.5 uW             0.19  
release 1.1                           83.79 
expected, release 1.2                 45.71 
goal (expected plus 10%, at most 65)  50.2  
====================================  ======

Model figures: a flop's clock power at every edge 0.95 uW (median of 27 banks on clk that load in under 1% of cycles), leaf clock power 0.310 uW per flop at every edge (3.15 mW of leaves over 10159 flop-equivalents of clock activity), register file clock energy 2.69 pJ per cycle on each port.
