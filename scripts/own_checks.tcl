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
# The outline was frozen from release 1.0's synthesis, so an ECO's build names that netlist for the outline's target.
# The compact outline was frozen from release 1.2's synthesis, which its own build holds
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

puts "own-check-info: outline $outline"

# Count logic cells by threshold voltage, leaving out taps, fillers and decaps. Spare cells count, as every placed cell does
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

# Hold the die to its outline to the nanometre
set die [$block getDieArea]
set outline_size [dict get {release {261.36 130.68} compact {226.80 113.40}} $outline]
judge die_size [format "%.3fx%.3fum" [microns [$die dx]] [microns [$die dy]]] [format "%.3fx%.3fum" {*}$outline_size] \
  [expr {[$die dx] == [dbu [lindex $outline_size 0]] && [$die dy] == [dbu [lindex $outline_size 1]]}]

# Starting utilization of synthesized cells and macros over the core, which the rows round to just under 50%. The compact
# outline was sized from release 1.2's synthesis to 64.89%, so a later synthesis on it fills at most 65%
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
  if {$outline eq "compact"} {
    judge starting_utilization [format "%.2f%%" $utilization] "<=65%" [expr {$utilization <= 65.0 && $unknown_masters == 0}]
  } else {
    judge starting_utilization [format "%.2f%%" $utilization] "49-50%" [expr {$utilization > 49.0 && $utilization <= 50.0 && $unknown_masters == 0}]
  }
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

# Order the west edge south to north
set west_pins {}
dict for {name pin} $placed {
  lassign $pin edge layer x y
  if {$edge eq "west"} {
    lappend west_pins [list $name $y]
  }
}
set west_order [lmap pin [lsort -real -index 1 $west_pins] {lindex $pin 0}]
set in_order 0
foreach expected $west_ports actual $west_order {
  if {$expected ne $actual} {
    break
  }
  incr in_order
}
judge west_pin_order "$in_order/[llength $west_order]_in_order" "[llength $west_ports]/[llength $west_ports]_in_order" \
  [expr {$west_order eq $west_ports && [llength [lsort -unique -index 1 $west_pins]] == [llength $west_pins]}]
if {$west_order ne $west_ports} {
  puts "own-check-info: the west edge departs from the interface order at position $in_order ([lindex $west_order $in_order] for [lindex $west_ports $in_order])"
}

# Check pin layers
set on_layer 0
set off_layer {}
foreach {names layer} [list $south_order M5 $west_ports M4] {
  foreach name $names {
    if {[dict exists $placed $name] && [lindex [dict get $placed $name] 1] eq $layer} {
      incr on_layer
    } elseif {[dict exists $placed $name]} {
      lappend off_layer "${name}([lindex [dict get $placed $name] 1])"
    } else {
      lappend off_layer "${name}(no_pin)"
    }
  }
}
set pin_count [expr {[llength $south_order] + [llength $west_ports]}]
judge pin_layers "$on_layer/${pin_count}_on_M5_south_M4_west" "$pin_count/${pin_count}_on_M5_south_M4_west" [expr {[llength $off_layer] == 0}]
if {[llength $off_layer]} {
  puts "own-check-info: pins off their edge's layer: [lrange $off_layer 0 9]"
}

# Find the spare cells
set spare_cells {}
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}* [$inst getName]]} {
    lappend spare_cells $inst
  }
}
if {$outline ne "compact"} {
  puts "own-check-info: the $outline outline has no spare cells"
  judge spare_cells "[llength $spare_cells]_named_${spare_prefix}*" "0_named_${spare_prefix}*" [expr {[llength $spare_cells] == 0}]
  finish
}
puts "own-check-info: [llength $spare_cells] spare cells named ${spare_prefix}* are counted in slvt_share and placed_utilization,\
 as the utilization and the Vt mix count them; no other judgment skips them (0 skipped)"

# Parse a spare cell's name
proc spare_name {name} {
  if {![regexp "^(${::spare_prefix}r(\\d+)c(\\d+))_(\[a-z0-9\]+)\$" $name -> group row column kind]} {
    return {}
  }
  scan $row %d row
  scan $column %d column
  return [list $group $row $column $kind]
}

# Find a group's tie net
proc tie_net {group} {
  set tie [[ord::get_db_block] findInst ${group}_tie]
  if {$tie eq "NULL" || [$tie findITerm L] eq "NULL"} {
    return NULL
  }
  return [[$tie findITerm L] getNet]
}

