# Naiad-RX floorplan

source [file join [file dirname [info script]] lib.tcl]
read_libraries
read_verilog $build_dir/1_synth.v
link_design naiad_rx

# Add up the synthesized cells and the macros
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

report_units floorplan

# Size a 2:1 die whose core holds them at 50% utilization (65% on the compact outline), in whole row pairs
set utilization [dict get {release 0.50 compact 0.65} $outline]
set margin 1.08
set row_height 0.27
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set height [expr {(6 * $margin + sqrt(36 * $margin * $margin - 8 * (4 * $margin * $margin - $core_target))) / 4}]
set height [expr {ceil($height / (2 * $row_height)) * 2 * $row_height}]

# Hold the outline once the RTL is frozen: set the die height in microns here
set frozen_height [dict get {release 130.68 compact 113.40} $outline]
if {$frozen_height ne ""} {
  set height $frozen_height
}
set width [expr {2 * $height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
set core [[ord::get_db_block] getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, core %.3f x %.3f um, utilization %.2f%%" \
  $cell_area $macro_area $width $height $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Lay the platform's tracks, up to M7
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
apply_settings

# Macro pairs in data-flow order, west to east; each pair faces one pin channel, so the west one is mirrored
set macro_pairs {
  {u_sample_buffer.u_ram0 u_sample_buffer.u_ram1}
  {u_rls.u_ram0 u_rls.u_ram1}
  {u_transform.u_bank0 u_transform.u_bank1}
  {u_transform.u_bank2 u_transform.u_bank3}
  {u_carrier.u_ram0 u_carrier.u_ram1}
}
set channel 12.0
set core_lx [microns [$core xMin]]
set core_uy [microns [$core yMax]]

# Spread the pairs over the north edge, the end ones flush with the core, one M4 track under its top since place_macro puts pins on tracks
set pairs_width 0.0
foreach pair $macro_pairs {
  foreach wrapper $pair {
    set pairs_width [expr {$pairs_width + [microns [[[find_macro $wrapper] getMaster] getWidth]]}]
  }
  set pairs_width [expr {$pairs_width + $channel}]
}
set gap [expr {($core_width - $pairs_width) / ([llength $macro_pairs] - 1)}]
set x $core_lx
foreach pair $macro_pairs {
  foreach wrapper $pair orientation {MY R0} {
    set macro [find_macro $wrapper]
    set master [$macro getMaster]
    place_macro -macro_name [$macro getName] -orientation $orientation \
      -location [list $x [expr {$core_uy - 0.048 - [microns [$master getHeight]]}]]
    set x [expr {$x + [microns [$master getWidth]]}]
    if {$orientation eq "MY"} {
      set x [expr {$x + $channel}]
    }
  }
  set x [expr {$x + $gap}]
}
foreach macro [find_macros] {
  set box [$macro getBBox]
  puts [format "floorplan: %s %s at %.3f %.3f" [$macro getName] [$macro getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}

# APB registers in a strip along the west edge, beside their pins and below the macro row, at half density
set apb_area 0.0
set apb_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[unit_of [$inst getName]] eq "u_apb"} {
    set master [$inst getMaster]
    set apb_area [expr {$apb_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    lappend apb_cells $inst
  }
}
set core_ly [microns [$core yMin]]
set apb_height [expr {[macro_row_bottom] - 4.0 - $core_ly}]
set apb_width [expr {max(10.0, 2 * $apb_area / $apb_height)}]
set apb_region [odb::dbRegion_create [ord::get_db_block] apb_region]
$apb_region setRegionType INCLUSIVE
odb::dbBox_create $apb_region [dbu $core_lx] [dbu $core_ly] [dbu [expr {$core_lx + $apb_width}]] [dbu [expr {$core_ly + $apb_height}]]
foreach inst $apb_cells {
  $apb_region addInst $inst
}
puts [format "floorplan: %d APB cells, %.1f um2, in a %.1f x %.1f um strip on the west edge" [llength $apb_cells] $apb_area $apb_width $apb_height]

# Keep rows 2 um clear of the macros, and tap every row piece
set halo 2.0
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

save_stage 2_1_floorplan
