# Naiad-RX own target checks

set checks 0
set failures 0

proc judge {name value limit ok} {
  puts "own-check: $name $value $limit [expr {$ok ? "PASS" : "FAIL"}]"
  incr ::checks
  if {!$ok} {
    incr ::failures
  }
}

proc finish {} {
  puts "own-check-info: $::checks checks, [expr {$::checks - $::failures}] passed, $::failures failed"
  exit [expr {$::failures ? 1 : 0}]
}

# Find the inputs. A missing one fails, and without the layout nothing else runs
set layout $::env(OWN_CHECKS_LAYOUT)
set routed [expr {[info exists ::env(OWN_CHECKS_ROUTED)] && $::env(OWN_CHECKS_ROUTED) eq "1"}]
set spef [expr {[info exists ::env(OWN_CHECKS_SPEF)] ? $::env(OWN_CHECKS_SPEF) : ""}]
# The outline was frozen from release 1.0's synthesis, so an ECO's build names that netlist for the outline's target
set synth_netlist $::env(NAIAD_BUILD)/1_synth.v
if {[info exists ::env(OWN_CHECKS_SYNTH)] && $::env(OWN_CHECKS_SYNTH) ne ""} {
  set synth_netlist $::env(OWN_CHECKS_SYNTH)
}
set pin_order_file $::env(NAIAD_BUILD)/naiad_rx.pin_order
foreach {name file} [list layout $layout synthesized_netlist $synth_netlist pin_order_file $pin_order_file] {
  judge ${name}_present $file exists [file isfile $file]
}
if {![file isfile $layout]} {
  finish
}
if {$spef ne "" && ![file isfile $spef]} {
  judge parasitics_present $spef exists 0
  set spef ""
}

source [file join [file dirname [file dirname [file normalize [info script]]]] flow lib.tcl]
read_libraries
if {[file extension $layout] eq ".def"} {
  read_def $layout
} else {
  read_db $layout
}
apply_settings
set db [ord::get_db]
set block [ord::get_db_block]
puts "own-check-info: reading $layout"

# Count logic cells by threshold voltage, leaving out taps, fillers and decaps
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $master_name]} {
    incr slvt_cells
  }
}
set slvt_share [expr {$cells ? 100.0 * $slvt_cells / $cells : 100.0}]
judge slvt_share [format "%.2f%%(%d/%d)" $slvt_share $slvt_cells $cells] "<=28%" [expr {$cells > 0 && $slvt_share <= 28.0}]

