# Naiad-RX clock gate report

source [file join [file dirname [info script]] lib.tcl]

# One stage, timed at the slow corner against its tree
set stage [expr {[info exists ::env(NAIAD_STAGE)] ? $::env(NAIAD_STAGE) : "4_1_cts"}]
load_stage $stage
set ::clock_tree_built 1
read_sdc $func_sdc
if {[string match 6_* $stage] || [string match 5_3* $stage]} {
  extract_wires $build_dir/gate_report.spef
} else {
  estimate_parasitics -placement
}

# Registers below a gate, through buffers and inverters, with the number of cells between and the farthest one
proc below_gate {gate} {
  set sinks 0
  set depth 0
  set farthest 0.0
  lassign [$gate getLocation] gate_x gate_y
  set queue [list [list [[$gate findITerm GCLK] getNet] 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net level
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {$level + 1}]]
        continue
      }
      incr sinks
      set depth [expr {max($depth, $level)}]
      lassign [$inst getLocation] x y
      set farthest [expr {max($farthest, [microns [expr {abs($x - $gate_x) + abs($y - $gate_y)}]])}]
    }
  }
  return [list $sinks $depth $farthest]
}

# Every gate: its clock arrival, the slack of its enable against that clock, and the tree below it
set rows {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
  set slack [get_property [get_pins $name/ENA] slack_max]
  lassign [below_gate $inst] sinks depth farthest
  lappend rows [list $name [[$inst getMaster] getName] $arrival $slack $sinks $depth $farthest]
}
foreach row [lsort -real -index 3 $rows] {
  puts [format "gate-report: %-52s %-24s arrival %6.1f ps  enable slack %7.1f ps  %5d sinks  %d cells deep  %6.1f um" {*}$row]
}
set slacks [lmap row $rows {lindex $row 3}]
set depths [lmap row $rows {lindex $row 5}]
set spans [lmap row $rows {lindex $row 6}]
puts [format "gate-report: %d gates on %s, worst enable slack %.1f ps, at most %d cells below a gate, farthest register %.1f um" \
  [llength $rows] $stage [tcl::mathfunc::min {*}$slacks] [tcl::mathfunc::max {*}$depths] [tcl::mathfunc::max {*}$spans]]
