# Naiad-RX pin placement

source [file join [file dirname [info script]] lib.tcl]
load_stage 2_2_pdn

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [microns [$die dx]]

# Bus bits in order, lowest first
proc bits {name width} {
  set names {}
  for {set i 0} {$i < $width} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

# Put a row of pins on an edge, centred on a point, on the layer's tracks
proc place_row {pins layer edge centre pitch track_offset track_pitch} {
  set start [expr {$centre - $pitch * ([llength $pins] - 1) / 2.0}]
  set index 0
  foreach pin $pins {
    set along [expr {$start + $index * $pitch}]
    set along [expr {$track_offset + $track_pitch * round(($along - $track_offset) / $track_pitch)}]
    if {$edge eq "south"} {
      place_pin -pin_name $pin -layer $layer -location [list $along 0] -force_to_die_boundary
    } else {
      place_pin -pin_name $pin -layer $layer -location [list 0 $along] -force_to_die_boundary
    }
    incr index
  }
}

# South edge on M5: samples under the front-end logic in the south-west, soft bits and SNR reports on either side of the carrier stage
set south_pitch 0.96
set sample_pins [list sample_valid {*}[bits sample_data 48]]
set soft_pins [list soft_valid soft_ready soft_last {*}[bits soft_data 30]]
set snr_pins [list snr_valid snr_ready {*}[bits snr_data 32]]
place_row $sample_pins M5 south [expr {0.20 * $die_width}] $south_pitch 0.012 0.048
place_row $soft_pins M5 south [expr {0.62 * $die_width}] $south_pitch 0.012 0.048
place_row $snr_pins M5 south [expr {0.88 * $die_width}] $south_pitch 0.012 0.048

# West edge on M4, south to north, below the macro row whose M4 obstruction would block the pins
set west_pins [list clk rst_n pclk presetn apb_psel apb_penable apb_pwrite {*}[bits apb_paddr 12] {*}[bits apb_pwdata 32] \
  {*}[bits apb_prdata 32] apb_pready apb_pslverr scan_en test_mode {*}[bits scan_in 8] {*}[bits scan_out 8]]
set core_bottom [microns [[$block getCoreArea] yMin]]
set west_span [expr {[macro_row_bottom] - 2.0 - $core_bottom}]
set west_pitch [expr {min(0.96, floor($west_span / [llength $west_pins] / 0.048) * 0.048)}]
place_row $west_pins M4 west [expr {$core_bottom + $west_span / 2}] $west_pitch 0.012 0.048
puts [format "pins: south pitch %.3f um, west pitch %.3f um" $south_pitch $west_pitch]

# Every port must have its place
set unplaced {}
foreach bterm [$block getBTerms] {
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins: no place for [join $unplaced { }]"
}

save_stage 2_3_pins