# Sort spare cells into groups
set group_masters {
  tie TIELOx1_ASAP7_75t_R
  inv0 INVx2_ASAP7_75t_R
  inv1 INVx2_ASAP7_75t_R
  nand NAND2x1_ASAP7_75t_R
  nor NOR2x1_ASAP7_75t_R
  ao AO21x1_ASAP7_75t_R
  buf BUFx2_ASAP7_75t_R
  flop SDFHx1_ASAP7_75t_R
}
set spare_columns 12
set spare_rows 5
set groups [dict create]
set stray {}
foreach inst $spare_cells {
  lassign [spare_name [$inst getName]] group row column kind
  if {$group ne "" && [dict exists $group_masters $kind]} {
    dict set groups $group $kind $inst
  } else {
    lappend stray [$inst getName]
  }
}

# Count complete groups
set complete 0
set incomplete {}
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set group [format "%sr%dc%02d" $spare_prefix $row $column]
    set members [expr {[dict exists $groups $group] ? [dict get $groups $group] : {}}]
    set wrong {}
    dict for {kind master_name} $group_masters {
      if {![dict exists $members $kind]} {
        lappend wrong "${kind}_missing"
      } elseif {[[[dict get $members $kind] getMaster] getName] ne $master_name} {
        lappend wrong "${kind}_is_[[[dict get $members $kind] getMaster] getName]"
      }
    }
    if {[llength $wrong]} {
      lappend incomplete "${group}([join $wrong ,])"
    } else {
      incr complete
    }
    dict unset groups $group
  }
}
foreach group [dict keys $groups] {
  lappend stray {*}[lmap inst [dict values [dict get $groups $group]] {$inst getName}]
}
judge spare_groups "${complete}_complete,[llength $incomplete]_incomplete,[llength $stray]_stray_cells" \
  "[expr {$spare_rows * $spare_columns}]_complete,0_incomplete,0_stray_cells" \
  [expr {$complete == $spare_rows * $spare_columns && [llength $incomplete] == 0 && [llength $stray] == 0}]
if {[llength $incomplete]} {
  puts "own-check-info: spare groups not as built: [lrange $incomplete 0 9]"
}
if {[llength $stray]} {
  puts "own-check-info: spare cells outside the grid's groups: [lrange $stray 0 9]"
}

# Measure each cell from its grid point. A group goes in as one line starting 2 um west of its point, whose farthest
# centre lies 1.9 um away, and the legalizer moves cells up to about 3 um more; 5 um stays far inside the 18.7 x 15.1 um grid
set spare_reach 5.0
set area_x [microns [$core xMin]]
set area_y [microns [$core yMin]]
set pitch_x [expr {([microns [$core xMax]] - $area_x) / $spare_columns}]
set pitch_y [expr {([macro_row_bottom] - 2.0 - $area_y) / $spare_rows}]
set farthest 0.0
set farthest_name ""
set beyond {}
foreach inst $spare_cells {
  lassign [spare_name [$inst getName]] group row column kind
  if {$group eq "" || $row >= $spare_rows || $column >= $spare_columns} {
    continue
  }
  set box [$inst getBBox]
  set distance [expr {abs([microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] - ($area_x + ($column + 0.5) * $pitch_x)) + \
    abs([microns [expr {([$box yMin] + [$box yMax]) / 2.0}]] - ($area_y + ($row + 0.5) * $pitch_y))}]
  if {$distance > $farthest} {
    set farthest $distance
    set farthest_name [$inst getName]
  }
  if {$distance > $spare_reach} {
    lappend beyond [format "%s(%.2fum)" [$inst getName] $distance]
  }
}
judge spare_placement [format "farthest_%.2fum,%d_beyond" $farthest [llength $beyond]] [format "<=%.2fum" $spare_reach] \
  [expr {[llength $spare_cells] > 0 && [llength $beyond] == 0}]
puts [format "own-check-info: spare grid %.2f x %.2f um from (%.2f, %.2f) um, farthest cell %s at %.2f um" \
  $pitch_x $pitch_y $area_x $area_y $farthest_name $farthest]
if {[llength $beyond]} {
  puts "own-check-info: spare cells beyond ${spare_reach} um of their grid point: [lrange $beyond 0 9]"
}

# List a cell's signal pins
proc signal_pins {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq $direction && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend found $iterm
    }
  }
  return $found
}

