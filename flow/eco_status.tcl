# Naiad-RX functional ECO 1
# Made release 1.1 on release 1.0's routed database. Release 1.1.1 is laid out afresh, so make no longer runs
# this script; it runs at commit 18ef32f (make eco-layout)

set ::clock_tree_built 1
source [file join [file dirname [info script]] lib.tcl]
set release_dir [file normalize $::env(NAIAD_RELEASE_BUILD)]
read_libraries {slow fast}
read_db $release_dir/6_final.odb
apply_settings
set block [ord::get_db_block]
set db [ord::get_db]
source $build_dir/eco_cones.tcl

# Worst functional slack on extracted wires, with scan_en held as sign-off holds it; shift mode is timed
# in a session of its own (flow/eco_slack.tcl) on the SPEF written here
proc report_slack {label} {
  extract_wires $::build_dir/eco_$label.spef
  set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
  set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
  puts [format "eco: %s: func setup %.1f ps, hold %.1f ps" $label $setup $hold]
  return [list $setup $hold]
}

# Database names escape the brackets of a synthesized register's name
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_instance {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in release 1.0's database"
  }
  return $inst
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set before [report_slack before]

# Keep every start cell's place, to count moves at the end
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set start_count [llength [$block getInsts]]

global_route -start_incremental

# New registers first, as scan twins, so that cones which read them find their outputs
set new_insts {}
set touched_nets {}
set new_registers {}
foreach register $eco_registers {
  lassign $register name master data_net output_net clock_net partners
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master -> size vt]} {
    error "eco: $name is a $master, which has no scan twin here"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] [db_name $name]]
  set net [odb::dbNet_create $block "eco1_[string map {. _ [ _ ] _ $ _} $name]"]
  [$inst findITerm QN] connect $net
  lappend new_insts $inst
  lappend new_registers [list $inst $partners]
  puts "eco: new register [$inst getName] ([[$inst getMaster] getName])"
}

# Leaves: outputs of registers, and ports through their input buffers
set net_map [dict create]
foreach leaf $eco_leaves {
  lassign $leaf cone_net kind reference pin
  if {$kind eq "instance"} {
    set net [[[find_instance $reference] findITerm $pin] getNet]
  } else {
    set bterm [$block findBTerm $reference]
    if {$bterm eq "NULL"} {
      error "eco: no port $reference"
    }
    set net [$bterm getNet]
    while {[llength [$net getITerms]] == 1} {
      set buffer [[lindex [$net getITerms] 0] getInst]
      if {![string match BUF* [[$buffer getMaster] getName]]} {
        break
      }
      set net [[$buffer findITerm Y] getNet]
    }
  }
  if {$net eq "NULL"} {
    error "eco: leaf $reference $pin has no net"
  }
  dict set net_map $cone_net $net
}

# Cone cells under new names, each inner net new
set index 0
foreach cell $eco_cells {
  lassign $cell name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] [format "eco1_cell_%03d" $index]]
  incr index
  foreach {pin cone_net} $pins {
    if {![dict exists $net_map $cone_net]} {
      dict set net_map $cone_net [odb::dbNet_create $block [format "eco1_net_%03d" [dict size $net_map]]]
    }
    [$inst findITerm $pin] connect [dict get $net_map $cone_net]
  }
  lappend new_insts $inst
}
puts "eco: [llength $eco_cells] cone cells created, [dict size $net_map] nets of cones"

# Point the changed registers at their new cones, and sweep the logic that drove nothing else
set swept 0
set swept_names {}
set lost_loads {}
set old_nets {}
foreach end $eco_changed {
  lassign $end name pin cone_net
  set iterm [[find_instance $name] findITerm $pin]
  lappend old_nets [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [dict get $net_map $cone_net]
}
foreach register $eco_registers {
  lassign $register name master data_net
  [[find_instance $name] findITerm D] connect [dict get $net_map $data_net]
}
while {[llength $old_nets]} {
  set net [$block findNet [lindex $old_nets 0]]
  set old_nets [lrange $old_nets 1 end]
  if {$net eq "NULL"} {
    continue
  }
  if {[llength [$net getBTerms]]} {
    lappend lost_loads [$net getName]
    continue
  }
  set loads 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || $driver eq "NULL"} {
    lappend lost_loads [$net getName]
    continue
  }
  set master [$driver getMaster]
  if {[$master isBlock] || [string match *DFF* [$master getName]] || [string match ICG* [$master getName]]} {
    lappend lost_loads [$net getName]
    continue
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend old_nets [[$iterm getNet] getName]
    }
  }
  lappend swept_names [$driver getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr swept
}
puts "eco: $swept cells swept: $swept_names"