# Starting utilization of synthesized cells and macros over the core, which the rows round to just under 50%
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set synth_area 0.0
set unknown_masters 0
if {[file isfile $synth_netlist]} {
  set netlist [open $synth_netlist]
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s+([A-Za-z][A-Za-z0-9_]*)\s+\S+\s+\($} $line -> master_name]} {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        incr unknown_masters
        continue
      }
      set synth_area [expr {$synth_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  close $netlist
  set utilization [expr {100.0 * $synth_area / $core_area}]
  judge starting_utilization [format "%.2f%%" $utilization] "49-50%" [expr {$utilization > 49.0 && $utilization <= 50.0 && $unknown_masters == 0}]
  if {$unknown_masters} {
    puts "own-check-info: $unknown_masters instances of the synthesized netlist have no master in the libraries"
  }
}

# Report the present utilization beside it
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
puts [format "own-check-info: placed_utilization %.2f%% of a %.3f x %.3f um core" [expr {100.0 * $placed_area / $core_area}] [microns [$core dx]] [microns [$core dy]]]

# Clock tree: skew and insertion of each clock, once its port drives buffers alone, without derates
# Skew is held to a tenth of the period of clk as constrained (125 ps at 1.25 ns, 111 ps at 1.111 ns), and insertion to
# 500 ps so that the modem top can balance its two instances. pclk keeps 125 ps in every grade
set clk_period_ps [expr {round([get_property [get_clocks clk] period])}]
set skew_limit_ps [dict create clk [expr {floor($clk_period_ps / 10.0)}] pclk 125.0]
set insertion_limit_ps [dict create clk 500.0 pclk 500.0]
if {$spef ne ""} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
unset_timing_derate
set_propagated_clock [all_clocks]
foreach clock_name {clk pclk} {
  set port_net [[$block findBTerm $clock_name] getNet]
  set direct_sinks 0
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      incr direct_sinks
    }
  }
  if {$direct_sinks > 0} {
    set text "no_tree_yet(${direct_sinks}_sinks_on_the_port)"
    if {$routed} {
      judge ${clock_name}_skew $text [format "<=%.0fps" [dict get $skew_limit_ps $clock_name]] 0
      judge ${clock_name}_insertion $text [format "<=%.0fps" [dict get $insertion_limit_ps $clock_name]] 0
    } else {
      puts "own-check-info: ${clock_name}_tree $text, judged at the routed stage"
    }
    continue
  }

  # Take as sinks the register clock pins, which hold the register files' read clocks, and the register files' write clocks.
  # The timer counts a write clock as no register clock since nothing is launched from it, though it has setup and hold checks.
  # A clock gate's CLK pin only has a gating check and is no sink
  set sinks [all_registers -rise_clock $clock_name -clock_pins]
  set macro_cells [get_cells -quiet [lmap macro [find_macros] {$macro getName}]]
  foreach pin [get_pins -quiet -of_objects $macro_cells -filter "direction==input"] {
    if {![get_property $pin is_register_clock] && $clock_name in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      lappend sinks $pin
    }
  }

  # Read each sink's rising arrival, early for the earliest and late for the latest
  set earliest {}
  set latest {}
  set register_earliest {}
  set register_latest {}
  set unread 0
  foreach pin $sinks {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
      incr unread
      continue
    }
    set name [get_full_name $pin]
    if {$earliest eq "" || $early < [lindex $earliest 1]} {
      set earliest [list $name $early]
    }
    if {$latest eq "" || $late > [lindex $latest 1]} {
      set latest [list $name $late]
    }
    if {[get_cells -of_objects $pin] in $macro_cells} {
      continue
    }
    if {$register_earliest eq "" || $early < $register_earliest} {
      set register_earliest $early
    }
    if {$register_latest eq "" || $late > $register_latest} {
      set register_latest $late
    }
  }
  if {$unread || $earliest eq "" || $register_earliest eq ""} {
    judge ${clock_name}_skew "unread([llength $sinks]_sinks,${unread}_without_arrival)" [format "<=%.0fps" [dict get $skew_limit_ps $clock_name]] 0
    judge ${clock_name}_insertion unread [format "<=%.0fps" [dict get $insertion_limit_ps $clock_name]] 0
    continue
  }
  set skew [expr {[lindex $latest 1] - [lindex $earliest 1]}]
  judge ${clock_name}_skew [format "%.1fps" $skew] [format "<=%.0fps" [dict get $skew_limit_ps $clock_name]] [expr {$skew <= [dict get $skew_limit_ps $clock_name]}]
  judge ${clock_name}_insertion [format "%.1fps(earliest_%.1fps)" [lindex $latest 1] [lindex $earliest 1]] [format "<=%.0fps" [dict get $insertion_limit_ps $clock_name]] \
    [expr {[lindex $latest 1] <= [dict get $insertion_limit_ps $clock_name]}]
  puts [format "own-check-info: %s sinks %d, earliest %s at %.1f ps, latest %s at %.1f ps, flip-flops alone %.1f ps of skew" \
    $clock_name [llength $sinks] {*}$earliest {*}$latest [expr {$register_latest - $register_earliest}]]
}

# Pins in the order of the interface
proc bits {name width} {
  set names {}
  for {set i 0} {$i < $width} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}
set south_order [list sample_valid {*}[bits sample_data 48] soft_valid soft_ready soft_last {*}[bits soft_data 30] \
  snr_valid snr_ready {*}[bits snr_data 32]]
