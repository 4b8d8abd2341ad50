# Naiad-RX clock pin slew report

source [file join [file dirname [info script]] lib.tcl]

# One corner a session, on a stage's database
set corner $::env(NAIAD_CORNER)
set stage [expr {[info exists ::env(NAIAD_STAGE)] ? $::env(NAIAD_STAGE) : "6_final"}]
read_lef $tech_lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_lef $platform_dir/lef/fakeregfile_64x64.lef
# The clock gate's Liberty may be replaced by a copy whose enable arcs have no condition, since with ENA held
# at 1 the kit's copy passes no clock edge in static timing and the gated registers get no clock slew
set sequential_dir [expr {[info exists ::env(NAIAD_SEQUENTIAL_LIB_DIR)] ? $::env(NAIAD_SEQUENTIAL_LIB_DIR) : "$platform_dir/lib/NLDM"}]
foreach vt {RVT LVT SLVT} {
  foreach group {SIMPLE_VT_PC_nldm_211120.lib.gz INVBUF_VT_PC_nldm_220122.lib.gz AO_VT_PC_nldm_211120.lib.gz OA_VT_PC_nldm_211120.lib.gz} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list VT $vt PC $corner] $group]
  }
  read_liberty $sequential_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform_dir/lib/NLDM/fakeregfile_64x64.lib
read_db $build_dir/$stage.odb
set mode [expr {[info exists ::env(NAIAD_MODE)] ? $::env(NAIAD_MODE) : "func"}]
set ::clock_tree_built 1
read_sdc [expr {$mode eq "func" ? $func_sdc : "$project_dir/constraints/$mode.sdc"}]
source $flow_dir/rc.tcl

# Sign-off's parasitics where given, else extracted wires once routed, estimated ones before
if {[info exists ::env(NAIAD_SPEF)]} {
  read_spef $::env(NAIAD_SPEF)
} elseif {[string match 6_* $stage] || [string match 5_3* $stage]} {
  extract_wires $build_dir/clock_report_$corner.spef
} elseif {[string match 5_* $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Slew at every register and register file clock pin, worst first
set rows {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] && ![$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    lappend rows [list $slew [$inst getName]/[[$iterm getMTerm] getName] $net]
  }
}
set rows [lsort -real -decreasing -index 0 $rows]
puts [format "clock_report: %s %s %s, %d clock pins, worst %.2f ps" $stage $mode $corner [llength $rows] [lindex $rows 0 0]]

# Worst pins, with the leaf that drives them: its cell, fanout, pin capacitance and wire length
set shown {}
foreach row [lrange $rows 0 19] {
  lassign $row slew pin net
  set driver [[$net getFirstOutput] getInst]
  set box [$net getTermBBox]
  set length [expr {[microns [expr {[$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]}]]}]
  puts [format "clock_report: %7.2f ps %-48s leaf %-36s %-20s fanout %3d bbox %6.1f um" $slew $pin [$driver getName] \
    [[$driver getMaster] getName] [expr {[llength [$net getITerms]] - 1}] $length]
}

# Leaves over 50 ps at their worst pin
set leaves [dict create]
foreach row $rows {
  lassign $row slew pin net
  if {$slew < 50.0} {
    break
  }
  if {![dict exists $leaves [$net getName]]} {
    dict set leaves [$net getName] $slew
  }
}
puts [format "clock_report: %d leaf nets reach 50 ps or more" [dict size $leaves]]
dict for {name slew} $leaves {
  puts [format "clock_report: leaf net %-48s %.2f ps" $name $slew]
}

# Leaves that the clock tree stage adds for port registers and register files, at their worst pin
set added [dict create]
foreach row $rows {
  lassign $row slew pin net
  set name [$net getName]
  if {[regexp {port_leaf|_macro_} $name] && ![dict exists $added $name]} {
    dict set added $name [list $slew $pin [[[$net getFirstOutput] getInst] getMaster] [expr {[llength [$net getITerms]] - 1}]]
  }
}
foreach name [lsort [dict keys $added]] {
  lassign [dict get $added $name] slew pin master fanout
  puts [format "clock_report: added leaf %-52s %6.2f ps %-20s fanout %2d" $name $slew [$master getName] $fanout]
}
