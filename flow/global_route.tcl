# Naiad-RX global route

set ::clock_tree_built 1
source [file join [file dirname [info script]] lib.tcl]
load_stage $route_start {slow fast}
free_scan_enable

# Keep a quarter of each layer's tracks for the detailed router's detours and pin access
set_global_routing_layer_adjustment M2-M7 0.25

# Keep less in reserve on M6 and M7 of the compact outline, which carry no pins and a sixth of their tracks
if {$outline eq "compact"} {
  set_global_routing_layer_adjustment M6-M7 0.10
}
global_route -congestion_report_file $build_dir/5_1_congestion.rpt -verbose

# Time on the routes, and repair what they lost at both corners
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 8
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/5_1_congestion.rpt
estimate_parasitics -global_routing

# Check antennas by the technology's rules and bridge any that break them
set antennas [check_antennas]
if {$antennas > 0} {
  repair_antennas -jumper_only
  check_antennas
}

check_placement -verbose
report_tns
report_worst_slack -max
report_worst_slack -min
report_units global_route
report_vt_mix global_route

# Repair hold in shift, then legalize and route what that adds
global_route -start_incremental
repair_shift_hold -global_routing 8
detailed_placement
global_route -end_incremental
report_worst_slack -min

save_stage 5_1_global_route
