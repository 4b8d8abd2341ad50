# Naiad-RX timing views

source [file join [file dirname [info script]] lib.tcl]
source $flow_dir/top_sdc.tcl

# One mode and one corner a session, so that a model holds only its own corner's delays
set mode $::env(NAIAD_MODE)
set corner $::env(NAIAD_CORNER)
set name naiad_rx_${mode}_$corner
set views_dir $build_dir/views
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
read_db $build_dir/6_final.odb

# Time on the wires of the hand-off SPEF
read_spef $views_dir/naiad_rx.spef

# Take only the clocks and case analysis of the mode's constraints, on the built trees: budgets, margins,
# derates and board drivers are the top's, and a driver on the clock port would count into every arc
set source_file constraints/$mode.sdc
set constraints [record_constraints $project_dir/$source_file]
foreach record [dict get $constraints records] {
  if {[dict get $record command] in {create_clock set_case_analysis}} {
    eval [dict get $record text]
  }
}
set_propagated_clock [all_clocks]

write_timing_model -library_name $name -cell_name naiad_rx $views_dir/$name.lib
puts "views: $name.lib"

# Constraints for the top, with the latency at the port registers of this corner
set latencies [port_register_latencies $constraints]
set title [dict get {func "functional mode" shift "scan shift mode"} $mode]
write_top_sdc $constraints $latencies "Naiad-RX $title at $corner, for the modem top" $source_file $views_dir/$name.sdc
puts "views: $name.sdc"
