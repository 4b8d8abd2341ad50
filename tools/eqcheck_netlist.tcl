# Placed netlist for the equivalence check, without the scan outputs that the RTL ties low. NAIAD_EQ_DB names
# another database of the build (a routed one, whose fillers go too) and NAIAD_EQ_DIR the check's folder

set build_dir [file normalize $::env(NAIAD_BUILD)]
set database $build_dir/3_3_place.odb
if {[info exists ::env(NAIAD_EQ_DB)] && $::env(NAIAD_EQ_DB) ne ""} {
  set database [file normalize $::env(NAIAD_EQ_DB)]
}
set check_dir $build_dir/eqcheck
if {[info exists ::env(NAIAD_EQ_DIR)] && $::env(NAIAD_EQ_DIR) ne ""} {
  set check_dir [file normalize $::env(NAIAD_EQ_DIR)]
}
read_db $database
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L
  FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} $check_dir/in/net.v
