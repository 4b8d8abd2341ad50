# Naiad-RX ECO picture
# Made release 1.1 on release 1.0's routed database. Release 1.1.1 is laid out afresh, so make no longer runs
# this script; it runs at commit 18ef32f (make eco-layout)

set build_dir [file normalize $::env(NAIAD_BUILD)]
set platform_dir /opt/orfs/flow/platforms/asap7
read_lef $build_dir/platform/asap7_tech_7layer.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_lef $platform_dir/lef/fakeregfile_64x64.lef
read_def $build_dir/6_final.def
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Show the cells without the grid, and the ECO's cells, new flops and new nets over them
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/*" visible false
select -type Inst -name "eco1_*" -highlight 0
select -type Inst -name "u_apb.u_registers.status?4?*" -highlight 1
select -type Inst -name "u_rls.event_rls_limited*" -highlight 1
select -type Net -name "eco1_*" -highlight 2

# Name the units that the change touches, at the middle of their cells
foreach unit {u_apb u_rls u_correlator} {
  set x 0.0
  set y 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match "$unit.*" [$inst getName]]} {
      set box [$inst getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if {$count} {
    add_label -position [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]] -color white -size 14 [string range $unit 2 end]
  }
}

set die [$block getDieArea]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] -width 1600 $build_dir/eco1.png
