# Naiad-RX placement checks

source [file join [file dirname [info script]] lib.tcl]
read_libraries
read_db $build_dir/3_3_place.odb
source $flow_dir/rc.tcl
set block [ord::get_db_block]
set failures {}

# Read each mode, and keep what the tool says of names that match nothing
foreach mode {func shift} {
  set sdc_file [expr {$mode eq "func" ? $func_sdc : "$project_dir/constraints/$mode.sdc"}]
  with_output_to_variable messages [list read_sdc -mode $mode $sdc_file]
  foreach line [split $messages \n] {
    if {[regexp {STA-0(36[0-9]|471)|not found|does nothing} $line]} {
      lappend failures "$mode: $line"
    }
  }
}
set libraries [lmap library [get_libs *] {get_name $library}]
foreach mode {func shift} {
  define_scene $mode -mode $mode -liberty $libraries
}

# Endpoints and ports left untimed in every mode
proc untimed {mode check} {
  set_mode $mode
  with_output_to_variable report [list check_setup -verbose $check]
  set names {}
  foreach line [split $report \n] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
      lappend names $name
    }
  }
  return $names
}
estimate_parasitics -placement
foreach {check words} {-unconstrained_endpoints {unconstrained endpoint} -no_input_delay {input without a delay} -no_output_delay {output without a delay} -no_clock {register without a clock} -loops {combinational loop}} {
  set func_names [untimed func $check]
  set shift_names [untimed shift $check]
  foreach name $func_names {
    if {$name in $shift_names} {
      lappend failures "$words in both modes: $name"
    }
  }
  puts [format "checks: %-26s func %d, shift %d" $words [llength $func_names] [llength $shift_names]]
}

# Macros placed and fixed, inside the core, mirrored or upright, and apart
set core [$block getCoreArea]
set macros [find_macros]
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro $name is [$macro getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$macro getOrient] ni {R0 MY}} {
    lappend failures "macro $name is turned [$macro getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $macro && [$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax] && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}
puts "checks: [llength $macros] macros"

# Every supply pin on its net, and both grids whole
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ($type eq "POWER" && [$net getName] ne "VDD") || ($type eq "GROUND" && [$net getName] ne "VSS")} {
        incr unconnected
        if {$unconnected <= 10} {
          lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on its net"
        }
      }
    }
  }
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    lappend failures "$net_name grid: $message"
  }
}
puts "checks: $unconnected supply pins off their nets"

# Legal placement
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

foreach failure $failures {
  puts "checks: FAIL $failure"
}
if {[llength $failures]} {
  puts "checks: [llength $failures] failures"
  exit 1
}
puts "checks: pass"
