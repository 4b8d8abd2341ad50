# Naiad-RX floorplan and scan check

# Take the outline and the spare cell prefix from the flow
source [file join [file dirname [file dirname [file normalize [info script]]]] flow lib.tcl]
read_lef $build_dir/platform/asap7_tech_7layer.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_lef $platform_dir/lef/fakeregfile_64x64.lef

# Read the placed design, or another stage of it that FLOORPLAN_LAYOUT names
set layout $build_dir/3_3_place.odb
if {[info exists ::env(FLOORPLAN_LAYOUT)] && $::env(FLOORPLAN_LAYOUT) ne ""} {
  set layout [file normalize $::env(FLOORPLAN_LAYOUT)]
}
if {![file isfile $layout]} {
  puts "check_floorplan: FAIL layout $layout exists"
  puts "check_floorplan: 1 failures"
  exit 1
}
puts "check_floorplan: reading $layout on the $outline outline"
read_db $layout

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0

proc um {value} {
  expr {double($value) / $::dbu}
}

proc judge {ok text} {
  if {$ok} {
    puts "check_floorplan: pass $text"
  } else {
    puts "check_floorplan: FAIL $text"
    incr ::failures
  }
}

# Outline: a 2:1 rectangle, long side south
set die [$block getDieArea]
set core [$block getCoreArea]
judge [expr {abs([$die dx] - 2 * [$die dy]) <= 2}] [format "die %.3f x %.3f um is 2:1 with the long side south" [um [$die dx]] [um [$die dy]]]

# Hold the compact die to the nanometre
if {$outline eq "compact"} {
  judge [expr {[$die dx] == round(226.80 * $dbu) && [$die dy] == round(113.40 * $dbu)}] \
    [format "die %.3f x %.3f um is exactly the compact outline's 226.800 x 113.400 um" [um [$die dx]] [um [$die dy]]]
}

# Starting utilization: synthesized cells and macros over the core, 50% before rounding the rows up (65% on the compact
# outline, which the rows round to 64.89% on release 1.2's synthesis)
set cell_area 0.0
set macro_area 0.0
set synth_netlist $build_dir/1_synth.v
if {![file isfile $synth_netlist]} {
  judge 0 "starting utilization: no synthesized netlist $synth_netlist"
} else {
  set netlist [open $synth_netlist]
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s+([A-Za-z0-9_]+)\s+\S+\s+\($} $line -> master_name]} {
      set master [$db findMaster $master_name]
      if {$master ne "NULL"} {
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
          set macro_area [expr {$macro_area + $area}]
        } else {
          set cell_area [expr {$cell_area + $area}]
        }
      }
    }
  }
  close $netlist
  set utilization [expr {100 * ($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
  set text [format "starting utilization %.2f%% (cells %.1f um2, macros %.1f um2)" $utilization $cell_area $macro_area]
  if {$outline eq "compact"} {
    # The compact outline was sized from release 1.2's synthesis to 64.89%, so a later synthesis on it fills at most 65%
    judge [expr {$utilization <= 65.0}] "$text, at most the 65% of the compact outline (64.89% on release 1.2's synthesis)"
  } elseif {[info exists ::env(FLOORPLAN_FROZEN)] && $::env(FLOORPLAN_FROZEN) eq "1"} {
    # A later release on release 1.0's outline, which was sized from release 1.0's synthesis
    judge [expr {$utilization <= 50.0}] "$text, at most the 50% of release 1.0's frozen outline"
  } else {
    judge [expr {$utilization > 49.0 && $utilization <= 50.0}] $text
  }
}

# Macros: one row along the north edge in data-flow order, each pair facing its pin channel, the west one mirrored
set expected {
  u_sample_buffer.u_ram0 MY u_sample_buffer.u_ram1 R0
  u_rls.u_ram0 MY u_rls.u_ram1 R0
  u_transform.u_bank0 MY u_transform.u_bank1 R0
  u_transform.u_bank2 MY u_transform.u_bank3 R0
  u_carrier.u_ram0 MY u_carrier.u_ram1 R0
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
judge [expr {[llength $macros] == 10}] "[llength $macros] macros"
set previous_x -1
set index 0
foreach {wrapper orientation} $expected {
  set found [lsearch -all -inline -glob [lmap macro $macros {$macro getName}] "$wrapper.*"]
  if {[llength $found] != 1} {
    judge 0 "one macro below $wrapper"
    continue
  }
  set macro [$block findInst [lindex $found 0]]
  set box [$macro getBBox]
  judge [expr {[$macro getOrient] eq $orientation}] "$wrapper is $orientation ([$macro getOrient])"
  judge [expr {[$box xMin] > $previous_x}] "$wrapper lies east of the macro before it"
  judge [expr {[$core yMax] - [$box yMax] >= 0 && [$core yMax] - [$box yMax] <= 0.1 * $dbu}] "$wrapper is flush with the north edge of the core"
  set previous_x [$box xMin]
  if {$orientation eq "MY"} {
    set west_box $box
  } else {
    set channel [um [expr {[$box xMin] - [$west_box xMax]}]]
    judge [expr {$channel >= 8.0}] [format "$wrapper faces its twin across a %.2f um pin channel" $channel]
  }
}

# Keep-outs: no row and no cell within 2 um of a macro
set halo [expr {round(2.0 * $dbu) - 1}]
set intruders 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$row_box xMax] && [$row_box yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$row_box yMax]} {
      incr intruders
    }
  }
}
judge [expr {$intruders == 0}] "rows keep 2 um from the macros ($intruders rows closer)"

