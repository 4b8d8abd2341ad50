# Naiad-RX path report

source [file join [file dirname [info script]] lib.tcl]

# One stage, timed at the slow corner against its tree
set stage [expr {[info exists ::env(NAIAD_STAGE)] ? $::env(NAIAD_STAGE) : "4_1_cts"}]
load_stage $stage
set ::clock_tree_built 1
read_sdc $func_sdc
free_scan_enable
if {[string match 5_* $stage] || [string match 6_* $stage]} {
  extract_wires $build_dir/path_report.spef
} else {
  estimate_parasitics -placement
}
puts [format "path-report: %s, clk period %.0f ps, %s" $stage [get_property [get_clocks clk] period] [file tail $func_sdc]]

# Worst slacks of the stage
foreach {check label} {max setup min hold} {
  puts [format "path-report: %s worst %.1f ps, TNS %.1f ps" $label [expr {1e12 * [sta::worst_slack_cmd $check]}] \
    [expr {1e12 * [sta::total_negative_slack_cmd $check]}]]
}

# Unit of an endpoint or startpoint pin; ports have none
proc pin_unit {pin_name} {
  if {[string first / $pin_name] < 0} {
    return ports
  }
  return [unit_of [string range $pin_name 0 [string last / $pin_name]-1]]
}

# Worst path and failing endpoints by unit of the endpoint
foreach {check label} {max setup min hold} {
  set ends [find_timing_paths -path_delay $check -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  set worst [dict create]
  set failing [dict create]
  foreach path_end $ends {
    set end_pin [get_full_name [get_property $path_end endpoint]]
    set unit [pin_unit $end_pin]
    set slack [get_property $path_end slack]
    if {$slack < 0} {
      dict incr failing $unit
    }
    if {![dict exists $worst $unit]} {
      dict set worst $unit [list $slack [get_full_name [get_property $path_end startpoint]] $end_pin]
    }
  }
  foreach unit [lsort [dict keys $worst]] {
    lassign [dict get $worst $unit] slack from to
    set count [expr {[dict exists $failing $unit] ? [dict get $failing $unit] : 0}]
    puts [format "path-report: %s %-16s worst %7.1f ps, %5d failing, from %s to %s" $label $unit $slack $count $from $to]
  }
}

# Worst setup path from each ready input, whose fan-out reaches wide enables
foreach port {snr_ready soft_ready sample_valid} {
  set path_end [lindex [find_timing_paths -path_delay max -from [get_ports $port] -group_path_count 1] 0]
  if {$path_end eq ""} {
    puts "path-report: input $port has no timed path"
    continue
  }
  puts [format "path-report: input %-12s worst %7.1f ps to %s" $port [get_property $path_end slack] \
    [get_full_name [get_property $path_end endpoint]]]
}

# Registers that a port reaches, or that reach a port, without another register between
proc port_register_pins {ports direction} {
  if {$direction eq "in"} {
    set pins [get_fanout -from $ports -endpoints_only -flat]
  } else {
    set pins [get_fanin -to $ports -startpoints_only -flat]
  }
  set clock_pins {}
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_sequential]} {
      foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock"] {
        lappend clock_pins [get_full_name $clock_pin]
      }
    }
  }
  return [lsort -unique $clock_pins]
}

# Clock skew across each interface's port registers, on late arrivals
set interfaces [list \
  sample [port_register_pins [get_ports {sample_valid sample_data[*]}] in] \
  soft [concat [port_register_pins [get_ports {soft_valid soft_last soft_data[*]}] out] [port_register_pins [get_ports soft_ready] in]] \
  snr [concat [port_register_pins [get_ports {snr_valid snr_data[*]}] out] [port_register_pins [get_ports snr_ready] in]]]
foreach {interface pins} $interfaces {
  set late {}
  foreach pin_name [lsort -unique $pins] {
    lappend late [get_property [get_pins $pin_name] arrival_max_rise]
  }
  if {[llength $late] == 0} {
    puts "path-report: $interface port registers not found"
    continue
  }
  set earliest [tcl::mathfunc::min {*}$late]
  set latest [tcl::mathfunc::max {*}$late]
  puts [format "path-report: %s port registers %d, clock %.1f to %.1f ps, skew %.1f ps" $interface [llength $late] $earliest $latest \
    [expr {$latest - $earliest}]]
}

report_units path-report
report_vt_mix path-report