# Place each new cell where its neighbours pull it, the new ones settling over a few rounds
set places [dict create]
foreach inst $new_insts {
  dict set places $inst {}
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_insts {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 24} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[dict exists $places $neighbour]} {
          set place [dict get $places $neighbour]
          if {$place eq {}} {
            continue
          }
        } else {
          set place [center $neighbour]
        }
        set x [expr {$x + [lindex $place 0]}]
        set y [expr {$y + [lindex $place 1]}]
        incr count
      }
    }
    if {$count} {
      dict set places $inst [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
    }
  }
}

# New registers take the clock and scan enable of the nearest register on their clock
set chains {}
set input [open $release_dir/scan_chains.txt]
while {[gets $input line] >= 0} {
  if {[regexp {^chain (\d+) clock (\S+) length (\d+) inverter_at_out (\d)} $line -> chain clock length inverter]} {
    lappend chains [list $chain $clock $inverter {}]
  } elseif {[string trim $line] ne ""} {
    lset chains end 3 [concat [lindex $chains end 3] [list [string trim $line]]]
  }
}
close $input
proc nearest {place names} {
  set best {}
  set best_distance 1e18
  foreach name $names {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      set inst [find_instance $name]
    }
    lassign [center $inst] x y
    set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}
set followers {}
foreach entry $new_registers {
  lassign $entry inst partners
  set place [dict get $places $inst]
  set partner [nearest $place $partners]
  foreach pin {CLK SE} {
    set net [[$partner findITerm $pin] getNet]
    [$inst findITerm $pin] connect $net
    lappend touched_nets $net
  }
  puts "eco: [$inst getName] clocked from [[[$inst findITerm CLK] getNet] getName] beside [$partner getName]"

  # Join the chain of the nearest scan flop on the same clock, just ahead of it
  set clock {}
  foreach chain $chains {
    if {[lsearch -exact [lindex $chain 3] [$partner getName]] >= 0} {
      set clock [lindex $chain 1]
    }
  }
  if {$clock eq {}} {
    error "eco: [$partner getName] is in no scan chain"
  }
  set candidates {}
  foreach chain $chains {
    if {[lindex $chain 1] eq $clock} {
      lappend candidates {*}[lindex $chain 3]
    }
  }
  set follower [nearest $place $candidates]
  lappend followers $follower
  set previous [[$follower findITerm SI] getNet]
  [$follower findITerm SI] disconnect
  [$follower findITerm SI] connect [[$inst findITerm QN] getNet]
  [$inst findITerm SI] connect $previous
  lappend touched_nets $previous
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set members [lindex $chains $chain 3]
    set position [lsearch -exact $members [$follower getName]]
    if {$position >= 0} {
      lset chains $chain 3 [linsert $members $position [$inst getName]]
      puts "eco: [$inst getName] joins scan chain $chain ahead of [$follower getName], [llength $members] flops before"
    }
  }
}

# Legalize new cells near their places: fillers around each place come out, and every other cell stays locked
proc place_new {insts} {
  set block $::block
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set windows [dict create]
  set new_set [dict create]
  foreach inst $insts {
    dict set new_set $inst 1
    lassign [center $inst] x y
    set row [expr {$y / $row_height}]
    for {set near [expr {$row - 1}]} {$near <= $row + 1} {incr near} {
      dict lappend windows $near [list [expr {$x - [dbu 3.0]}] [expr {$x + [dbu 3.0]}]]
    }
  }
  set removed 0
  foreach filler [$block getInsts] {
    if {![string match FILLER* [[$filler getMaster] getName]]} {
      continue
    }
    set box [$filler getBBox]
    set row [expr {[$box yMin] / $row_height}]
    if {![dict exists $windows $row]} {
      continue
    }
    foreach window [dict get $windows $row] {
      if {[$box xMax] > [lindex $window 0] && [$box xMin] < [lindex $window 1]} {
        odb::dbInst_destroy $filler
        incr removed
        break
      }
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $new_set $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement 10
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "eco: [llength $insts] cells placed, $removed fillers taken out around them"
  return $removed
}

# Put the new cells at their places and legalize them
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst $new_insts {
  lassign [dict get $places $inst] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - $row_height / 2}]
  $inst setPlacementStatus PLACED
}
set removed_fillers [place_new $new_insts]

