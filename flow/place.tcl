# Naiad-RX legal placement

source [file join [file dirname [info script]] lib.tcl]
load_stage 3_2_scan_stitch

# Put a buffer on every switching port, so that no port meets logic directly
buffer_ports -inputs -outputs

# Buffer the scan enable and mend slew, load and fanout; scan_en is under case analysis, so name such ports too
estimate_parasitics -placement
repair_design -case_ports

# Legalize, then anneal for wires, timing and routes
detailed_placement
improve_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns

# The pin order for the modem top, from the placed pins
write_pin_order $build_dir/naiad_rx.pin_order

save_stage 3_3_place
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $build_dir/3_place.v
