# Naiad-RX final database and netlist

set ::clock_tree_built 1
source [file join [file dirname [info script]] lib.tcl]
load_stage 5_3_eco

# Every net routed, every cell legal, every supply pin on its net
check_placement -verbose
set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    puts "finish: [$net getName] has no wire"
  }
}
if {$unrouted} {
  error "finish: $unrouted nets without wires"
}
# Take the tree's spacing rule off its nets: the wires keep their routed spacing, and a DEF read with the kit's
# nine-layer technology cannot take a rule that names seven layers
set ruled 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
puts "finish: $ruled clock nets leave their spacing rule out of the DEF"

report_units finish
report_vt_mix finish

save_stage 6_final

# Drop the rules themselves from the DEF; their wires, of default width, are written as plain tapers
set def_file $build_dir/6_final.def
set input [open $def_file]
set output [open $def_file.tmp w]
set inside 0
while {[gets $input line] >= 0} {
  if {[string match "NONDEFAULTRULES *" $line]} {
    set inside 1
  }
  if {!$inside} {
    puts $output [regsub {TAPERRULE \S+} $line TAPER]
  }
  if {[string match "END NONDEFAULTRULES*" $line]} {
    set inside 0
  }
}
close $input
close $output
file rename -force $def_file.tmp $def_file
write_verilog -remove_cells {TAPCELL* FILLER*} $build_dir/6_final.v