# Find other drivers of tie nets
set foreign_drivers {}
foreach inst $spare_cells {
  lassign [spare_name [$inst getName]] group row column kind
  if {$kind ne "tie"} {
    continue
  }
  set tie_output [$inst findITerm L]
  set tie_net [tie_net $group]
  if {$tie_net eq "NULL"} {
    lappend foreign_drivers "${group}_tie(open)"
  } else {
    foreach iterm [$tie_net getITerms] {
      if {[$iterm getIoType] in {OUTPUT INOUT} && [[$iterm getMTerm] getSigType] ni {POWER GROUND} && $iterm ne $tie_output} {
        lappend foreign_drivers "[$tie_net getName]([[$iterm getInst] getName]/[[$iterm getMTerm] getName])"
      }
    }
    foreach bterm [$tie_net getBTerms] {
      lappend foreign_drivers "[$tie_net getName]([$bterm getName])"
    }
  }
}
# Check inputs are on their tie
set tied 0
set untied {}
set inputs 0
foreach inst $spare_cells {
  set group [lindex [spare_name [$inst getName]] 0]
  set tie_net [expr {$group eq "" ? "NULL" : [tie_net $group]}]
  foreach iterm [signal_pins $inst INPUT] {
    incr inputs
    if {$tie_net ne "NULL" && [$iterm getNet] eq $tie_net} {
      incr tied
    } else {
      set net [$iterm getNet]
      lappend untied "[$inst getName]/[[$iterm getMTerm] getName]([expr {$net eq "NULL" ? "open" : [$net getName]}])"
    }
  }
}
judge spare_inputs_tied "$tied/${inputs}_tied,[llength $foreign_drivers]_other_drivers" "$inputs/${inputs}_tied,0_other_drivers" \
  [expr {$inputs > 0 && [llength $untied] == 0 && [llength $foreign_drivers] == 0}]
if {[llength $untied]} {
  puts "own-check-info: spare inputs off their tie: [lrange $untied 0 9]"
}
if {[llength $foreign_drivers]} {
  puts "own-check-info: tie nets with other drivers: [lrange $foreign_drivers 0 9]"
}

# Check outputs are open
set outputs 0
set open_outputs 0
set loaded {}
foreach inst $spare_cells {
  foreach iterm [signal_pins $inst OUTPUT] {
    if {[[$inst getMaster] getName] eq [dict get $group_masters tie]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      incr open_outputs
    } else {
      lappend loaded "[$inst getName]/[[$iterm getMTerm] getName]([$net getName])"
    }
  }
}
judge spare_outputs_open "$open_outputs/${outputs}_open" "$outputs/${outputs}_open" [expr {$outputs > 0 && $open_outputs == $outputs}]
if {[llength $loaded]} {
  puts "own-check-info: spare outputs on a net with other pins: [lrange $loaded 0 9]"
}

# Read spare names in the chain file
set chain_file $::env(NAIAD_BUILD)/scan_chains.txt
set chain_names [dict create]
set chain_file_state read
if {[file isfile $chain_file]} {
  set chains 0
  set file [open $chain_file]
  while {[gets $file line] >= 0} {
    if {[string match "chain *" $line]} {
      incr chains
    } elseif {[string match ${spare_prefix}* [string trim $line]]} {
      dict set chain_names [string trim $line] 1
    }
  }
  close $file
  puts "own-check-info: $chains chains in $chain_file"
  if {$chains == 0} {
    set chain_file_state unparsed
  }
} else {
  set chain_file_state absent
  puts "own-check-info: no chain list $chain_file, so the spare flops are judged by their connections alone"
}

# Check each spare flop
set listed {}
set flops 0
set unchained 0
set chained_flops {}
foreach inst $spare_cells {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  incr flops
  set group [lindex [spare_name [$inst getName]] 0]
  set tie_net [expr {$group eq "" ? "NULL" : [tie_net $group]}]
  set faults {}
  foreach pin {SI SE CLK D} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || $tie_net eq "NULL" || [$iterm getNet] ne $tie_net} {
      lappend faults ${pin}_off_tie
    }
  }
  set output [$inst findITerm QN]
  if {$output eq "NULL" || ([$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] + [llength [[$output getNet] getBTerms]] > 1)} {
    lappend faults QN_loaded
  }
  if {[dict exists $chain_names [$inst getName]]} {
    lappend faults in_chain_list
    lappend listed [$inst getName]
  }
  if {[llength $faults]} {
    lappend chained_flops "[$inst getName]([join $faults ,])"
  } else {
    incr unchained
  }
}
judge spare_flops_unchained "$unchained/${flops}_unchained,[llength $listed]_listed[expr {$chain_file_state eq "unparsed" ? ",chain_list_unparsed" : ""}]" \
  "$flops/${flops}_unchained,0_listed" [expr {$flops > 0 && $unchained == $flops && [llength $listed] == 0 && $chain_file_state ne "unparsed"}]
if {[llength $chained_flops]} {
  puts "own-check-info: spare flops with a scan connection: [lrange $chained_flops 0 9]"
}

finish
