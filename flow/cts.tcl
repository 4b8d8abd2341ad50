# Naiad-RX clock tree

source [file join [file dirname [info script]] lib.tcl]
load_stage 3_3_place {slow fast}
set block [ord::get_db_block]

# Take the register files off clk while the tree is built; a tree of their own would clock them far ahead of their flops.
# Where a clock gate drives the pin (release 1.2), the gate comes off the tree too, and takes the leaf's place below
set macro_clock_pins {}
set macro_gates {}
foreach macro [find_macros] {
  foreach pin {rclk wclk} {
    set iterm [$macro findITerm $pin]
    set driver [[$iterm getNet] getFirstOutput]
    set gate NULL
    if {$driver ne "NULL" && [regexp {^ICG} [[[$driver getInst] getMaster] getName]]} {
      set gate [$driver getInst]
      [$gate findITerm CLK] disconnect
      lappend macro_gates $gate
    }
    lappend macro_clock_pins [list $iterm $gate]
    $iterm disconnect
  }
}

# Build both trees from the west-edge pins: LVT buffers, a strong root for the trunk, and bounded skew for the 30 ps port budget
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 25 -apply_ndr half

# Nets of the tree that drive registers, and the cells that drive them, behind a port through buffers and inverters
proc leaf_drivers {port_name} {
  set leaves {}
  set queue [list [[[ord::get_db_block] findBTerm $port_name] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set drives_flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV)} [$master getName]]} {
        lappend queue [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[$master isSequential]} {
        set drives_flops 1
      }
    }
    if {$drives_flops && [$net getFirstOutput] ne "NULL"} {
      lappend leaves [[$net getFirstOutput] getInst]
    }
  }
  return $leaves
}

# A new leaf beside an old one, on the same parent net, placed at x y, driving the given pins
proc add_leaf {leaf master name x y pins} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set parent [[$leaf findITerm A] getNet]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    if {[$pin getNet] ne "NULL"} {
      $pin disconnect
    }
    $pin connect $net
  }
  $buffer setLocation [dbu $x] [dbu $y]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Put a register file's clock gate between a new leaf and its parent: the gate keeps its enable, and the leaf drives the pin
proc gate_leaf {gate leaf x y} {
  set parent [[$leaf findITerm A] getNet]
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    set gated [odb::dbNet_create [ord::get_db_block] [$gate getName]_gclk]
    [$gate findITerm GCLK] connect $gated
  }
  $gated setSigType CLOCK
  [$leaf findITerm A] disconnect
  [$leaf findITerm A] connect $gated
  [$gate findITerm CLK] connect $parent
  $gate setLocation [dbu $x] [dbu $y]
  $gate setPlacementStatus PLACED
  lappend ::branch_buffers $gate
}