# Logic: the APB registers at the west edge
set far 0
set apb_cells 0
foreach inst [$block getInsts] {
  if {[string match u_apb.* [$inst getName]]} {
    incr apb_cells
    if {[[$inst getBBox] xMax] > [$core xMin] + 15.0 * $dbu} {
      incr far
    }
  }
}
judge [expr {$apb_cells > 0 && $far == 0}] "$apb_cells APB cells within 15 um of the west edge ($far further)"

# Pins: the south edge on M5 and the west edge on M4, each in the order of the plan
proc bits {name width} {
  set names {}
  for {set i 0} {$i < $width} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}
set south [list sample_valid {*}[bits sample_data 48] soft_valid soft_ready soft_last {*}[bits soft_data 30] snr_valid snr_ready {*}[bits snr_data 32]]
set west [list clk rst_n pclk presetn apb_psel apb_penable apb_pwrite {*}[bits apb_paddr 12] {*}[bits apb_pwdata 32] \
  {*}[bits apb_prdata 32] apb_pready apb_pslverr scan_en test_mode {*}[bits scan_in 8] {*}[bits scan_out 8]]
set signal_ports [lmap bterm [$block getBTerms] {expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]}}]
judge [expr {[lsort $signal_ports] eq [lsort [concat $south $west]]}] "[llength $signal_ports] signal ports, all on the south and west edges"
foreach {edge names layer} [list south $south M5 west $west M4] {
  set places {}
  set wrong {}
  foreach name $names {
    set bterm [$block findBTerm $name]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    if {$edge eq "south"} {
      set on_edge [expr {[$pin_box yMin] == [$die yMin]}]
      lappend places [$pin_box xMin]
    } else {
      set on_edge [expr {[$pin_box xMin] == [$die xMin]}]
      lappend places [$pin_box yMin]
    }
    if {!$on_edge || $pin_layer ne $layer} {
      lappend wrong $name
    }
  }
  judge [expr {[llength $wrong] == 0}] "[llength $names] $edge pins on the $edge edge on $layer[expr {[llength $wrong] ? ", not [lrange $wrong 0 4]" : ""}]"
  judge [expr {$places eq [lsort -integer -increasing $places] && [llength [lsort -unique $places]] == [llength $places]}] "$edge pins in order from [lindex $names 0] to [lindex $names end]"
}

# Routing layers: nothing above M7 in the technology, and the grid and pins on M7 at most
set routing_layers [lmap layer [[ord::get_db_tech] getLayers] {expr {[$layer getType] eq "ROUTING" ? [$layer getName] : [continue]}}]
judge [expr {$routing_layers eq {M1 M2 M3 M4 M5 M6 M7}}] "routing layers $routing_layers"
set high 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layers [list [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$box getTechLayer] getName]]
      }
      if {[lindex $layers 0] ni $routing_layers} {
        incr high
      }
    }
  }
}
judge [expr {$high == 0}] "no supply shape above M7 ($high found)"

