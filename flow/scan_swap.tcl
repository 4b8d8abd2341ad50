# Naiad-RX scan flops

source [file join [file dirname [info script]] lib.tcl]
load_stage 2_3_pins

# Swap each plain flop for its scan twin of the same size and threshold voltage, enable on scan_en
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> size vt]} {
    if {[string match DFF* $master_name]} {
      lappend kept "[$inst getName] ($master_name)"
    }
    continue
  }
  set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "scan: no twin for $master_name"
  }

  # Keep name, region and nets; only the master changes
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  set output_net [[$inst findITerm QN] getNet]
  set name [$inst getName]
  set region [$inst getRegion]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  if {$region ne "NULL"} {
    $region addInst $scan_inst
  }
  [$scan_inst findITerm CLK] connect $clock_net
  [$scan_inst findITerm D] connect $data_net
  if {$output_net ne "NULL"} {
    [$scan_inst findITerm QN] connect $output_net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan: $swapped flops swapped for scan flops"
puts "scan: [llength $kept] flops without a scan twin stay out of the chains"
foreach line $kept {
  puts "scan:   $line"
}

save_stage 2_4_scan_swap
