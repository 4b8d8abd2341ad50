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

save_stage 4_1_cts