proc nearest {insts x y} {
  set best {}
  set best_distance 1e18
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs([microns $inst_x] - $x) + abs([microns $inst_y] - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# Hang each register file clock pin on a leaf of its own beside it, fed by the parent of the nearest clk leaf,
# so that the register file is clocked with the flops around it. The pins take 25 fF each, so one leaf for both
# pins of a register file left them at 64 ps of slew at the slow corner
set clk_leaves [leaf_drivers clk]
set macro_leaf_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set branch_buffers {}
set macro_leaves {}
foreach entry $macro_clock_pins {
  lassign $entry pin gate
  set macro [$pin getInst]
  lassign [$pin getAvgXY] found pin_x pin_y
  set pin_x [microns $pin_x]
  set pin_y [microns $pin_y]
  set leaf [nearest $clk_leaves $pin_x $pin_y]
  set box [$macro getBBox]
  set side [expr {$pin_x < [microns [$box xMin]] + 1.0 ? -2.5 : 1.0}]
  set name "[string map {. _} [$macro getName]]_[[$pin getMTerm] getName]_leaf"
  set buffer [add_leaf $leaf $macro_leaf_master $name [expr {$pin_x + $side}] [expr {$pin_y - 1.0}] [list $pin]]
  lappend branch_buffers $buffer
  lappend macro_leaves $buffer
  if {$gate ne "NULL"} {
    gate_leaf $gate $buffer [expr {$pin_x + 2.0 * $side}] [expr {$pin_y - 1.0}]
    puts "cts: [$macro getName]/[[$pin getMTerm] getName] clocked by [$buffer getName] below [$gate getName] from the parent of [$leaf getName]"
  } else {
    puts "cts: [$macro getName]/[[$pin getMTerm] getName] clocked by [$buffer getName] from the parent of [$leaf getName]"
  }
}

# Registers that a port reaches, or that reach a port, without another register between
proc port_registers {ports direction} {
  if {$direction eq "in"} {
    set pins [get_fanout -from $ports -endpoints_only -flat]
  } else {
    set pins [get_fanin -to $ports -startpoints_only -flat]
  }
  set registers {}
  foreach pin $pins {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst ne "NULL" && [$inst findITerm CLK] ne "NULL" && [[$inst getMaster] isSequential] && $inst ni $registers} {
      lappend registers $inst
    }
  }
  return $registers
}

# Put each interface's port registers on one branch: new leaves of up to 16 registers, in order along the edge,
# all fed by the parent of the old leaf nearest the interface's centre. Every port leaf is a BUFx8, since copying
# the old leaf's cell gave a BUFx4 with 24 registers over 48 um and 59 ps of slew at the typical corner
set port_leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set interfaces [list \
  sample [port_registers [get_ports {sample_valid sample_data[*]}] in] \
  soft [concat [port_registers [get_ports {soft_valid soft_last soft_data[*]}] out] [port_registers [get_ports soft_ready] in]] \
  snr [concat [port_registers [get_ports {snr_valid snr_data[*]}] out] [port_registers [get_ports snr_ready] in]]]
set leaf_size 16
foreach {interface registers} $interfaces {
  set placed {}
  set leaves {}
  set x 0.0
  set y 0.0
  foreach register [lsort -unique $registers] {
    set pin [$register findITerm CLK]
    lappend leaves [[[$pin getNet] getFirstOutput] getInst]
    lassign [$register getLocation] register_x register_y
    lappend placed [list $pin [microns $register_x] [microns $register_y]]
    set x [expr {$x + [microns $register_x]}]
    set y [expr {$y + [microns $register_y]}]
  }
  set x [expr {$x / [llength $placed]}]
  set y [expr {$y / [llength $placed]}]
  set leaves [lsort -unique $leaves]
  set leaf [nearest $leaves $x $y]
  set placed [lsort -real -index 1 $placed]
  set count [expr {int(ceil([llength $placed] / double($leaf_size)))}]
  for {set index 0} {$index < $count} {incr index} {
    set group [lrange $placed [expr {$index * [llength $placed] / $count}] [expr {($index + 1) * [llength $placed] / $count - 1}]]
    set group_x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group]}]
    set group_y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / [llength $group]}]
    set buffer [add_leaf $leaf $port_leaf_master ${interface}_port_leaf_$index $group_x $group_y [lmap entry $group {lindex $entry 0}]]
    lappend branch_buffers $buffer
  }
  puts [format "cts: %s port registers, %d, moved from %d leaves to %d leaves under %s" $interface [llength $placed] [llength $leaves] $count [[[$leaf findITerm A] getNet] getName]]

  # Remove the old leaves that drive nothing now
  foreach old $leaves {
    set net [[$old findITerm Y] getNet]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      puts "cts: removed [$old getName], which drives nothing now"
      odb::dbInst_destroy $old
      odb::dbNet_destroy $net
    }
  }
}
detailed_placement
foreach buffer $branch_buffers {
  set_dont_touch [get_cells [$buffer getName]]
}

# Time against the built tree: port budgets now count from the mean arrival at the registers
set ::clock_tree_built 1
read_sdc $func_sdc
free_scan_enable
estimate_parasitics -placement

