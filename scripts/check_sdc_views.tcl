# Naiad-RX hand-off constraints with the timing models

set views_dir [file normalize $::env(NAIAD_VIEWS)]
set work_dir [file normalize $::env(NAIAD_CHECK_DIR)]
set project_dir [file dirname [file dirname [file normalize [info script]]]]
set model $::env(NAIAD_MODEL)
set name naiad_rx_$model
file mkdir $work_dir
log_begin $work_dir/$model.log
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "check-sdc-views: $::model: FAIL $message"
}

# Report text of a command, whose errors still stop the check
proc capture {args} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $args} result options]
  set text [sta::redirect_string_end]
  if {$status} {
    return -options $options $result
  }
  return $text
}

# Load the model inside a context of one instance, whose ports carry the block's port names
read_liberty $views_dir/$name.lib
set cell [get_lib_cells $name/naiad_rx]
set names {}
set declarations {}
set connections {}
foreach port [get_lib_pins -of_objects $cell] {
  if {[$port is_bus_bit] || [get_property $port direction] ni {input output}} {
    continue
  }
  set range {}
  if {[$port is_bus]} {
    regexp {(\[\d+:\d+\])$} [$port bus_name] -> range
  }
  lappend names [get_name $port]
  lappend declarations "  [get_property $port direction] $range [get_name $port];"
  lappend connections "    .[get_name $port]([get_name $port])"
}
set output [open $work_dir/$model.v w]
puts $output "module naiad_rx_context ([join $names {, }]);"
puts $output [join $declarations \n]
puts $output "  naiad_rx u_block (\n[join $connections ,\n]\n  );"
puts $output "endmodule"
close $output
read_verilog $work_dir/$model.v
link_design naiad_rx_context
puts "check-sdc-views: $model: [llength [get_ports *]] ports from $name.lib"

# Read the constraints as the top reads them, with the outputs loaded as the budgets assume
read_sdc $views_dir/$name.sdc
set_load 4 [all_outputs]
puts "check-sdc-views: $model: read $name.sdc, [llength [all_clocks]] clocks"

