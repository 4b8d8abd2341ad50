# Naiad-RX register file clock report

source [file join [file dirname [info script]] lib.tcl]
source [file join [file dirname [info script]] macro_clock.tcl]

# Load one corner a session, on a stage's database
set corner $::env(NAIAD_CORNER)
set stage [expr {[info exists ::env(NAIAD_STAGE)] ? $::env(NAIAD_STAGE) : "6_final"}]
read_lef $tech_lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_lef $platform_dir/lef/fakeregfile_64x64.lef
foreach vt {RVT LVT SLVT} {
  foreach group {SIMPLE_VT_PC_nldm_211120.lib.gz INVBUF_VT_PC_nldm_220122.lib.gz AO_VT_PC_nldm_211120.lib.gz OA_VT_PC_nldm_211120.lib.gz SEQ_VT_PC_nldm_220123.lib} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list VT $vt PC $corner] $group]
  }
}
read_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform_dir/lib/NLDM/fakeregfile_64x64.lib
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
read_sdc $func_sdc
source $flow_dir/rc.tcl

# Extract the wires once routed, estimate them before
if {[string match 6_* $stage] || [string match 5_3* $stage]} {
  extract_wires $build_dir/macro_clock_$corner.spef
} elseif {[string match 5_* $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
unset_timing_derate
set_propagated_clock [all_clocks]

# Hold each pin within the tree's skew bound of its flip-flops' mean arrival
set bound 25.0
set pins 0
set failed 0
foreach macro [find_macros] {
  foreach clock_pin {rclk wclk} {
    set pin_name [$macro getName]/$clock_pin
    set partners [macro_clock_partners [$macro getName] $clock_pin]
    if {![llength $partners]} {
      puts "macro-clock: $pin_name: no flip-flop exchanges data with it FAIL"
      incr failed
      incr pins
      continue
    }
    lassign [arrival_spread $partners] mean low high
    set arrival [clock_arrival $pin_name]
    set offset [expr {$arrival - $mean}]
    set driver [[[$macro findITerm $clock_pin] getNet] getFirstOutput]
    set path [[$driver getInst] getName]
    set gate [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    if {$gate ne "NULL" && [regexp {^ICG} [[[$gate getInst] getMaster] getName]]} {
      set path "[[$gate getInst] getName] on [[[[$gate getInst] findITerm CLK] getNet] getName], $path"
    }
    set verdict [expr {abs($offset) <= $bound ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      incr failed
    }
    incr pins
    puts [format "macro-clock: %-44s %7.1f ps, %4d flip-flops %7.1f ps (%.1f to %.1f), offset %+6.1f ps %s; %s" \
      $pin_name $arrival [llength $partners] $mean $low $high $offset $verdict $path]
  }
}
if {$pins == 0} {
  puts "macro-clock: FAIL, no register file clock pin was read"
  exit 1
}
puts [format "macro-clock: %s, %d of %d register file clock pins within %.0f ps of their flip-flops' mean arrival (%s %s %s)" \
  [expr {$failed ? "FAIL" : "PASS"}] [expr {$pins - $failed}] $pins $bound $stage func $corner]
exit [expr {$failed ? 1 : 0}]