set west_ports [list clk rst_n pclk presetn apb_psel apb_penable apb_pwrite {*}[bits apb_paddr 12] {*}[bits apb_pwdata 32] \
  {*}[bits apb_prdata 32] apb_pready apb_pslverr scan_en test_mode {*}[bits scan_in 8] {*}[bits scan_out 8]]

# Signal pins as placed: edge, layer and centre
set die [$block getDieArea]
set placed [dict create]
foreach bterm [$block getBTerms] {
  set bpin [lindex [$bterm getBPins] 0]
  if {[$bterm getSigType] in {POWER GROUND} || $bpin eq ""} {
    continue
  }
  set box [$bpin getBBox]
  set edge [expr {[$box yMin] == [$die yMin] ? "south" : [$box xMin] == [$die xMin] ? "west" : \
    [$box yMax] == [$die yMax] ? "north" : [$box xMax] == [$die xMax] ? "east" : "inside"}]
  dict set placed [$bterm getName] [list $edge [[[lindex [$bpin getBoxes] 0] getTechLayer] getName] \
    [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Pin order file: every signal port once, where it is placed
if {[file isfile $pin_order_file]} {
  set rows [dict create]
  set duplicates 0
  set file [open $pin_order_file]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    lassign $line edge index name layer x y
    if {[dict exists $rows $name]} {
      incr duplicates
    }
    dict set rows $name [list $edge $index $layer $x $y]
  }
  close $file

  # Compare each row with the placed pin: edge, layer and centre within a nanometre
  set wrong {}
  set matched 0
  set extra 0
  dict for {name pin} $placed {
    lassign $pin edge layer x y
    if {![dict exists $rows $name]} {
      lappend wrong "${name}(missing)"
      continue
    }
    lassign [dict get $rows $name] row_edge row_index row_layer row_x row_y
    if {$row_edge ne $edge || $row_layer ne $layer || abs($row_x - $x) > 0.001 || abs($row_y - $y) > 0.001} {
      lappend wrong "${name}(placed_$edge)"
      continue
    }
    incr matched
  }
  dict for {name row} $rows {
    if {![dict exists $placed $name]} {
      lappend wrong "${name}(no_signal_pin)"
      incr extra
    }
  }
  judge pin_order_file_matches_pins "$matched/[dict size $placed],${extra}_extra_rows,${duplicates}_repeated" \
    "[dict size $placed]/[dict size $placed],0_extra_rows,0_repeated" [expr {[llength $wrong] == 0 && $duplicates == 0}]
  if {[llength $wrong]} {
    puts "own-check-info: rows that do not match the placed pins: [lrange $wrong 0 9]"
  }
}

# South edge, as placed, in the bit order of the front end and the FEC channel, west to east
set south_pins {}
set west_names {}
set other_edges {}
dict for {name pin} $placed {
  lassign $pin edge layer x y
  switch $edge {
    south {lappend south_pins [list $name $x]}
    west {lappend west_names $name}
    default {lappend other_edges $name}
  }
}
set south_names [lmap pin [lsort -real -index 1 $south_pins] {lindex $pin 0}]
set in_order 0
foreach expected $south_order actual $south_names {
  if {$expected ne $actual} {
    break
  }
  incr in_order
}
judge south_pin_order "$in_order/[llength $south_names]_in_order" "[llength $south_order]/[llength $south_order]_in_order" \
  [expr {$south_names eq $south_order && [llength [lsort -unique -index 1 $south_pins]] == [llength $south_pins]}]
if {$south_names ne $south_order} {
  puts "own-check-info: the south edge departs from the interface order at position $in_order ([lindex $south_names $in_order] for [lindex $south_order $in_order])"
}

# West edge: APB, scan, clocks and resets, and no pin elsewhere
judge west_pins "[llength $west_names]_west,[llength $other_edges]_elsewhere" "[llength $west_ports]_west,0_elsewhere" \
  [expr {[lsort $west_names] eq [lsort $west_ports] && [llength $other_edges] == 0}]

finish
