# Final reports

# Read the extracted parasitics into each corner. Read once, they annotate
# the first corner alone, and hold at the fast corner reads wrong.
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Report the tree, the slack and the area
set ::clock_report $::env(REPORTS_DIR)/6_clock.rpt
source $::env(CLOCK_REPORT_TCL)
set ::slack_report $::env(REPORTS_DIR)/6_slack.rpt
source $::env(SLACK_REPORT_TCL)
report_design_area
