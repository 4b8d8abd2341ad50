# Placed netlist for the equivalence check, without the scan outputs that the RTL ties low

set build_dir [file normalize $::env(NAIAD_BUILD)]
read_db $build_dir/3_3_place.odb
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $build_dir/eqcheck/in/net.v
