# Naiad-RX register file clock offsets

# Data pins that each register file clock pin times
set macro_clock_data_pins [dict create \
  rclk {inputs {ren_in raddr_in*} outputs {rdata_out*}} \
  wclk {inputs {wen_in waddr_in* wdata_in* wmask_in*} outputs {}}]

# Find the flip-flops that launch into a clock pin's inputs or capture from its outputs, clock gates and
# register files left out
proc macro_clock_partners {macro_name clock_pin} {
  set data [dict get $::macro_clock_data_pins $clock_pin]
  set pins {}
  foreach pattern [dict get $data inputs] {
    foreach pin [get_fanin -to [get_pins $macro_name/$pattern] -startpoints_only -flat] {
      lappend pins $pin
    }
  }
  foreach pattern [dict get $data outputs] {
    foreach pin [get_fanout -from [get_pins $macro_name/$pattern] -endpoints_only -flat] {
      lappend pins $pin
    }
  }
  set clocks {}
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {$inst eq "NULL"} {
      continue
    }
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [regexp {^ICG} [$master getName]] || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set name [$inst getName]/CLK
    if {$name ni $clocks} {
      lappend clocks $name
    }
  }
  return $clocks
}

# Read a pin's late rising clock arrival in ps; a pin without one is an error, never a zero
proc clock_arrival {pin_name} {
  set arrival [get_property [get_pins $pin_name] arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "macro-clock: no clock arrival at $pin_name"
  }
  return $arrival
}

# Average the arrivals over pins, with the earliest and latest
proc arrival_spread {pin_names} {
  set sum 0.0
  set low 1e9
  set high -1e9
  foreach pin $pin_names {
    set arrival [clock_arrival $pin]
    set sum [expr {$sum + $arrival}]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  return [list [expr {$sum / max(1, [llength $pin_names])}] $low $high]
}
