# Naiad-RX layout views

source [file join [file dirname [info script]] lib.tcl]
read_libraries
read_db $build_dir/6_final.odb
set views_dir $build_dir/views
file mkdir $views_dir
set block [ord::get_db_block]
set generated_by "generated-by: flow/views.tcl (make views)"

# Leave fill, taps and end caps out of the timing netlist; the netlist for the top's LVS keeps them and the supplies
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}} {
      lappend physical_only [$master getName]
    }
  }
}
set physical_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $physical_only} {
    incr physical_count
  }
}
write_verilog -remove_cells $physical_only $views_dir/naiad_rx.v
write_verilog -include_pwr_gnd $views_dir/naiad_rx_lvs.v
puts "views: naiad_rx.v without $physical_count physical-only cells, naiad_rx_lvs.v with them"

# Extract the routed wires with the platform's rules, which serve every corner
extract_wires $views_dir/naiad_rx.spef
puts "views: naiad_rx.spef"

# Block every layer that the block uses over the whole die, around the pins
write_abstract_lef -bloat_occupied_layers $views_dir/naiad_rx.lef
puts "views: naiad_rx.lef"

# Pin order of the routed block
write_pin_order $views_dir/naiad_rx.pin_order.tmp
set input [open $views_dir/naiad_rx.pin_order.tmp]
set text [read $input]
close $input
set output [open $views_dir/naiad_rx.pin_order w]
puts -nonewline $output "# $generated_by\n$text"
close $output
file delete $views_dir/naiad_rx.pin_order.tmp
puts "views: naiad_rx.pin_order"

# Feed points as the power grid stage chose them, each checked to lie on an M7 strap of its rail
set input [open $build_dir/power_sources.toml]
set rows {}
while {[gets $input line] >= 0} {
  if {![regexp {^sources\.(\S+)\s*=\s*\[(.*)\]\s*$} $line -> net_name points]} {
    continue
  }
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach {-> layer x y} [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $points] {
    set on_strap 0
    foreach strap $straps {
      lassign $strap x_min y_min x_max y_max
      if {$layer eq "M7" && [dbu $x] >= $x_min && [dbu $x] <= $x_max && [dbu $y] >= $y_min && [dbu $y] <= $y_max} {
        set on_strap 1
        break
      }
    }
    if {!$on_strap} {
      error "views: feed point $net_name $layer $x $y lies on no M7 strap of $net_name"
    }
    lappend rows [format "%s %s %.3f %.3f" $net_name $layer $x $y]
  }
}
close $input
if {![llength $rows]} {
  error "views: no feed point in $build_dir/power_sources.toml"
}
set output [open $views_dir/naiad_rx_feed_points.txt w]
puts $output "# $generated_by"
puts $output "# rail layer x_um y_um; each point lies on an M7 strap of its rail, from the die's lower-left corner"
puts $output [join $rows \n]
close $output
puts "views: naiad_rx_feed_points.txt with [llength $rows] points"
