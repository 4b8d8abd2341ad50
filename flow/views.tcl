# Naiad-RX hand-off views

source [file join [file dirname [info script]] lib.tcl]

# One corner a session, so that a view holds only its own corner's delays
set corner $::env(NAIAD_CORNER)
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

# Functional clocks on the built trees, without budgets, margins or board drivers, which are the modem top's
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
source $flow_dir/rc.tcl

# Time on the extracted wires of the routed block
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_timing_model -library_name naiad_rx_$corner $build_dir/naiad_rx_$corner.lib
puts "views: naiad_rx_$corner.lib"

# The abstract does not depend on the corner, so the slow session writes it
if {$corner eq "SS"} {
  write_abstract_lef $build_dir/naiad_rx.lef
  puts "views: naiad_rx.lef"
}
