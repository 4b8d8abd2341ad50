# Naiad-RX setup and hold ECO on the routed database

set ::clock_tree_built 1
source [file join [file dirname [info script]] lib.tcl]
load_stage 5_2_route {slow fast}
free_scan_enable
set block [ord::get_db_block]
set spef $build_dir/5_3_eco.spef

# Ends within 10 ps of hold on extracted wires, each with the BUFx2 count that covers it at about 10 ps a buffer;
# the margin covers the difference between this extraction and sign-off's, and the few ps by which flat timing
# at the modem top reads hold worse than the block alone
proc hold_ends {} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -slack_max 10 -group_path_count 2000 -endpoint_path_count 1] {
    set count [expr {int(ceil((10.0 - [get_property $path_end slack]) / 10.0))}]
    lappend ends [list [get_full_name [get_property $path_end endpoint]] $count]
  }
  return $ends
}

# Find the functional ends on extracted wires at both corners, as sign-off times them; a layout with shorts is left as it is
if {[catch {extract_wires $spef} message]} {
  puts "eco: no extraction, so no repair: $message"
  save_stage 5_3_eco
  exit
}
puts [format "eco: functional setup %.1f ps, hold %.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]

# Register file clock pins behind their own gate that the tree left more than 20 ps after the mean arrival of the
# flip-flops that exchange data with them (make macro-clock-report allows 25): the tap, the gate and the leaf buffer
# on each such pin's clock path take their SLVT twins, which have the same footprint and pins, so no wire moves.
# Pins that the tree feeds straight, without a gate, are left as they are
source $flow_dir/macro_clock.tcl
proc late_macro_clock_cells {bound} {
  set cells [dict create]
  foreach macro [find_macros] {
    foreach clock_pin {rclk wclk} {
      set pin_name [$macro getName]/$clock_pin
      set partners [macro_clock_partners [$macro getName] $clock_pin]
      if {![llength $partners]} {
        continue
      }
      set offset [expr {[clock_arrival $pin_name] - [lindex [arrival_spread $partners] 0]}]
      if {$offset <= $bound} {
        continue
      }
      set leaf [[[[$macro findITerm $clock_pin] getNet] getFirstOutput] getInst]
      set gate_driver [[[$leaf findITerm A] getNet] getFirstOutput]
      if {$gate_driver eq "NULL" || ![regexp {^ICG} [[[$gate_driver getInst] getMaster] getName]]} {
        continue
      }
      set gate [$gate_driver getInst]
      set tap [[[[$gate findITerm CLK] getNet] getFirstOutput] getInst]
      puts [format "eco: %s %+.1f ps from its flip-flops' mean arrival" $pin_name $offset]
      foreach inst [list $tap $gate $leaf] {
        if {[regexp {^(.*_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> stem]} {
          set twin [[ord::get_db] findMaster ${stem}SL]
          if {$twin ne "NULL"} {
            dict set cells [$inst getName] [list $inst $twin]
          }
        }
      }
    }
  }
  return $cells
}
set clock_cells [late_macro_clock_cells 20]
dict for {name cell} $clock_cells {
  lassign $cell inst twin
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $twin
  $inst setDoNotTouch $touch
}
if {[dict size $clock_cells]} {
  puts [format "eco: %d register file clock cells to SLVT: %s; setup %.1f ps, hold %.1f ps" [dict size $clock_cells] \
    [join [dict keys $clock_cells] ", "] [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]
}

# Setup ends within 15 ps of the period on these wires, which sign-off read a few ps worse on the 900 MHz grade:
# every cell on their worst paths that is neither a register nor a hold buffer takes its SLVT twin, which has the
# same footprint and pins, so the routing stays as it is. Rounds go on while a path misses the margin and a cell
# on it can still change. A layout that keeps the margin everywhere is left untouched; hold is repaired after it
proc setup_cells {margin} {
  set cells [dict create]
  foreach path_end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
    foreach point [get_property $path_end points] {
      set inst [sta::sta_to_db_inst [[get_property $point pin] instance]]
      if {$inst eq "NULL" || [[$inst getMaster] isSequential]} {
        continue
      }
      set name [$inst getName]
      if {[string match hold* $name] || [string match eco_hold* $name]} {
        continue
      }
      if {[regexp {^(.*_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> stem]} {
        set twin [[ord::get_db] findMaster ${stem}SL]
        if {$twin ne "NULL"} {
          dict set cells $name [list $inst $twin]
        }
      }
    }
  }
  return $cells
}
set swapped 0
for {set round 1} {$round <= 4} {incr round} {
  set cells [setup_cells 15]
  if {![dict size $cells]} {
    break
  }
  dict for {name cell} $cells {
    lassign $cell inst twin
    $inst swapMaster $twin
  }
  incr swapped [dict size $cells]
  puts [format "eco: setup round %d, %d cells to SLVT, setup %.1f ps, hold %.1f ps" $round [dict size $cells] \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]
}
if {$swapped} {
  puts "eco: $swapped cells to SLVT for setup"
}
set ends [hold_ends]

# Then the shift ends, whose constraints take over the session; an end of both modes gets the larger count
read_sdc -mode shift $project_dir/constraints/shift.sdc
extract_wires $spef
puts [format "eco: shift hold %.1f ps" [expr {1e12 * [sta::worst_slack_cmd min]}]]
foreach end [hold_ends] {
  lassign $end pin count
  set known [lsearch -index 0 -exact $ends $pin]
  if {$known < 0} {
    lappend ends $end
  } elseif {$count > [lindex $ends $known 1]} {
    lset ends $known $end
  }
}
if {![llength $ends]} {
  puts "eco: nothing to repair"
  save_stage 5_3_eco
  exit
}

# Hold every cell in place, so that only the new buffers move
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Put the buffers before each end, then place and route them
global_route -start_incremental
set buffers 0
foreach end $ends {
  lassign $end pin count
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] -buffer_name eco_hold -net_name eco_hold
    incr buffers
  }
}
puts "eco: $buffers hold buffers before [llength $ends] ends: [lrange [lmap end $ends {lindex $end 0}] 0 5]"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
detailed_route -output_drc $build_dir/5_3_eco_drc.rpt -verbose 1 {*}$::detailed_route_options

# Fill again, as the route stage does
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
save_stage 5_3_eco

# Time the shift mode again on the new wires
if {![catch {extract_wires $spef}]} {
  puts [format "eco: shift hold after %.1f ps" [expr {1e12 * [sta::worst_slack_cmd min]}]]
}