# Route the nets whose pins changed again, whole
proc route_changed {nets} {
  set rerouted {}
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted [$net getName]
  }
  puts "eco: [llength $rerouted] nets to route: [lsort $rerouted]"
  global_route -end_incremental
  detailed_route -output_drc $::build_dir/eco_drc.rpt -verbose 1 {*}$::detailed_route_options
  return $rerouted
}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend touched_nets [$iterm getNet]
    }
  }
}
foreach name $lost_loads {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend touched_nets $net
  }
}
set rerouted [route_changed $touched_nets]

# Time the change's ends on the new wires with scan_en free, so that the chain's steps through the new flops
# count as well. A setup miss stops the stage; an end within the hold margin gets BUFx2 delay buffers, about
# 10 ps each, as release 1.0's hold ECO gives them
set hold_margin [expr {[info exists ::env(NAIAD_ECO_HOLD_MARGIN)] ? $::env(NAIAD_ECO_HOLD_MARGIN) : 10.0}]
set end_names [dict create]
foreach end $eco_changed {
  dict set end_names [lindex $end 0] 1
}
foreach register $eco_registers {
  dict set end_names [lindex $register 0] 1
}
foreach follower $followers {
  dict set end_names [string map {\\ {}} [$follower getName]] 1
}
# Slacks and margins in ps, the constraints' unit
proc change_ends {delay margin} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path_end endpoint]]
    set inst [string map {\\ {}} [string range $pin 0 [string last / $pin]-1]]
    if {[dict exists $::end_names $inst]} {
      lappend ends [list $pin [get_property $path_end slack]]
    }
  }
  return $ends
}
extract_wires $build_dir/eco_repair.spef
free_scan_enable
set setup_misses [change_ends max 0.0]
if {[llength $setup_misses]} {
  error "eco: setup misses at the change's ends, which this stage does not repair: $setup_misses"
}
set hold_ends [change_ends min $hold_margin]
puts "eco: [llength $hold_ends] of the change's ends within $hold_margin ps of hold: $hold_ends"
set repair_buffers {}
if {[llength $hold_ends]} {
  global_route -start_incremental
  foreach end $hold_ends {
    lassign $end pin slack
    set count [expr {int(ceil(($hold_margin - $slack) / 10.0))}]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] -buffer_name eco1_hold -net_name eco1_hold
    }
  }
  foreach inst [$block getInsts] {
    if {[string match eco1_hold* [$inst getName]]} {
      lappend repair_buffers $inst
    }
  }
  set removed_fillers [expr {$removed_fillers + [place_new $repair_buffers]}]
  set repair_nets {}
  foreach inst $repair_buffers {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend repair_nets [$iterm getNet]
      }
    }
  }
  set rerouted [lsort -unique [concat $rerouted [route_changed $repair_nets]]]
  extract_wires $build_dir/eco_repair.spef
  puts "eco: [llength $repair_buffers] hold buffers; the change's ends within $hold_margin ps of hold now: [change_ends min $hold_margin]"
}
read_sdc $func_sdc
source $flow_dir/rc.tcl

# Fill the gaps again under names of the ECO, and join the supplies
filler_placement -prefix FILLER_ECO1_ {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Count the change against the start
set moved 0
set resized 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name]} {
    continue
  }
  incr kept
  lassign [dict get $start_places $name] location master
  if {$location ne [$inst getLocation]} {
    incr moved
    puts "eco: moved $name"
  }
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set added [expr {[llength [$block getInsts]] - $kept}]
set filler_added [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] FILLER_ECO1_*]]
puts "eco: cells added $added ([llength $new_insts] of the cones and registers, [llength $repair_buffers] hold buffers, $filler_added fillers), removed [expr {$start_count - $kept}] ($swept swept, $removed_fillers fillers), resized $resized, moved $moved; nets rerouted [llength $rerouted]"

set after [report_slack after]
puts [format "eco: worst func slack before/after: setup %.1f/%.1f ps, hold %.1f/%.1f ps" \
  [lindex $before 0] [lindex $after 0] [lindex $before 1] [lindex $after 1]]

# The scan order with the new flops
set out [open $build_dir/scan_chains.txt w]
foreach chain $chains {
  lassign $chain index clock inverter members
  puts $out "chain $index clock $clock length [llength $members] inverter_at_out $inverter"
  foreach name $members {
    puts $out "  $name"
  }
}
close $out

save_stage 5_3_eco
