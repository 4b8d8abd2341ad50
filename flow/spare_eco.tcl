# Naiad-RX metal-only ECO trial with release 1.4's spare cells
#
# A trial of the spare cell plan on release 1.4's routed database, written beside it and never into a release: the
# functional end with the least hold slack at FF, among those with setup to spare at SS, takes the buffer of the
# nearest spare group in front of it, found by the spare prefix and its place alone. No cell is added, removed,
# moved or resized; only the nets whose pins change are routed again. scripts/check_metal_only.py then compares
# its DEF with the routed one, both written by this session

set ::clock_tree_built 1
source [file join [file dirname [info script]] lib.tcl]
load_stage 6_final {slow fast}
set block [ord::get_db_block]
set out_dir $build_dir/spare_eco
file mkdir $out_dir
set spef $out_dir/spare_eco.spef

# The routed design as this session reads it, written as the changed one will be, for the comparison
write_def $out_dir/base.def

# Ends are taken only where setup at SS keeps this much after the buffer's delay, and the group must lie within
# the specification's reach of 16.9 um of the end, Manhattan
set setup_floor 150.0
set reach 16.9

# Timing of one pin on the flow's extraction, in ps as the constraints give time: worst setup at SS and worst hold at FF
proc pin_slacks {pin} {
  set setup [get_property [find_timing_paths -to $pin -path_delay max -corner slow] slack]
  set hold [get_property [find_timing_paths -to $pin -path_delay min -corner fast] slack]
  return [list $setup $hold]
}
proc worst_slacks {} {
  return [list [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]
}

extract_wires $spef
lassign [worst_slacks] setup_before hold_before
puts [format "spare-eco: before, functional setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# The spare buffers, found by prefix, with their centres
set spare_buffers {}
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}* [$inst getName]] && [[$inst getMaster] getName] eq "BUFx2_ASAP7_75t_R"} {
    set box [$inst getBBox]
    lappend spare_buffers [list $inst [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
}
puts "spare-eco: [llength $spare_buffers] spare buffers named ${spare_prefix}*"
if {![llength $spare_buffers]} {
  error "spare-eco: no spare buffer"
}

# Functional data ends of flip-flops, least hold slack first
set chosen {}
foreach path_end [find_timing_paths -path_delay min -corner fast -group_path_count 400 -endpoint_path_count 1] {
  set pin [get_property $path_end endpoint]
  set pin_name [get_full_name $pin]
  if {[get_property $pin is_port] || [catch {get_property [get_property $pin liberty_port] name} port_name]
      || $port_name ne "D"} {
    continue
  }
  set inst [$block findInst [get_full_name [get_property $pin instance]]]
  if {[string match ${spare_prefix}* [$inst getName]]} {
    continue
  }
  lassign [pin_slacks $pin] setup hold
  if {$setup < $setup_floor} {
    continue
  }
  set iterm [$inst findITerm D]
  set box [$inst getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set best ""
  foreach spare $spare_buffers {
    lassign $spare buffer bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance <= $reach && ($best eq "" || $distance < [lindex $best 1])} {
      set best [list $buffer $distance]
    }
  }
  if {$best ne ""} {
    set chosen [list $pin_name $inst $iterm {*}$best $setup $hold]
    break
  }
}
if {![llength $chosen]} {
  error "spare-eco: no end within $reach um of a spare buffer with $setup_floor ps of setup"
}
lassign $chosen pin_name sink_inst sink buffer distance setup_end_before hold_end_before
puts [format "spare-eco: end %s, setup %.1f ps at SS, hold %.1f ps at FF; spare %s %.1f um away" \
  $pin_name $setup_end_before $hold_end_before [$buffer getName] $distance]

# Every cell as it stands, to count the change against
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# The buffer's input leaves its group's tie net for the end's net, and its output drives the end
global_route -start_incremental
set data_net [$sink getNet]
set input [$buffer findITerm A]
set tie_net [$input getNet]
$buffer setDoNotTouch 0
$tie_net setDoNotTouch 0
$input disconnect
$input connect $data_net
$sink disconnect
set new_net [odb::dbNet_create $block eco_[$buffer getName]_y]
[$buffer findITerm Y] connect $new_net
$sink connect $new_net
puts "spare-eco: [$buffer getName] now drives [$sink_inst getName]/D from [$data_net getName], by net [$new_net getName]"

# Route the three nets whose pins changed again, whole
foreach net [list $data_net $tie_net] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set drc_report $out_dir/spare_eco_drc.rpt
detailed_route -output_drc $drc_report -verbose 1 {*}$::detailed_route_options
set violations 0
set report [open $drc_report]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $report
puts "spare-eco: router, $violations violations left"
$buffer setDoNotTouch 1
$tie_net setDoNotTouch 1
global_connect

# No cell may have changed
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    puts "spare-eco: added $name"
    incr changed
    continue
  }
  if {[dict get $start $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]} {
    puts "spare-eco: changed $name"
    incr changed
  }
}
set missing [expr {[dict size $start] - ([llength [$block getInsts]] - $changed)}]
puts "spare-eco: cells [llength [$block getInsts]], added or changed $changed, removed [expr {max(0, $missing)}]"

write_db $out_dir/spare_eco.odb
write_def $out_dir/spare_eco.def
write_verilog $out_dir/spare_eco.v

# Time the change on the new wires
extract_wires $spef
lassign [pin_slacks $pin_name] setup_end_after hold_end_after
lassign [worst_slacks] setup_after hold_after
puts [format "spare-eco: end %s, setup %.1f -> %.1f ps at SS, hold %.1f -> %.1f ps at FF" \
  $pin_name $setup_end_before $setup_end_after $hold_end_before $hold_end_after]
puts [format "spare-eco: functional setup %.1f -> %.1f ps, hold %.1f -> %.1f ps" \
  $setup_before $setup_after $hold_before $hold_after]
if {$violations || $changed || $missing} {
  error "spare-eco: the trial is not metal-only and clean"
}
