# Naiad-RX detailed route

set ::clock_tree_built 1
source [file join [file dirname [info script]] lib.tcl]
load_stage 5_1_global_route {slow fast}
free_scan_enable

# Route on eight threads, whatever the make call gives the other stages
set_thread_count 8
# Count the violations in the router's report
proc violations {file_name} {
  set count 0
  set report [open $file_name]
  while {[gets $report line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $report
  return $count
}

# Keep M5 off the pin column of each register file: where an M5 track runs over the pins the router drops vias into
# them beside the macro's own M4 rails, instead of reaching them along M4 from the channel
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
foreach macro [find_macros] {
  set box [$macro getBBox]
  if {[$macro getOrient] eq "MY"} {
    odb::dbObstruction_create $block $m5 [expr {[$box xMax] - [dbu 0.04]}] [$box yMin] [$box xMax] [$box yMax]
  } else {
    odb::dbObstruction_create $block $m5 [$box xMin] [$box yMin] [expr {[$box xMin] + [dbu 0.04]}] [$box yMax]
  }
}

# Route, then route again from the wires left while the violations keep falling. The register files' pins lie off the
# M5 tracks, and wires that may leave the tracks reach them where the M7 straps crowd their edge
set drc_report $build_dir/5_2_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1 {*}$::detailed_route_options
set left [violations $drc_report]
for {set round 1} {$round <= 5 && $left > 0} {incr round} {
  detailed_route -output_drc $drc_report -verbose 1 {*}$::detailed_route_options
  set now [violations $drc_report]
  puts "route: round $round leaves $now violations, $left before"
  if {$now >= $left} {
    set left $now
    break
  }
  set left $now
}
puts "route: $left violations left"

# Fill every row gap with plain fillers of each threshold voltage, so that the implant matches its neighbours;
# decap cells beside routed wires could break spacing
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Save the routed design before extraction, which drops the router's patches
save_stage 5_2_route

# Time on extracted wires at both corners; extraction refuses a layout with shorts, which the report above lists
if {[catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules} message]} {
  puts "route: no extraction, $message"
  estimate_parasitics -global_routing
}
report_tns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
