# Naiad-RX scan chains

source [file join [file dirname [info script]] lib.tcl]
load_stage 3_1_global_place

set db [ord::get_db]
set block [ord::get_db_block]

# Clock port that reaches a pin, back through buffers, inverters and clock gates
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

# Sort the scan flops by clock
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set entry [list $inst [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  switch [clock_port [$inst findITerm CLK]] {
    clk {lappend core_flops $entry}
    pclk {lappend apb_flops $entry}
    default {error "scan: [$inst getName] has no clock from a port"}
  }
}
puts "scan: [llength $core_flops] clk flops, [llength $apb_flops] pclk flops"

# Order a band of flops east along its upper half and back west along its lower half, so that it starts and ends at the west edge
proc serpentine {flops} {
  set by_y [lsort -real -index 2 $flops]
  set half [expr {[llength $by_y] / 2}]
  set lower [lrange $by_y 0 [expr {$half - 1}]]
  set upper [lrange $by_y $half end]
  concat [lsort -real -increasing -index 1 $upper] [lsort -real -decreasing -index 1 $lower]
}

# Seven chains of clk flops in horizontal bands of equal count, and the pclk flops in chain 7
set chains {}
set by_y [lsort -real -index 2 $core_flops]
set core_chains 7
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * [llength $by_y] / $core_chains}]
  set last [expr {($chain + 1) * [llength $by_y] / $core_chains - 1}]
  lappend chains [serpentine [lrange $by_y $first $last]]
}
lappend chains [serpentine $apb_flops]

# A chain must not end on a synchronizer's first stage, whose output may feed the next stage alone
proc first_stage {inst} {
  string match {*.stage1*} [$inst getName]
}

# Connect QN to the next SI, scan_in to the first and the last to scan_out; SDFH's QN inverts, so an odd chain ends in an inverter
set inverter_master [$db findMaster INVx2_ASAP7_75t_R]
set out [open $build_dir/scan_chains.txt w]
set index 0
foreach chain $chains {
  set flops [lmap entry $chain {lindex $entry 0}]
  set last [expr {[llength $flops] - 1}]
  while {$last > 0 && [first_stage [lindex $flops $last]]} {
    incr last -1
  }
  set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]

  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_net_[string map {. _ / _ [ _ ] _ $ _} [$flop getName]]"]
    }
    set previous [$output getNet]
  }

  # Take scan_out off its constant and onto the chain, through an inverter if the chain inverts
  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set driver [[$port_net getFirstOutput] getInst]
  set constant [[$driver findITerm A] getNet]
  [$driver findITerm A] disconnect
  [$driver findITerm A] connect $previous
  set inverted [expr {[llength $flops] % 2}]
  if {$inverted} {
    $driver swapMaster $inverter_master
  }
  if {[llength [$constant getITerms]] == 1} {
    odb::dbInst_destroy [[$constant getFirstOutput] getInst]
    odb::dbNet_destroy $constant
  }

  set last [lindex $flops end]
  puts $out "chain $index clock [clock_port [$last findITerm CLK]] length [llength $flops] inverter_at_out $inverted"
  foreach flop $flops {
    puts $out "  [$flop getName]"
  }
  puts "scan: chain $index, [llength $flops] flops, from [[lindex $flops 0] getName] to [$last getName]"
  incr index
}
close $out

save_stage 3_2_scan_stitch