# Feed points in the sign-off configuration of the outline: those that the grid stage laid, each on an M7 strap of its own net
set config_file [dict get {release signoff/naiad_rx.toml compact signoff/naiad_rx_compact.toml} $outline]
if {[info exists ::env(NAIAD_SIGNOFF_CONFIG)] && $::env(NAIAD_SIGNOFF_CONFIG) ne ""} {
  set config_file $::env(NAIAD_SIGNOFF_CONFIG)
}
set config_file [file join $project_dir $config_file]
set config ""
set laid ""
foreach {label file_name} [list "sign-off configuration" $config_file "feed points of the grid" $build_dir/power_sources.toml] {
  if {![file isfile $file_name]} {
    judge 0 "$label $file_name exists"
    continue
  }
  set channel [open $file_name]
  if {$file_name eq $config_file} {
    set config [read $channel]
    puts "check_floorplan: feed points from $config_file"
  } else {
    set laid [read $channel]
  }
  close $channel
}
foreach net_name {VDD VSS} {
  set laid_points {}
  set config_points {}
  regexp "sources\\.$net_name = (\[^\n\]*)\n" $laid -> laid_points
  regexp "sources\\.$net_name = (\[^\n\]*)\n" $config -> config_points
  judge [expr {$config_points ne {} && $config_points eq $laid_points}] "$net_name feed points in the sign-off configuration are those of the grid"
  if {![regexp "sources\\.$net_name = \\\[(\[^\n\]*)\\\]\n" $config -> points]} {
    judge 0 "feed points for $net_name in the sign-off configuration"
    continue
  }
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set off 0
  set count 0
  foreach {layer x y} [regsub -all {[\[\]",]} $points { }] {
    incr count
    set on 0
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      if {$x * $dbu >= $x0 && $x * $dbu <= $x1 && $y * $dbu >= $y0 && $y * $dbu <= $y1} {
        set on 1
      }
    }
    if {!$on || $layer ne "M7"} {
      incr off
    }
  }
  judge [expr {$count > 0 && $off == 0}] "$count $net_name feed points on its M7 straps ($off off them)"
}

# Threshold voltages: SLVT on at most 28% of the cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> vt] && ![regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
    incr cells
    if {$vt eq "SL"} {
      incr slvt
    }
  }
}
judge [expr {$slvt <= 0.28 * $cells}] [format "SLVT on %.1f%% of %d cells" [expr {100.0 * $slvt / $cells}] $cells]

# Scan chains: trace each from scan_in through SI and QN to scan_out, across buffers and inverters
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# From a net, the scan input or port that it reaches, with the inversions on the way
proc next_link {net} {
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inversions
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {[regexp {^(BUF|HB|INV)} $master kind] && $pin eq "A"} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue [list $output [expr {$inversions + ($kind eq "INV")}]]
        }
      }
    }
  }
  return $found
}

# Count the scan flops, leaving out the spare ones by name
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {[string match ${spare_prefix}* [$inst getName]]} {
      incr spare_flops
    } else {
      incr scan_flops
    }
  }
}
puts "check_floorplan: skipped $spare_flops spare scan flops named ${spare_prefix}* in the scan flop, chain and scan_en counts,\
 since spare flops are in no chain and their SE is tied low until a metal-only fix uses them"
set spare_chained 0
set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set inversions 0
  set clocks {}
  set ending ""
  set broken ""
  while {1} {
    set links [next_link $net]
    if {[llength $links] != 1} {
      set broken "[llength $links] scan links after $length flops"
      break
    }
    lassign [lindex $links 0] kind target link_inversions
    set inversions [expr {$inversions + $link_inversions}]
    if {$kind eq "port"} {
      set ending $target
      break
    }
    if {[string match ${spare_prefix}* [$target getName]]} {
      incr spare_chained
    } else {
      incr length
    }
    incr inversions
    lappend clocks [clock_port [$target findITerm CLK]]
    set last $target
    set net [[$target findITerm QN] getNet]
  }
  if {$broken ne ""} {
    judge 0 "chain $chain: $broken"
    continue
  }
  set chained [expr {$chained + $length}]
  set expected_clock [expr {$chain == 7 ? "pclk" : "clk"}]
  judge [expr {$ending eq "scan_out\[$chain\]"}] "chain $chain runs from scan_in\[$chain\] to $ending through $length flops"
  judge [expr {[lsort -unique $clocks] eq $expected_clock}] "chain $chain holds $expected_clock flops only"
  judge [expr {$inversions % 2 == 0}] "chain $chain passes its data unchanged ($inversions inversions)"
  judge [expr {![string match {*.stage1*} [$last getName]]}] "chain $chain does not end on a synchronizer's first stage"
}
judge [expr {$spare_chained == 0}] "no spare flop in the chains ($spare_chained met)"
judge [expr {$chained == $scan_flops}] "the chains hold all $scan_flops scan flops ($chained chained)"

# Scan enable: every SE pin behind a buffer tree, not on the port's own net
set port_loads [llength [[[$block findBTerm scan_en] getNet] getITerms]]
set reached 0
set queue [list [[$block findBTerm scan_en] getNet]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SE" && [string match SDFH* [[$inst getMaster] getName]]} {
      if {![string match ${spare_prefix}* [$inst getName]]} {
        incr reached
      }
    } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lappend queue [[$inst findITerm Y] getNet]
    }
  }
}
judge [expr {$reached == $scan_flops && $port_loads <= 32}] "scan_en reaches $reached scan flops through buffers, with $port_loads loads on the port"

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all targets met"
