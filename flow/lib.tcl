# Naiad-RX flow library

set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]
set build_dir [file normalize $::env(NAIAD_BUILD)]
set platform_dir /opt/orfs/flow/platforms/asap7
set tech_lef $build_dir/platform/asap7_tech_7layer.lef
set func_sdc $project_dir/constraints/func.sdc
set_thread_count $::env(NAIAD_THREADS)

# Cells and macros of every threshold voltage, slow corner
proc read_libraries {} {
  global platform_dir
  read_lef $::tech_lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/fakeregfile_128x64.lef
  read_lef $platform_dir/lef/fakeregfile_64x64.lef
  foreach vt {RVT LVT SLVT} {
    foreach group {SIMPLE_VT_SS_nldm_211120.lib.gz INVBUF_VT_SS_nldm_220122.lib.gz AO_VT_SS_nldm_211120.lib.gz OA_VT_SS_nldm_211120.lib.gz SEQ_VT_SS_nldm_220123.lib} {
      read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list VT $vt] $group]
    }
  }
  read_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib
  read_liberty $platform_dir/lib/NLDM/fakeregfile_64x64.lib
}

# Settings that the database does not keep
proc apply_settings {} {
  read_sdc $::func_sdc
  source $::flow_dir/rc.tcl
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ*}
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# Open the design as a stage left it
proc load_stage {name} {
  read_libraries
  read_db $::build_dir/$name.odb
  apply_settings
}

# Keep the database, and a DEF for tools that cannot read it
proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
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