# A register file clock gate delays its pin by the gate's own delay, so hung from the parent of the nearest leaf the
# register file is clocked after the flip-flops that exchange data with it. Feed each register file's gates instead
# from a tap, a copy of a tree buffer some levels up, placed beside that buffer so that the tree's nets take no long
# wire to the gates. Move each tap up or back down a level at a time while that brings the worse of its pins nearer
# the mean arrival of the pin's flip-flops on the timer, and repeat the moves until none helps
source $flow_dir/macro_clock.tcl
proc tree_parent {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    return NULL
  }
  return [[[$driver getInst] findITerm A] getNet]
}
proc gate_offset {gate} {
  set target [lindex [arrival_spread [dict get $::gate_partners $gate]] 0]
  expr {[clock_arrival [dict get $::gate_pins $gate]] - $target}
}
proc worst_offset {gates} {
  set worst 0.0
  set sum 0.0
  foreach gate $gates {
    set offset [gate_offset $gate]
    set sum [expr {$sum + $offset}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  return [list $worst [expr {$sum / [llength $gates]}]]
}

# Hang a register file's gates on their first nets (level 0), or on a tap copied from the driver of the net that
# many levels above the first gate's net; return 0 where the tree has no such level
proc set_tap_level {macro_name level} {
  set block [ord::get_db_block]
  set gates [dict get $::macro_gates_of $macro_name]
  if {[dict exists $::macro_taps $macro_name]} {
    set tap [dict get $::macro_taps $macro_name]
    set tap_net [[$tap findITerm Y] getNet]
    foreach gate $gates {
      [$gate findITerm CLK] disconnect
    }
    odb::dbInst_destroy $tap
    odb::dbNet_destroy $tap_net
    dict unset ::macro_taps $macro_name
  }
  set net [dict get $::gate_first_net [lindex $gates 0]]
  for {set index 0} {$index < $level && $net ne "NULL"} {incr index} {
    set net [tree_parent $net]
  }
  set feed [expr {$net eq "NULL" ? "NULL" : [tree_parent $net]}]
  if {$level > 0 && $feed eq "NULL"} {
    set level 0
    set result 0
  } else {
    set result 1
  }
  if {$level == 0} {
    foreach gate $gates {
      if {[[$gate findITerm CLK] getNet] ne "NULL"} {
        [$gate findITerm CLK] disconnect
      }
      [$gate findITerm CLK] connect [dict get $::gate_first_net $gate]
    }
  } else {
    set copied [[$net getFirstOutput] getInst]
    set name "[string map {. _} $macro_name]_gate_tap"
    set tap [odb::dbInst_create $block [$copied getMaster] $name]
    set tap_net [odb::dbNet_create $block ${name}_clk]
    $tap_net setSigType CLOCK
    [$tap findITerm A] connect $feed
    [$tap findITerm Y] connect $tap_net
    foreach gate $gates {
      if {[[$gate findITerm CLK] getNet] ne "NULL"} {
        [$gate findITerm CLK] disconnect
      }
      [$gate findITerm CLK] connect $tap_net
    }
    $tap setLocation {*}[$copied getLocation]
    $tap setPlacementStatus PLACED
    dict set ::macro_taps $macro_name $tap
  }
  dict set ::macro_tap_level $macro_name $level
  estimate_parasitics -placement
  return $result
}

set gate_partners [dict create]
set gate_pins [dict create]
set gate_first_net [dict create]
set macro_gates_of [dict create]
set macro_taps [dict create]
set macro_tap_level [dict create]
foreach entry $macro_clock_pins {
  lassign $entry pin gate
  if {$gate eq "NULL"} {
    continue
  }
  set macro_name [[$pin getInst] getName]
  set pin_name $macro_name/[[$pin getMTerm] getName]
  set partners [macro_clock_partners $macro_name [[$pin getMTerm] getName]]
  if {![llength $partners]} {
    error "cts: $pin_name exchanges data with no flip-flop"
  }
  dict set gate_partners $gate $partners
  dict set gate_pins $gate $pin_name
  dict set gate_first_net $gate [[$gate findITerm CLK] getNet]
  dict lappend macro_gates_of $macro_name $gate
  dict set macro_tap_level $macro_name 0
  unset_dont_touch [get_cells [$gate getName]]
  puts [format "cts: %s %d flip-flops, offset from their mean %.1f ps" $pin_name [llength $partners] [gate_offset $gate]]
}
for {set pass 1} {$pass <= 4} {incr pass} {
  set moves 0
  foreach macro_name [dict keys $macro_gates_of] {
    set gates [dict get $macro_gates_of $macro_name]
    lassign [worst_offset $gates] worst mean
    set level [dict get $macro_tap_level $macro_name]
    set next [expr {$mean > 0 ? $level + 1 : $level - 1}]
    if {$next < 0} {
      continue
    }
    if {![set_tap_level $macro_name $next]} {
      set_tap_level $macro_name $level
      continue
    }
    lassign [worst_offset $gates] moved
    if {abs($moved) >= abs($worst)} {
      set_tap_level $macro_name $level
      continue
    }
    incr moves
  }
  puts "cts: pass $pass of the register file taps, $moves moves"
  if {!$moves} {
    break
  }
}
foreach macro_name [dict keys $macro_gates_of] {
  foreach gate [dict get $macro_gates_of $macro_name] {
    set_dont_touch [get_cells [$gate getName]]
    puts [format "cts: %s offset %.1f ps, gate %s on %s, tap level %d" [dict get $gate_pins $gate] [gate_offset $gate] \
      [$gate getName] [[[$gate findITerm CLK] getNet] getName] [dict get $macro_tap_level $macro_name]]
  }
  if {[dict exists $macro_taps $macro_name]} {
    set tap [dict get $macro_taps $macro_name]
    set_dont_touch [get_cells [$tap getName]]
    puts "cts: $macro_name gates fed by [$tap getName], a [[$tap getMaster] getName] on [[[$tap findITerm A] getNet] getName]"
  }
}
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min

# Repair setup with RVT and LVT first, then SLVT for what is left
repair_design
set_dont_use {*_ASAP7_75t_SL}
repair_timing -setup -setup_margin 10 -skip_pin_swap
unset_dont_use {*_ASAP7_75t_SL}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ*}
estimate_parasitics -placement
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -setup_margin 10 -skip_pin_swap
}

# Repair hold at both corners with slow cells; the register files need 50 ps at every input
set_dont_use {*_ASAP7_75t_SL}
repair_timing -hold -hold_margin 10 -max_buffer_percent 15
unset_dont_use {*_ASAP7_75t_SL}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ*}

# Legalize the tree and the repair cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew -setup
report_tns
report_worst_slack -max
report_worst_slack -min
report_units cts
report_vt_mix cts

# Repair hold in shift, then legalize what that adds
repair_shift_hold -placement 10
detailed_placement
report_worst_slack -min

# Report the register file gates' offsets once more, after repair and legalizing
estimate_parasitics -placement
foreach gate [dict keys $gate_partners] {
  puts [format "cts: %s offset %.1f ps after repair" [dict get $gate_pins $gate] [gate_offset $gate]]
}

save_stage 4_1_cts
