# Naiad-RX ECO slack in one mode
# Made release 1.1 on release 1.0's routed database. Release 1.1.1 is laid out afresh, so make no longer runs
# this script; it runs at commit 18ef32f (make eco-layout)

set ::clock_tree_built 1
source [file join [file dirname [info script]] lib.tcl]

# One mode a session, as sign-off times them, on the wires that the ECO stage extracted
set mode $::env(NAIAD_MODE)
read_libraries {slow fast}
read_db $::env(NAIAD_DATABASE)
read_sdc $project_dir/constraints/$mode.sdc
source $flow_dir/rc.tcl
read_spef $::env(NAIAD_SPEF)
puts [format "eco-slack: %s %s: setup %.1f ps, hold %.1f ps" $mode $::env(NAIAD_LABEL) \
  [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]
