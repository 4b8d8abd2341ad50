# Naiad-RX power grid

source [file join [file dirname [info script]] lib.tcl]
load_stage 2_1_floorplan

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, and a mesh of M6 and M7 whose M7 straps take the feed points
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Centre each M6 strap on a rail of its own net: a strap over a rail of the other net would cut that rail off from M7.
# A strap every third rail pair spreads the feed current along the rows, on a layer that signals hardly use. The
# compact outline takes one every fifth, since M6 alone carries the routes that cross the register files
set rail_pitch 0.54
set strap_pairs [dict get {release 3 compact 5} $outline]
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch [expr {$strap_pairs * $rail_pitch}] -offset [expr {4 * $rail_pitch}]

# Wide M7 straps every 2 um, alternating, take the feed points
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 4.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}

# Space the cuts of the stacks from the rails to M7 as the M6 to M7 ones below, since the deck wants 45 nm between V6 cuts
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078

# Join each M6 strap to the rail below it by single-cut stacks every 16 M3 tracks; one via array along the whole rail
# would wall off M3 and M5 for the vertical signal wires at every strap
add_pdn_connect -grid core -layers {M2 M6} -split_cuts {M3 0.576 M4 0.576 M5 0.576}

# Space the V6 cuts as the deck wants, wider than pdngen's own arrays
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# M5 straps over each register file join its M4 rails to the M6 mesh; a halo here would cut off the rails between macros
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeregfile_.*}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -pitch 2.16 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# Feed points: a 40 um array on the M7 straps of each rail, the two arrays 20 um apart;
# each point takes the nearest strap of its net within 20 um, and each array runs to 20 um past both core edges,
# so that both rails are fed beside the register files at the west and east ends
proc feed_points {net_name start_x start_y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
        lappend straps [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
  }
  set straps [lsort -real -unique $straps]
  set points {}
  for {set y [expr {[microns [$core yMin]] + $start_y}]} {$y < [microns [$core yMax]]} {set y [expr {$y + 40.0}]} {
    for {set x [expr {[microns [$core xMin]] + $start_x - 40.0 * floor(($start_x + 20.0) / 40.0)}]} {$x < [microns [$core xMax]] + 20.0} {set x [expr {$x + 40.0}]} {
      set nearest {}
      foreach strap_x $straps {
        if {$nearest eq "" || abs($strap_x - $x) < abs($nearest - $x)} {
          set nearest $strap_x
        }
      }
      if {$nearest ne "" && abs($nearest - $x) <= 20.0} {
        lappend points [list $nearest $y]
      }
    }
  }
  return $points
}

set core [[ord::get_db_block] getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set margin_x [expr {($core_width - 20.0 * floor($core_width / 20.0)) / 2}]
set margin_y [expr {($core_height - 40.0 * floor($core_height / 40.0)) / 2}]
set out [open $build_dir/power_sources.toml w]
foreach {net_name start_x} [list VDD $margin_x VSS [expr {$margin_x + 20.0}]] {
  set points [feed_points $net_name $start_x $margin_y]
  puts "pdn: [llength $points] feed points on $net_name"
  puts $out "sources.$net_name = \[[join [lmap point $points {format {["M7", %.3f, %.3f]} {*}$point}] {, }]\]"
}
close $out

save_stage 2_2_pdn
