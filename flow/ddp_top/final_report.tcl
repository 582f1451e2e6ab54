# Final checks

# Check the supplies of the final database
source $::env(FLOW_DIR)/ddp_top/supply_pins.tcl

# Read the extracted parasitics into each corner on its own. Read once for
# both, they left hold at the fast corner a few ps away from sign-off's.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
source $::env(FLOW_DIR)/ddp_top/slack.tcl
report_slack "final"
