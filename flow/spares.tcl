# Naiad-RX spare cells

set ::clock_tree_built 1
source [file join [file dirname [info script]] lib.tcl]
load_stage 4_1_cts
set block [ord::get_db_block]
set core [$block getCoreArea]

# Each group holds the gates that a metal-only fix most often needs, and one scan flop
set group_cells {
  inv0 INVx2_ASAP7_75t_R
  inv1 INVx2_ASAP7_75t_R
  nand NAND2x1_ASAP7_75t_R
  nor NOR2x1_ASAP7_75t_R
  ao AO21x1_ASAP7_75t_R
  buf BUFx2_ASAP7_75t_R
  flop SDFHx1_ASAP7_75t_R
}
set tie_master TIELOx1_ASAP7_75t_R

# Spread the groups over the rows below the macro row, 12 columns by 5 rows, one group in the middle of each cell of the grid
set columns 12
set rows 5
set halo 2.0
set area_lx [microns [$core xMin]]
set area_ly [microns [$core yMin]]
set area_width [expr {[microns [$core xMax]] - $area_lx}]
set area_height [expr {[macro_row_bottom] - $halo - $area_ly}]
set pitch_x [expr {$area_width / $columns}]
set pitch_y [expr {$area_height / $rows}]
puts [format "spares: %d groups on a %.2f x %.2f um grid over %.2f x %.2f um of rows" \
  [expr {$columns * $rows}] $pitch_x $pitch_y $area_width $area_height]

# Tie every input of a group to its own tie cell and leave the outputs open; the flop's clock is tied too
set spares {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set group [format "%sr%dc%02d" $spare_prefix $row $column]
    set x [expr {$area_lx + ($column + 0.5) * $pitch_x}]
    set y [expr {$area_ly + ($row + 0.5) * $pitch_y}]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_master] ${group}_tie]
    set tie_net [odb::dbNet_create $block ${group}_low]
    [$tie findITerm L] connect $tie_net
    set members [list $tie]
    foreach {kind master_name} $group_cells {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${group}_$kind]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      lappend members $inst
    }

    # Line the group up in one row at its grid point, for the legalizer to settle
    set place_x [expr {$x - 2.0}]
    foreach inst $members {
      $inst setLocation [dbu $place_x] [dbu $y]
      $inst setPlacementStatus PLACED
      set place_x [expr {$place_x + [microns [[$inst getMaster] getWidth]]}]
    }
    lappend spares {*}$members
  }
}
global_connect

# Legalize, then hold the spares in place and keep repair off them
detailed_placement
check_placement -verbose
foreach inst $spares {
  $inst setPlacementStatus FIRM
  set_dont_touch [get_cells [$inst getName]]
}
foreach net [$block getNets] {
  if {[string match ${spare_prefix}* [$net getName]]} {
    set_dont_touch [get_nets [$net getName]]
  }
}
puts "spares: [llength $spares] cells in [expr {$columns * $rows}] groups, named ${spare_prefix}*"
report_vt_mix spares

save_stage 4_2_spares
