# Naiad-RX synthesis

lassign $argv rtl_list sdc_file out_dir threads
set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
set_thread_count $threads

# Read the slow corner, RVT only; the register files come last, since the first library sets the units
foreach group {SIMPLE_RVT_SS_nldm_211120.lib.gz INVBUF_RVT_SS_nldm_220122.lib.gz AO_RVT_SS_nldm_211120.lib.gz OA_RVT_SS_nldm_211120.lib.gz SEQ_RVT_SS_nldm_220123.lib} {
  read_liberty $lib_dir/asap7sc7p5t_$group
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib
read_lef /opt/orfs/flow/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef /opt/orfs/flow/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef

# Keep the small drive strengths out, as the platform does for routability
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Map flops only to cells with a scan twin, and leave scan flops and clock gates to their own steps
set_dont_use {DFFHQx4_ASAP7_75t_R DFFLQ* SDF* ICG*}

# Read the sources in the order of the file list
set sources {}
foreach line [split [read [open $rtl_list]] \n] {
  set word [string trim [regsub {//.*|#.*} $line {}]]
  if {$word ne ""} {
    lappend sources $word
  }
}
read_rtl -top naiad_rx {*}$sources

# Keep every register of the text, so that sign-off pairs them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the units as modules for the counts, and optimise across them
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff $sdc_file
synthesize -effort medium -stages $out_dir/stages

report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt
write_register_record $out_dir/synth_registers.tsv
write_netlist -flat -paths $out_dir/1_synth.v
