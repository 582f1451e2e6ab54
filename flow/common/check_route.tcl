# Global route checks

# Report the slack on the global routes
set ::slack_report $::env(REPORTS_DIR)/5_1_slack.rpt
source $::env(SLACK_REPORT_TCL)