# Ports by the comment above their budget, ports whose hold the constraints waive, and ports that a path delay alone bounds
set groups {}
set hold_waived {}
set delay_bound {}
set label {}
set input [open $views_dir/$name.sdc]
foreach line [split [read $input] \n] {
  if {[string trim $line] eq {}} {
    set label {}
  } elseif {[string match {#*} $line] && $label eq {}} {
    set label [string trim [string range $line 1 end]]
  } elseif {[regexp {^set_(input|output)_delay .*\[get_ports (.*)\]$} $line -> direction patterns]} {
    foreach port [get_ports [lindex $patterns 0]] {
      dict set groups [get_full_name $port] $label
    }
  } elseif {[regexp {^set_false_path -hold -from \[get_ports (.*)\]$} $line -> patterns]} {
    foreach port [get_ports [lindex $patterns 0]] {
      dict set hold_waived [get_full_name $port] 1
    }
  } elseif {[regexp {^set_max_delay \S+ -from \[get_ports (.*)\]( -ignore_clock_latency)?$} $line -> patterns]} {
    foreach port [get_ports [lindex $patterns 0]] {
      dict set delay_bound [get_full_name $port] 1
    }
  }
}
close $input

# Inputs that the block never reads, as its sign-off configuration lists them
set unread {}
set input [open $project_dir/signoff/naiad_rx.toml]
foreach {-> names} [regexp -all -inline -line {^what\s*=\s*"unread_input"\s*\nnames\s*=\s*\[(.*)\]\s*$} [read $input]] {
  foreach {-> port_name} [regexp -all -inline {"([^"]+)"} $names] {
    dict set unread $port_name 1
  }
}
close $input

# Every port is a clock, held by case analysis, or timed for setup and for hold, unless the block never reads it
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] 1
  }
}
set with_arcs {}
foreach arc_set [$cell timing_arc_sets] {
  foreach end [list [$arc_set from] [$arc_set to]] {
    if {$end ne "NULL"} {
      dict set with_arcs [get_name $end] 1
    }
  }
}
set counts [dict create clock 0 constant 0 timed 0 unread 0]
set worst {}
foreach port [get_ports *] {
  set port_name [get_full_name $port]
  if {[dict exists $clock_ports $port_name]} {
    dict incr counts clock
    continue
  }
  if {[regexp {case=[01]} [capture report_constant $port]]} {
    dict incr counts constant
    continue
  }
  if {![dict exists $with_arcs $port_name]} {
    if {[dict exists $unread $port_name]} {
      dict incr counts unread
    } else {
      fail "$port_name has no arc in the model, and the block reads it"
    }
    continue
  }
  set endpoint [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set group [expr {[dict exists $groups $port_name] ? [dict get $groups $port_name] : $port_name}]
  set timed 1
  foreach {delay check} {max setup min hold} {
    if {$check eq "hold" && [dict exists $hold_waived $port_name]} {
      continue
    }
    set ends [find_timing_paths $endpoint $port -path_delay $delay -group_path_count 1]
    if {![llength $ends]} {
      fail "$port_name has no timed $check path"
      set timed 0
      continue
    }
    set slack [get_property [lindex $ends 0] slack]
    if {![dict exists $worst $group $check] || $slack < [lindex [dict get $worst $group $check] 0]} {
      dict set worst $group $check [list $slack $port_name]
    }
  }
  if {$timed} {
    dict incr counts timed
  }
}
puts "check-sdc-views: $model: [dict get $counts timed] ports timed, [dict get $counts clock] clocks,\
  [dict get $counts constant] held by case analysis, [dict get $counts unread] never read"
if {[dict size $delay_bound]} {
  puts "check-sdc-views: $model: bounded by set_max_delay alone, with no budget: [join [dict keys $delay_bound] {, }]"
}

# Budgets and models together leave no negative slack, since the models carry no margin
dict for {group checks} $worst {
  set line {}
  foreach check {setup hold} {
    if {![dict exists $checks $check]} {
      lappend line [format "%s waived" $check]
      continue
    }
    lassign [dict get $checks $check] slack port_name
    lappend line [format "%s %.1f ps at %s" $check $slack $port_name]
    if {$slack < 0} {
      fail [format "%s slack %.1f ps at %s" $check $slack $port_name]
    }
  }
  puts "check-sdc-views: $model: $group: [join $line {, }]"
}

# No endpoint unconstrained, no clock missing, no loop; the ports that a path delay alone bounds have no input
# delay, and their pins on the block show as unconstrained endpoints
set section {}
foreach line [split [capture check_setup -verbose] \n] {
  set line [string trim $line]
  if {$line eq {}} {
    continue
  }
  if {[regexp {^Warning: There (is|are) \d+ (.*)\.$} $line -> verb section]} {
    continue
  }
  switch -glob -- $section {
    {input port* missing set_input_delay} { set bound [dict exists $delay_bound $line] }
    {unconstrained endpoint*} { set bound [expr {[regexp {^u_block/(.*)$} $line -> pin] && [dict exists $delay_bound $pin]}] }
    default { set bound 0 }
  }
  if {!$bound} {
    fail "check_setup: $section: $line"
  }
}
log_end

# Fail on every warning of the session: none is expected, so a new one needs a fix or a written reason here
set input [open $work_dir/$model.log]
set warnings 0
foreach line [split [read $input] \n] {
  if {[regexp {^Warning} $line]} {
    incr warnings
    fail "warning: $line"
  }
}
close $input
puts "check-sdc-views: $model: $warnings warnings"
puts "check-sdc-views: $model: [expr {[llength $failures] ? "FAIL, [llength $failures] faults" : "PASS"}]"
