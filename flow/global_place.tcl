# Naiad-RX first global placement

source [file join [file dirname [info script]] lib.tcl]
load_stage 2_4_scan_swap

# Place for timing and routes, at a density that leaves room for the tree, repair and scan wiring. The compact rows
# start at a uniform density of 0.72, and a target below that is ignored, so give them 8 points above it
set density [dict get {release 0.60 compact 0.80} $outline]

# Swell cells where routes would fill more than 80% of the tracks on the compact outline, since global route keeps a
# quarter of M2 to M5 in reserve for the router and the placer does not
set routability [dict get {release {} compact {-routability_target_rc_metric 0.8}} $outline]
global_placement -timing_driven -routability_driven -density $density -random_seed 1 {*}$routability
estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 3_1_global_place
