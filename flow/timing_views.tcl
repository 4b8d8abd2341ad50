# Naiad-RX timing views

source [file join [file dirname [info script]] lib.tcl]
source $flow_dir/top_sdc.tcl

# One mode and one corner a session, so that a model holds only its own corner's delays
set mode $::env(NAIAD_MODE)
set corner $::env(NAIAD_CORNER)
set name naiad_rx_${mode}_$corner
set views_dir $build_dir/views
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
read_db $build_dir/6_final.odb

# Time on the wires of the hand-off SPEF
read_spef $views_dir/naiad_rx.spef

# Take only the clocks and case analysis of the mode's constraints, on the built trees: budgets, margins,
# derates and board drivers are the top's, and a driver on the clock port would count into every arc
set source_file [expr {$mode eq "func" ? [file join {*}[lrange [file split $func_sdc] end-1 end]] : "constraints/$mode.sdc"}]
set constraints [record_constraints $project_dir/$source_file]
foreach record [dict get $constraints records] {
  if {[dict get $record command] in {create_clock set_case_analysis}} {
    eval [dict get $record text]
  }
}
set_propagated_clock [all_clocks]

write_timing_model -library_name $name -cell_name naiad_rx $views_dir/$name.lib
puts "views: $name.lib"

# Constraints for the top, with the latency at the port registers of this corner
set latencies [port_register_latencies $constraints]
set title [dict get {func "functional mode" shift "scan shift mode"} $mode]
write_top_sdc $constraints $latencies "Naiad-RX $title at $corner, for the modem top" $source_file $views_dir/$name.sdc
puts "views: $name.sdc"

# Correct the model tables whose worst block path crosses from one output of a cell to another.
# write_timing_model never follows such an arc (CON to SN of a full adder), so it keeps the next path there instead.
# Each such table is timed again on the block at its own grid points, and the .lib is rewritten only when one is
# found. The paths are looked for at zero transition and load, as the session stands after the model is written

# Arcs between two outputs of one cell on a path
proc output_arcs {path} {
  set arcs {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {$previous ne "" && ![get_property $previous is_port] && ![get_property $pin is_port]
        && [get_property $previous direction] eq "output"
        && [get_full_name [get_property $previous instance]] eq [get_full_name [get_property $pin instance]]} {
      lappend arcs "[get_full_name [get_property $pin instance]] [get_property [get_property $previous liberty_port] name]\
        to [get_property [get_property $pin liberty_port] name]"
    }
    set previous $pin
  }
  return $arcs
}

# Worst path of a port and its figure, as the liberty-view-check takes them
proc port_figure {kind port edge period} {
  set direction [expr {$kind in {setup hold} ? "from" : "to"}]
  set delay [expr {$kind in {setup clock_to_output_max} ? "max" : "min"}]
  set path [find_timing_paths -${edge}_$direction $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {$path eq ""} {
    return {}
  }
  set slack [get_property $path slack]
  switch $kind {
    setup - clock_to_output_max {set figure [expr {$period - $slack}]}
    hold {set figure [expr {-$slack}]}
    clock_to_output_min {set figure $slack}
  }
  return [list $figure $path]
}

# Read the templates and the lines of every table
set input [open $views_dir/$name.lib]
set lines [split [read $input] "\n"]
close $input
set templates [dict create]
set tables [dict create]
set template ""
for {set number 0} {$number < [llength $lines]} {incr number} {
  set line [lindex $lines $number]
  if {[regexp {^\s*lu_table_template\((\w+)\)} $line -> template]} {
    continue
  }
  if {$template ne ""} {
    if {[regexp {^\s*(variable_\d) : (\w+);} $line -> axis variable]} {
      dict set templates $template $axis $variable
    } elseif {[regexp {^\s*(index_\d)\("([^"]*)"\);} $line -> axis values]} {
      dict set templates $template $axis [split $values ,]
    } elseif {[regexp {^\s*\}} $line]} {
      set template ""
    }
    continue
  }
  switch -regexp -matchvar match -- $line {
    {^\s*pin\("([^"]+)"\)} {
      set pin [lindex $match 1]
    }
    {^\s*timing\(\)} {
      set related ""
      set type ""
      set early 0
    }
    {^\s*related_pin : "([^"]+)";} {
      set related [lindex $match 1]
    }
    {^\s*timing_type : (\w+);} {
      set type [lindex $match 1]
    }
    {^\s*sdf_cond :} {
      set early 1
    }
    {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\((\w+)\)} {
      set last [expr {$number + 1}]
      while {![string match {*);} [lindex $lines $last]]} {
        incr last
      }
      dict lappend tables [list $pin $related $type $early [lindex $match 1]] [list [lindex $match 2] [expr {$number + 1}] $last]
    }
  }
}

