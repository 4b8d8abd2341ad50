# Naiad-RX placement report

source [file join [file dirname [info script]] lib.tcl]
load_stage 3_3_place
set block [ord::get_db_block]

# Cells by unit, and the threshold voltage mix of the cells
report_units report
set total 0
set vt_counts [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  if {[regexp {_(R|L|SL)$} [$master getName] -> vt]} {
    dict incr vt_counts $vt
  }
  incr total
}
dict for {vt count} $vt_counts {
  puts [format "report: threshold %-4s %7d cells, %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
set die [$block getDieArea]
puts [format "report: die %.3f x %.3f um" [microns [$die dx]] [microns [$die dy]]]

# Setup at the slow corner, ideal clocks
estimate_parasitics -placement
puts [format "report: setup worst slack %.1f ps, TNS %.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}]]

# Worst path into each unit
set ends [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack]
set seen {}
foreach path_end $ends {
  set end_pin [get_full_name [get_property $path_end endpoint]]
  set unit ports
  if {[string first / $end_pin] >= 0} {
    set unit [unit_of [string range $end_pin 0 [string last / $end_pin]-1]]
  }
  if {$unit in $seen} {
    continue
  }
  lappend seen $unit
  puts [format "report: worst %-18s %8.1f ps  from %s  to %s" $unit [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] $end_pin]
}

# Congestion by a global route that is not kept
global_route -allow_congestion -verbose -congestion_report_file $build_dir/congestion.rpt
report_wire_length -summary -global_route

# Static drop at the feed points, with the macros at their budgeted power and the cells at the timer's default activity
set sources [read [open $build_dir/power_sources.toml]]
foreach macro [find_macros] {
  set power [expr {[string match *128x64* [[$macro getMaster] getName]] ? 2.0e-3 : 1.5e-3}]
  set_pdnsim_inst_power -inst [$macro getName] -power $power
}
foreach {net_name volts} {VDD 0.63 VSS 0.0} {
  regexp "sources\\.$net_name = (\[^\n\]*)" $sources -> points
  set vsrc [open $build_dir/$net_name.vsrc w]
  foreach {layer x y} [regsub -all {[\[\]",]} $points { }] {
    puts $vsrc "$x, $y, 1, $volts"
  }
  close $vsrc
  with_output_to_variable text [list analyze_power_grid -net $net_name -vsrc $build_dir/$net_name.vsrc]
  regexp {Percentage drop\s*:\s*(\S+)} $text -> drop
  regexp {Total power\s*:\s*(\S+)} $text -> power
  puts [format "report: %s drop %s%% at %.1f mW" $net_name $drop [expr {$power * 1000}]]
}
