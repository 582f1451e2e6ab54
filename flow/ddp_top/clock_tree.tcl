# Repair after the clock tree

# Read the constraints again, so that the port budgets count from the mean
# arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold at both corners. Hold repair on the scan hops can
# reach the buffer limit (RSZ-0060); the slack report then lists what is left.
if {[catch {repair_timing_helper} message]} {
  utl::warn FLW 913 "Timing repair stopped: $message"
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report slack
source $::env(FLOW_DIR)/ddp_top/slack.tcl
report_slack "after the tree"
