# Naiad-RX layout picture

set build_dir [file normalize $::env(NAIAD_BUILD)]
set platform_dir /opt/orfs/flow/platforms/asap7
read_lef $build_dir/platform/asap7_tech_7layer.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_lef $platform_dir/lef/fakeregfile_64x64.lef
set stage [expr {[info exists ::env(NAIAD_PICTURE)] ? $::env(NAIAD_PICTURE) : "3_3_place"}]
read_def $build_dir/$stage.def
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Show cells and macros without the grid
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/*" visible false

# Colour each unit, and name it at the middle of its cells
set group 0
foreach unit {u_ingress u_correlator u_volterra u_transform u_carrier u_rls u_apb u_sample_buffer} {
  select -type Inst -name "$unit.*" -highlight $group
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
  incr group
}

# Mark the clock gates, where asked
if {[info exists ::env(NAIAD_PICTURE_GATES)]} {
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      select -type Inst -name [$inst getName] -highlight 7
    }
  }
}

# The whole die, since an offscreen window has no size of its own
set die [$block getDieArea]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] -width 1600 $build_dir/$stage.png
