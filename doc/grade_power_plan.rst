.. generated-by: grade/power_plan.py (make grade-power-plan), from sign-off run lp1

Release 1.2's Liberty power by group on the workload at TT (run ``lp1``), and the same groups at 1.111 ns:

=========================================  ==========  ==========  ==========  ===========
group                                      dynamic mW  leakage mW  1.25 ns mW  1.111 ns mW
=========================================  ==========  ==========  ==========  ===========
register files, Liberty                    8.751       1.289       10.040      11.135     
clock trees and gates                      3.402       0.011       3.414       3.839      
u_carrier registers                        2.422       0.003       2.426       2.729      
u_rls registers                            1.608       0.001       1.609       1.811      
u_transform logic                          1.426       0.002       1.428       1.606      
u_transform registers                      1.382       0.001       1.383       1.556      
u_carrier logic                            1.249       0.005       1.254       1.410      
u_volterra registers                       1.145       0.001       1.145       1.288      
u_volterra logic                           1.139       0.001       1.140       1.283      
buffers at the top level                   1.122       0.002       1.124       1.264      
u_rls logic                                1.096       0.003       1.099       1.237      
u_correlator registers                     0.987       0.000       0.987       1.111      
u_correlator logic                         0.390       0.000       0.390       0.439      
u_ingress registers                        0.077       0.000       0.077       0.086      
u_apb registers                            0.071       0.000       0.071       0.080      
APB slave and reset synchronizers on pclk  0.011       0.000       0.011       0.011      
clock trees and gates, pclk                0.011       0.000       0.011       0.011      
groups under 0.01 mW each                  0.016       0.000       0.016       0.018      
Liberty power                                                      27.625      30.913     
=========================================  ==========  ==========  ==========  ===========

Vt swaps and added cells, per cell at the new clock:

====================================================================  =========
item                                                                  value    
====================================================================  =========
RVT to LVT, leakage                                                   1416 pW  
RVT to LVT, internal power                                            0.0061 uW
RVT to SLVT, leakage                                                  15852 pW 
RVT to SLVT, internal power                                           0.0246 uW
added flop, with its share of the clock tree (17676 flops)            0.707 uW 
added cell of another kind (81098 cells)                              0.089 uW 
SLVT share, 431 SLVT of 100083 cells in release 1.2, after the swaps  3.3%     
====================================================================  =========

Expected power of release 1.3:

====================================================  =====
item                                                  mW   
====================================================  =====
release 1.2, Liberty power at 1.25 ns                 27.62
release 1.2, Liberty power at 1.111 ns                30.91
register files, locked per-macro figures (10 macros)  18.00
Vt swaps, 15000 cells to LVT                          0.11 
Vt swaps, 3000 cells to SLVT                          0.12 
added flops, 1000                                     0.71 
added cells, 3000                                     0.27 
expected, release 1.3                                 50.12
goal, expected plus 10%                               55.1 
====================================================  =====
