# Port timing of the routed block or of its Liberty model

# Both sides run the same measurement below, so the conditions cannot drift apart
set side $::env(VIEW_CHECK_SIDE)
set slew $::env(VIEW_CHECK_SLEW)
set load $::env(VIEW_CHECK_LOAD)
set out_file $::env(VIEW_CHECK_OUT)
set mode_sdc $::env(VIEW_CHECK_MODE_SDC)
set started [clock milliseconds]

proc progress {text} {
  puts "liberty-view-check: $::side: $text"
  flush stdout
}

# Read the block at the model's corner, with the libraries that the model was written from
if {$side eq "block"} {
  source [file join [file dirname [file dirname [file normalize [info script]]]] flow lib.tcl]
  set corner $::env(VIEW_CHECK_CORNER)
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
  read_db $::env(VIEW_CHECK_DATABASE)
  progress "read $::env(VIEW_CHECK_DATABASE) with the $corner libraries"
} else {
  read_liberty $::env(VIEW_CHECK_MODEL)
  read_verilog $::env(VIEW_CHECK_WRAPPER)
  link_design naiad_rx_model_wrapper
  progress "read $::env(VIEW_CHECK_MODEL) in a one-instance wrapper"
}

# Take the mode's clocks and case analysis, and nothing else of its constraints
set case_ports [dict create]
set sdc [open $mode_sdc]
foreach line [split [read $sdc] "\n"] {
  if {![regexp {^\s*(create_clock|set_case_analysis)\s} $line]} {
    continue
  }
  eval $line
  progress "$line"
  if {[regexp {^\s*set_case_analysis\s+(\S+)\s+(.+)$} $line -> value objects]} {
    foreach port [subst $objects] {
      dict set case_ports [get_full_name $port] $value
    }
  }
}
close $sdc
set clocks [all_clocks]
if {[llength $clocks] == 0} {
  error "no clock in $mode_sdc"
}
set_propagated_clock $clocks

# Time each clock alone: paths between the clocks are the modem top's business
set groups {}
foreach clock $clocks {
  lappend groups -group $clock
}
if {[llength $clocks] > 1} {
  set_clock_groups -asynchronous {*}$groups
}

# Wires of the routed block: the views' SPEF, or an extraction as the flow makes it.
# An extraction reaches the timer only through a SPEF, so it is written and read back
if {$side eq "block"} {
  if {$::env(VIEW_CHECK_SPEF) ne ""} {
    read_spef $::env(VIEW_CHECK_SPEF)
    progress "parasitics from $::env(VIEW_CHECK_SPEF)"
  } else {
    set spef [file join [file dirname $out_file] block.spef]
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    file delete $spef
    progress "parasitics extracted with $platform_dir/rcx_patterns.rules"
  }
}

# Fixed conditions at the ports
set_input_transition $slew [all_inputs]
set_load $load [all_outputs]
progress "input transition $slew, output load $load"

set out [open $out_file w]
set clock_ports {}
foreach clock $clocks {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_names {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  lappend port_names $name
  puts $out "port\t$name\t[expr {$name in $clock_ports ? "clock" : "input"}]"
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  lappend port_names $name
  puts $out "port\t$name\toutput"
}

# Keep the worst figure of each port, clock, kind and edge: the largest, or for early outputs the smallest
set figures [dict create]
proc keep {key value endpoint} {
  set sign [expr {[lindex $key 2] eq "clock_to_output_min" ? -1 : 1}]
  if {![dict exists $::figures $key] || $sign * $value > $sign * [lindex [dict get $::figures $key] 0]} {
    dict set ::figures $key [list $value $endpoint]
  }
}

# Launch every input at the clock edge and every output against it, one clock at a time.
# With a delay of 0 at the port, a setup constraint is the period less the slack, a hold constraint
# the negative hold slack, and a clock-to-output time the arrival at the port
set data_inputs [all_inputs -no_clocks]
set timed [dict create]
foreach clock $clocks {
  set clock_name [get_full_name $clock]
  set period [get_property $clock period]
  set_input_delay 0 -clock $clock $data_inputs
  set_output_delay 0 -clock $clock [all_outputs]
  foreach port $data_inputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach {delay kind} {max setup min hold} {
        foreach end [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
          set slack [get_property $end slack]
          set endpoint [get_full_name [get_property $end endpoint]]
          set figure [expr {$kind eq "setup" ? $period - $slack : -$slack}]
          set through [expr {$endpoint in $port_names ? "combinational_" : ""}]
          keep [list $name $clock_name $through$kind $edge] $figure $endpoint
          dict set timed $name 1
        }
      }
    }
  }
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach {delay kind} {max clock_to_output_max min clock_to_output_min} {
        foreach end [find_timing_paths -${edge}_to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
          set slack [get_property $end slack]
          set startpoint [get_full_name [get_property $end startpoint]]
          if {$startpoint in $port_names} {
            continue
          }
          keep [list $name $clock_name $kind $edge] [expr {$delay eq "max" ? $period - $slack : $slack}] $startpoint
          dict set timed $name 1
        }
      }
    }
  }
  progress "clock $clock_name timed"
}
dict for {key entry} $figures {
  lassign $key name clock_name kind edge
  lassign $entry value endpoint
  puts $out [format "figure\t%s\t%s\t%s\t%s\t%.3f\t%s" $name $clock_name $kind $edge $value $endpoint]
}

# Say why a port has no figure
foreach name $port_names {
  if {[dict exists $timed $name]} {
    continue
  }
  if {$name in $clock_ports} {
    set reason "is a clock"
  } elseif {[dict exists $case_ports $name]} {
    set reason "is held at [dict get $case_ports $name] by case analysis"
  } elseif {[llength [get_pins -quiet -of_objects [get_nets -quiet $name]]] == 0} {
    set reason "drives no cell"
  } else {
    set reason "has no timed path"
  }
  puts $out "untimed\t$name\t$reason"
}
puts $out "done"
close $out
progress "[dict size $figures] figures in [expr {([clock milliseconds] - $started) / 1000}] s"
