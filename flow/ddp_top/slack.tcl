# Slack summary

# Print the worst setup and hold slack at each corner, and the total negative
# slack over both corners
proc report_slack {stage} {
  foreach corner {slow fast} {
    foreach {delay check} {max setup min hold} {
      set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
      set slack [expr {[llength $paths] ? [format "%.1f" [get_property [lindex $paths 0] slack]] : "none"}]
      puts [format "%s: worst %s slack at the %s corner %s ps" $stage $check $corner $slack]
    }
  }
  puts "$stage: total negative setup slack [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
  puts "$stage: total negative hold slack [sta::format_time [sta::total_negative_slack_cmd min] 1] ps"
}
