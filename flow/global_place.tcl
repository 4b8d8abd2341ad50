# Naiad-RX first global placement

source [file join [file dirname [info script]] lib.tcl]
load_stage 2_4_scan_swap

# Place for timing and routes, at a density that leaves room for the tree, repair and scan wiring
set density 0.60
global_placement -timing_driven -routability_driven -density $density -random_seed 1
estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 3_1_global_place
