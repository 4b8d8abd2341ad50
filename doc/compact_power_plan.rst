.. generated-by: compact/power_plan.py (make compact-power-plan), from sign-off run lp2

Release 1.4 keeps release 1.2's synthesis, activity and register files, so its power on the workload at TT is derived from release 1.2's sign-off power of run ``lp2``, and only the wire changes. The wire part of each net's switching power is half its routed wire capacitance in the run's TT parasitics times the supply voltage squared and the transition density of its driver on the workload, and only that part is scaled by the ratio of routed wire length. Pin capacitance, internal power and leakage stay as they are. Before the compact layout is routed, the ratio is the linear size ratio of the two dies. The spare cells add their leakage only, because their inputs are tied low and nothing reads them. Cells that the compact layout's repair adds, removes or resizes are not counted and are left to the 10% margin.

Run ``lp2``'s Liberty power by group on the workload at TT, and the same groups at a wire length ratio of 0.868:

=========================================  ===========  ============  ================  ==========  ==========  ==============
group                                      internal mW  switching mW  of which wire mW  leakage mW  run lp2 mW  release 1.4 mW
=========================================  ===========  ============  ================  ==========  ==========  ==============
register files, Liberty                    8.621        0.128         0.107             1.289       10.037      10.023        
clock trees and gates                      1.398        1.988         0.566             0.011       3.397       3.323         
u_carrier registers                        2.153        0.270         0.077             0.003       2.426       2.416         
u_rls registers                            1.385        0.233         0.095             0.001       1.619       1.606         
u_transform logic                          0.581        0.879         0.221             0.001       1.462       1.433         
u_transform registers                      1.143        0.270         0.158             0.001       1.414       1.393         
u_carrier logic                            0.523        0.731         0.137             0.004       1.257       1.239         
u_volterra registers                       0.909        0.236         0.079             0.001       1.146       1.135         
u_volterra logic                           0.457        0.675         0.129             0.001       1.132       1.115         
u_rls logic                                0.454        0.652         0.173             0.003       1.109       1.086         
u_correlator registers                     0.861        0.126         0.029             0.000       0.987       0.983         
buffers at the top level                   0.178        0.702         0.256             0.001       0.881       0.847         
u_correlator logic                         0.168        0.221         0.041             0.000       0.389       0.384         
u_ingress registers                        0.071        0.006         0.003             0.000       0.077       0.077         
u_apb registers                            0.071        0.000         0.000             0.000       0.071       0.071         
APB slave and reset synchronizers on pclk  0.011        0.000         0.000             0.000       0.011       0.011         
clock trees and gates, pclk                0.006        0.005         0.002             0.000       0.011       0.011         
groups under 0.01 mW each                  0.007        0.011         0.007             0.000       0.018       0.017         
Liberty power                              18.997       7.134         2.081             1.316       27.446      27.171        
=========================================  ===========  ============  ================  ==========  ==========  ==============

The wire and its share of switching power in run ``lp2``:

==========================================================================================  ================
item                                                                                        value           
==========================================================================================  ================
routed wire length, run ``lp2``                                                             547,977 µm      
wire capacitance at TT, run ``lp2``                                                         86.86 pF        
net switching power, run ``lp2``                                                            7.134 mW        
wire part of net switching power                                                            2.081 mW (29.2%)
linear size ratio, compact die (25,719 to 25,720 µm²) against run ``lp2``'s (34,154.5 µm²)  0.868           
wire length ratio of release 1.4 (given)                                                    0.868           
change of net switching power                                                               -0.275 mW       
==========================================================================================  ================

The spare cells' leakage at TT is taken with every input low. The flop's stored bit is not known, so its two states are averaged. The state-independent figure is given beside it.

===================  =====  =============  ====================  ========
cell                 count  inputs low pW  state-independent pW  total nW
===================  =====  =============  ====================  ========
TIELOx1_ASAP7_75t_R  60     1.7            1.7                   0.10    
INVx2_ASAP7_75t_R    120    106.7          102.3                 12.80   
NAND2x1_ASAP7_75t_R  60     54.0           91.2                  3.24    
NOR2x1_ASAP7_75t_R   60     107.4          82.1                  6.44    
AO21x1_ASAP7_75t_R   60     129.7          121.3                 7.78    
BUFx2_ASAP7_75t_R    60     133.5          136.4                 8.01    
SDFHx1_ASAP7_75t_R   60     289.7          270.6                 17.38   
60 groups            480                                         55.75   
===================  =====  =============  ====================  ========

Expected power of release 1.4 on the workload at TT, against run ``lp2``'s 45.45 mW:

====================================================  ======
item                                                  mW    
====================================================  ======
release 1.2, Liberty power, run ``lp2``               27.446
wire part of net switching, 2.081 mW scaled by 0.868  -0.275
spare cells, leakage of 480 cells (55.8 nW)           +0.000
register files, locked per-macro figures (10 macros)  18.000
expected, release 1.4                                 45.171
expected plus 10%, rounded up to 0.1 mW               49.7  
release 1.2's goal, the ceiling                       50.2  
goal, release 1.4 (the ceiling does not bind)         49.7  
====================================================  ======

You can derive the goal again from the compact layout's measured wire length, with ``make compact-power-plan COMPACT_PLAN_WIRE="--wire-length-um LENGTH --wire-run RUN"``.
