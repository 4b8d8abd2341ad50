# Naiad-RX flow library

set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]
set build_dir [file normalize $::env(NAIAD_BUILD)]
set platform_dir /opt/orfs/flow/platforms/asap7
set tech_lef $build_dir/platform/asap7_tech_7layer.lef

# Functional constraints of the grade being built, relative to the project unless absolute
set func_sdc $project_dir/constraints/func.sdc
if {[info exists ::env(NAIAD_FUNC_SDC)] && $::env(NAIAD_FUNC_SDC) ne ""} {
  set func_sdc [file normalize [file join $project_dir $::env(NAIAD_FUNC_SDC)]]
}

set_thread_count $::env(NAIAD_THREADS)

# Outline of the build: release 1.0's, which releases 1.0 to 1.3 keep, or the compact one of release 1.4
set outline release
if {[info exists ::env(NAIAD_OUTLINE)] && $::env(NAIAD_OUTLINE) ne ""} {
  set outline $::env(NAIAD_OUTLINE)
}
if {$outline ni {release compact}} {
  error "no outline $outline"
}

# Spare cells of the compact outline go in after the tree, and global route starts from them
set route_start [dict get {release 4_1_cts compact 4_2_spares} $outline]
set spare_prefix spare_

# Tool-specific options of the router
source $project_dir/tools/detailed_route_options.tcl

# Cells and macros of every threshold voltage, at the slow corner alone or at each corner named
proc read_libraries {{corners slow}} {
  global platform_dir
  read_lef $::tech_lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/fakeregfile_128x64.lef
  read_lef $platform_dir/lef/fakeregfile_64x64.lef
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    set process [dict get {slow SS fast FF} $corner]
    foreach vt {RVT LVT SLVT} {
      foreach group {SIMPLE_VT_PC_nldm_211120.lib.gz INVBUF_VT_PC_nldm_220122.lib.gz AO_VT_PC_nldm_211120.lib.gz OA_VT_PC_nldm_211120.lib.gz SEQ_VT_PC_nldm_220123.lib} {
        read_liberty {*}$option $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list VT $vt PC $process] $group]
      }
    }

    # The register files have one view, which serves every corner
    read_liberty {*}$option $platform_dir/lib/NLDM/fakeregfile_128x64.lib
    read_liberty {*}$option $platform_dir/lib/NLDM/fakeregfile_64x64.lib
  }
}

# Settings that the database does not keep
proc apply_settings {} {
  read_sdc $::func_sdc
  source $::flow_dir/rc.tcl
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ*}
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# Open the design as a stage left it
proc load_stage {name {corners slow}} {
  read_libraries $corners
  read_db $::build_dir/$name.odb
  apply_settings
}

# Keep the database, and a DEF for tools that cannot read it
proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}

# Extract the routed wires and read them back, since timing sees an extraction only through a SPEF.
# The cuts take the resistance that rc.tcl gives them, which the technology LEF leaves out
proc extract_wires {spef} {
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

# Macros by master, so that the floorplan never names coordinates
proc find_macros {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

# The macro below a wrapper instance, as u_rls.u_ram0
proc find_macro {wrapper} {
  set found {}
  foreach inst [find_macros] {
    if {[string match "$wrapper.*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] macros below $wrapper"
  }
  return [lindex $found 0]
}

# Lowest edge of the macro row, in microns
proc macro_row_bottom {} {
  set bottom 1e9
  foreach macro [find_macros] {
    set bottom [expr {min($bottom, [microns [[$macro getBBox] yMin]])}]
  }
  return $bottom
}

# Unit of an instance: the first level of its name; cells of the top and of repair have none
proc unit_of {name} {
  if {[regexp {^([^./]+)[./]} $name -> unit]} {
    return $unit
  }
  return top
}

# Cells and their area by unit, macros and taps left out
proc report_units {label} {
  set counts [dict create]
  set areas [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    set unit [unit_of [$inst getName]]
    dict incr counts $unit
    if {![dict exists $areas $unit]} {
      dict set areas $unit 0.0
    }
    dict set areas $unit [expr {[dict get $areas $unit] + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set total 0
  foreach unit [lsort [dict keys $counts]] {
    puts [format "%s: cells %-24s %7d %10.1f um2" $label $unit [dict get $counts $unit] [dict get $areas $unit]]
    incr total [dict get $counts $unit]
  }
  puts [format "%s: cells %-24s %7d" $label total $total]
}

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

# Pins by edge, in order along it, with layer and centre
proc write_pin_order {file_name} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set rows {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    set edges [list south [expr {$y - [microns [$die yMin]]}] north [expr {[microns [$die yMax]] - $y}] \
      west [expr {$x - [microns [$die xMin]]}] east [expr {[microns [$die xMax]] - $x}]]
    set edge [lindex [lsort -real -stride 2 -index 1 $edges] 0]
    set along [expr {$edge in {south north} ? $x : $y}]
    lappend rows [list $edge $along [$bterm getName] $layer $x $y]
  }
  set out [open $file_name w]
  puts $out "# edge index pin layer x_um y_um; south and north run west to east, west and east south to north"
  foreach edge {south west north east} {
    set index 0
    foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
      lassign $row edge along name layer x y
      puts $out [format "%s %d %s %s %.3f %.3f" $edge $index $name $layer $x $y]
      incr index
    }
  }
  close $out
}

# Let scan_en switch in the functional timing of the flow, so that repair also holds the chains from flop to flop in shift
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
}

# Threshold voltage mix of the cells, taps and macros left out
proc report_vt_mix {label} {
  set counts [dict create R 0 L 0 SL 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match TAPCELL* $master_name] || [string match FILLER* $master_name] || [string match DECAP* $master_name]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> vt]} {
      dict incr counts $vt
      incr total
    }
  }
  dict for {vt count} $counts {
    puts [format "%s: threshold %-4s %7d cells, %5.1f%%" $label $vt $count [expr {100.0 * $count / max(1, $total)}]]
  }
}

# Repair hold in scan shift too, where the tester drives the resets straight into the reset synchronizers' clear pins.
# The shift constraints take the place of the functional ones for the rest of the session
proc repair_shift_hold {estimate margin} {
  read_sdc -mode shift $::project_dir/constraints/shift.sdc

  # Leave the resets' setup in shift to sign-off: their paths between the clocks meet the one-period crossing bound,
  # and a setup repair there would resize the whole core
  set_false_path -setup -from [get_ports {rst_n presetn}]
  estimate_parasitics $estimate
  repair_timing -hold -hold_margin $margin
}