# Time every port against each clock alone, as the liberty-view-check does
set clocks [all_clocks]
if {[llength $clocks] > 1} {
  set_clock_groups -asynchronous {*}[concat {*}[lmap clock $clocks {list -group $clock}]]
}
set data_inputs [all_inputs -no_clocks]
set table_kinds {setup {setup_rising 0} hold {hold_rising 0} clock_to_output_max {rising_edge 0} clock_to_output_min {rising_edge 1}}
set replacements [dict create]
foreach clock $clocks {
  set period [get_property $clock period]
  set clock_port [lindex [get_property $clock sources] 0]
  set clock_name [get_full_name $clock_port]
  foreach side {input output} {
    if {$side eq "input"} {
      set_input_delay 0 -clock $clock $data_inputs
      set ports $data_inputs
      set kinds {setup hold}
    } else {
      set_output_delay 0 -clock $clock [all_outputs]
      set ports [all_outputs]
      set kinds {clock_to_output_max clock_to_output_min}
    }
    foreach port $ports {
      set port_name [get_full_name $port]
      foreach edge {rise fall} {
        foreach kind $kinds {
          set worst [port_figure $kind $port $edge $period]
          if {$worst eq ""} {
            continue
          }
          set arcs [output_arcs [lindex $worst 1]]
          if {![llength $arcs]} {
            continue
          }

          # Find the model's table of this port, kind and edge
          lassign [dict get $table_kinds $kind] type early
          set table [expr {$side eq "input" ? "${edge}_constraint" : "cell_$edge"}]
          set key [list $port_name $clock_name $type $early $table]
          if {![dict exists $tables $key] || [llength [dict get $tables $key]] != 1} {
            error "views: $port_name $kind $edge crosses [join $arcs {, }], but $name.lib has no single $table of $type from $clock_name"
          }
          lassign [lindex [dict get $tables $key] 0] table_template first last
          set axes [dict get $templates $table_template]
          set old [lmap row [regexp -all -inline {"[^"]*"} [join [lrange $lines $first $last]]] {split [string trim $row {"}] ,}]
          if {[llength $old] != [llength [dict get $axes index_1]] || [llength [lindex $old 0]] != [llength [dict get $axes index_2]]} {
            error "views: $port_name $table of $type from $clock_name does not match $table_template"
          }

          # Time the block at each grid point, with the transitions and load of that point
          set new {}
          set largest 0.0
          set largest_at ""
          foreach row_value [dict get $axes index_1] old_row $old {
            set new_row {}
            foreach column_value [dict get $axes index_2] old_value $old_row {
              foreach axis {variable_1 variable_2} value [list $row_value $column_value] {
                switch [dict get $axes $axis] {
                  related_pin_transition - input_net_transition {set_input_transition $value $clock_port}
                  constrained_pin_transition {set_input_transition $value $port}
                  total_output_net_capacitance {set_load $value $port}
                  default {error "views: $table_template has a variable [dict get $axes $axis] that this step does not set"}
                }
              }
              set figure [lindex [port_figure $kind $port $edge $period] 0]
              if {$figure eq ""} {
                error "views: $port_name $kind $edge has no path at $row_value and $column_value"
              }
              lappend new_row $figure
              if {abs($figure - $old_value) > abs($largest)} {
                set largest [expr {$figure - $old_value}]
                set largest_at [format "%s %s ps, %s %s %s, from %s to %.2f ps" [dict get $axes variable_1] $row_value \
                  [dict get $axes variable_2] $column_value [expr {$side eq "input" ? "ps" : "fF"}] $old_value $figure]
              }
            }
            lappend new $new_row
          }
          set_input_transition 0 $clock_port
          if {$side eq "input"} {
            set_input_transition 0 $port
          } else {
            set_load 0 $port
          }

          # Write the figures as the model writer does, to two decimals
          set rows [lmap row $new {string cat {"} [join [lmap value $row {regsub {\.?0+$} [format %.2f $value] ""}] ,] {"}}]
          dict set replacements $first [list $last [split " values([join $rows ",\\\n "]);" "\n"]]
          puts [format "views: corrected %s %s %s from %s, largest change %+.2f ps (%s), worst path through %s" \
            $port_name $kind $edge $clock_name $largest $largest_at [join $arcs ", "]]
        }
      }
    }
    if {$side eq "input"} {
      unset_input_delay -clock $clock $data_inputs
    } else {
      unset_output_delay -clock $clock [all_outputs]
    }
  }
}

# Rewrite the .lib with the corrected tables
puts "views: corrected [dict size $replacements] tables of $name.lib for paths between outputs of a cell"
if {[dict size $replacements]} {
  set output [open $views_dir/$name.lib w]
  for {set number 0} {$number < [llength $lines]} {incr number} {
    if {[dict exists $replacements $number]} {
      lassign [dict get $replacements $number] last text
      puts $output [join $text "\n"]
      set number $last
    } elseif {$number < [llength $lines] - 1} {
      puts $output [lindex $lines $number]
    } else {
      puts -nonewline $output [lindex $lines $number]
    }
  }
  close $output
}
