# Naiad-RX constraints for the modem top

# Commands that the SDC in the top's hands leaves out: margins, derates and board drivers and loads are the top's own.
# Each reason is logged with the commands that it drops
set top_sdc_dropped {
  set_clock_uncertainty {margin, which the top sets for its own tree}
  set_timing_derate {derate, which the top sets for its own variation}
  set_driving_cell {the block's board driver, which the top replaces by its own cells}
  set_load {the block's board load, which the top replaces by its own wires}
}

# Recorders that stand in for the SDC commands, in an interpreter of their own
set top_sdc_recorders {
  set records {}
  set comments {}
  set group 0
  set periods {}
  set clock_options {}
  set port_queries {}
  set balanced {}

  # A word as plain SDC writes it: object queries as they are, whole numbers without a point
  proc sdc_word {word} {
    if {[regexp {^\[.*\]$} $word]} {
      return $word
    }
    if {[string is double -strict $word]} {
      if {$word == round($word)} {
        return [expr {round($word)}]
      }
      return [format %.6g $word]
    }
    if {$word eq "" || [regexp {[][\s${}\\;"]} $word]} {
      return "{$word}"
    }
    return $word
  }

  proc record {command keep arguments {clock {}} {ports {}}} {
    global records comments group
    set comment {}
    if {$keep} {
      set comment $comments
      set comments {}
    }
    set text [join [concat $command [lmap word $arguments {sdc_word $word}]]]
    lappend records [dict create command $command keep $keep text $text clock $clock ports $ports comment $comment group $group]
  }

  proc query {command arguments} {
    return "\[[join [concat $command [lmap word $arguments {sdc_word $word}]]]\]"
  }

  proc get_ports {args} {
    if {[llength $args] != 1 || [string match -* [lindex $args 0]]} {
      error "get_ports with options: $args"
    }
    set text [query get_ports $args]
    dict set ::port_queries $text [lindex $args 0]
    return $text
  }

  proc all_inputs {} {
    dict set ::port_queries {[all_inputs]} {*}
    return {[all_inputs]}
  }

  proc all_outputs {} {
    dict set ::port_queries {[all_outputs]} {*}
    return {[all_outputs]}
  }

  proc get_clocks {args} {
    return [query get_clocks $args]
  }

  proc all_clocks {} {
    return {[all_clocks]}
  }

  proc get_lib_cells {args} {
    return [query get_lib_cells $args]
  }

  proc get_property {object property} {
    if {$property eq "period" && [regexp {^\[get_clocks (\S+)\]$} $object -> name] && [dict exists $::periods $name]} {
      return [dict get $::periods $name]
    }
    error "get_property $object $property"
  }

  # Ports that a command names
  proc named_ports {arguments} {
    set ports {}
    foreach word $arguments {
      if {[dict exists $::port_queries $word]} {
        lappend ports $word
      }
    }
    return $ports
  }

  proc create_clock {args} {
    set options [lrange $args 0 end-1]
    set name [dict get $options -name]
    dict set ::periods $name [dict get $options -period]
    dict set ::clock_options $name $options
    record create_clock 1 $args $name [named_ports $args]
  }

  proc set_case_analysis {args} {
    record set_case_analysis 1 $args {} [named_ports $args]
  }

  # Budgets count from the mean clock arrival at the port registers: a virtual clock whose latency is that arrival
  proc at_mean_arrival {clock} {
    set virtual ${clock}_port_registers
    set options [dict get $::clock_options $clock]
    dict set options -name $virtual
    dict set ::balanced $virtual [dict create clock $clock text [join [concat create_clock [lmap word $options {sdc_word $word}]]]]
    return [list -clock $virtual]
  }

  proc mean_clock_arrival {args} {
    error "mean_clock_arrival gives a number of this layout, which plain SDC cannot carry"
  }

  foreach command {set_input_delay set_output_delay} {
    proc $command {args} "
      set clock \[lindex \$args \[lsearch -exact \$args -clock\]+1\]
      if {\[dict exists \$::balanced \$clock\]} {
        set clock \[dict get \$::balanced \$clock clock\]
      } else {
        set clock {}
      }
      record $command 1 \$args \$clock \[named_ports \$args\]
    "
  }

  # Exceptions from or to ports stay; those between clocks act inside the block, which the model holds
  foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path} {
    proc $command {args} "
      set ports \[named_ports \$args\]
      record $command \[llength \$ports\] \$args {} \$ports
    "
  }

  foreach command {set_clock_uncertainty set_timing_derate set_driving_cell set_load} {
    proc $command {args} "record $command 0 \$args"
  }

  # Source the project's files command by command, keeping the comment above each group. The one file outside the
  # project that may be sourced is sign-off's helper, whose at_mean_arrival the recorders replace
  proc source {file_name} {
    global comments group
    if {![string match $::project_dir/* [file normalize $file_name]]} {
      set input [open $file_name]
      set text [read $input]
      close $input
      if {![regexp {proc\s+at_mean_arrival\M} $text]} {
        error "$file_name lies outside the project and is no port budget helper"
      }
      lappend ::outside [file normalize $file_name]
      return
    }
    set outer_script [info script]
    set outer_comments $comments
    set comments {}
    info script $file_name
    set input [open $file_name]
    set chunk {}
    foreach line [split [read $input] \n] {
      if {$chunk eq {}} {
        if {[string trim $line] eq {}} {
          set comments {}
          incr group
          continue
        }
        if {[string match {#*} [string trim $line]]} {
          lappend comments [string trim $line]
          continue
        }
      }
      append chunk $line \n
      if {[info complete $chunk]} {
        uplevel #0 $chunk
        set chunk {}
      }
    }
    close $input
    info script $outer_script
    set comments $outer_comments
  }
}

# Records of a mode's SDC: each command with its plain text, whether the top keeps it, its clock, the port queries
# that it names, the comment above it and its group
proc record_constraints {sdc_file} {
  set recorder [interp create]
  $recorder eval [list set project_dir $::project_dir]
  $recorder eval [list set outside {}]
  $recorder eval $::top_sdc_recorders
  $recorder eval [list source $sdc_file]
  set records [$recorder eval {set records}]
  set port_queries [$recorder eval {set port_queries}]
  set balanced [$recorder eval {set balanced}]
  set outside [$recorder eval {set outside}]
  interp delete $recorder
  foreach file_name [lsort -unique $outside] {
    puts "views: left out source of $file_name, outside the project"
  }
  foreach {command reason} $::top_sdc_dropped {
    set count [llength [lsearch -all -exact [lmap record $records {expr {[dict get $record keep] ? {} : [dict get $record command]}}] $command]]
    if {$count} {
      puts "views: left out $count $command, $reason"
    }
  }
  foreach record $records {
    if {![dict get $record keep] && [dict get $record command] ni [dict keys $::top_sdc_dropped]} {
      puts "views: left out [dict get $record text], which acts between clocks inside the block"
    }
  }
  return [dict create records $records port_queries $port_queries balanced $balanced]
}

# Ports of the records' queries, resolved in the loaded design
proc record_ports {constraints record} {
  set ports {}
  foreach text [dict get $record ports] {
    switch -- $text {
      {[all_inputs]} { lappend ports {*}[all_inputs] }
      {[all_outputs]} { lappend ports {*}[all_outputs] }
      default { lappend ports {*}[get_ports [dict get $constraints port_queries $text]] }
    }
  }
  return $ports
}

# Mean clock arrival, early and late alike, at the registers behind the budgeted ports of each balanced clock.
# A walk from a port also ends at gates that case analysis blocks, and at tie cells: those are no registers
proc port_register_latencies {constraints} {
  set checked_pins {}
  foreach pin [concat [all_registers -data_pins] [all_registers -async_pins]] {
    dict set checked_pins [get_full_name $pin] 1
  }
  set register_clock_pins {}
  foreach pin [all_registers -clock_pins] {
    dict set register_clock_pins [get_full_name $pin] 1
  }
  set latencies {}
  dict for {virtual balanced} [dict get $constraints balanced] {
    set clock [dict get $balanced clock]
    set clock_pins {}
    foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
      dict set clock_pins [get_full_name [$pin instance]] $pin
    }
    set registers {}
    set gates {}
    foreach record [dict get $constraints records] {
      if {[dict get $record clock] ne $clock || [dict get $record command] ni {set_input_delay set_output_delay}} {
        continue
      }
      foreach port [record_ports $constraints $record] {
        if {[get_property $port direction] eq "input"} {
          set ends [get_fanout -from $port -endpoints_only]
          set register_pins $checked_pins
        } else {
          set ends [get_fanin -to $port -startpoints_only]
          set register_pins $register_clock_pins
        }
        foreach end $ends {
          if {![dict exists $register_pins [get_full_name $end]]} {
            continue
          }
          set instance [get_full_name [$end instance]]
          if {[get_property [$end instance] is_macro]
              || 1 in [lmap pin [get_pins -of_objects [$end instance] -filter "direction == output"] {get_property $pin is_clock}]} {
            dict set gates $instance 1
            continue
          }
          if {![dict exists $clock_pins $instance]} {
            error "views: [get_full_name $port] on $clock reaches [get_full_name $end], which is no register of $clock"
          }
          dict set registers $instance [dict get $clock_pins $instance]
        }
      }
    }
    if {[dict size $gates]} {
      puts "views: $clock ports reach [dict size $gates] clock gates or macros, which the latency leaves out"
    }
    if {![dict size $registers]} {
      error "views: no port register on $clock"
    }
    set arrivals [lmap pin [dict values $registers] {
      expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}
    }]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict set latencies $virtual [dict create clock $clock text [dict get $balanced text] mean $mean count [llength $arrivals] \
      least [tcl::mathfunc::min {*}$arrivals] most [tcl::mathfunc::max {*}$arrivals]]
    puts [format "views: %s at %d port registers, mean %.1f ps, %.1f to %.1f" $clock [llength $arrivals] $mean \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
  return $latencies
}

# Plain SDC for the top: the kept commands in their groups, each balanced clock followed by its virtual clock
proc write_top_sdc {constraints latencies title source_file file_name} {
  set output [open $file_name w]
  puts $output "# $title"
  puts $output "# generated-by: flow/timing_views.tcl (make views) from $source_file"
  puts $output "set_units -time ps"
  set group {}
  foreach record [dict get $constraints records] {
    if {![dict get $record keep]} {
      continue
    }
    if {[dict get $record group] ne $group || [llength [dict get $record comment]]} {
      puts $output {}
      set group [dict get $record group]
    }
    foreach line [dict get $record comment] {
      puts $output $line
    }
    puts $output [dict get $record text]
    if {[dict get $record command] ne "create_clock"} {
      continue
    }
    dict for {virtual latency} $latencies {
      if {[dict get $latency clock] ne [dict get $record clock]} {
        continue
      }
      puts $output [format "set_propagated_clock \[get_clocks %s\]" [dict get $latency clock]]
      puts $output {}
      puts $output [format "# Budgets count from %s at its %d port registers, %.1f to %.1f ps behind the pin, which the top balances to." \
        [dict get $latency clock] [dict get $latency count] [dict get $latency least] [dict get $latency most]]
      puts $output [format "# The latency holds with %s propagated, so that the model's arcs carry the block's own tree." [dict get $latency clock]]
      puts $output [dict get $latency text]
      puts $output [format "set_clock_latency -source %.1f \[get_clocks %s\]" [dict get $latency mean] $virtual]
      set group {}
    }
  }
  close $output
}
