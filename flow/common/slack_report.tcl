# Slack by corner

set file [open $::slack_report w]
puts $file [format "%-6s %12s %12s %12s %12s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach corner [sta::scenes] {
  set scene [sta::find_scene $corner]
  set values {}
  foreach side {max min} {
    lappend values [expr {1e12 * min(0.0, [sta::worst_slack_scene $scene $side])}]
    lappend values [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
  }
  puts $file [format "%-6s %9.1f ps %9.1f ps %9.1f ps %9.1f ps" $corner {*}$values]
}
foreach corner [sta::scenes] {
  set scene [sta::find_scene $corner]
  puts $file [format "%-6s worst setup slack %.1f ps, worst hold slack %.1f ps" $corner \
    [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
}
close $file
puts "Slack by corner, written to $::slack_report"
puts [string trimright [exec cat $::slack_report]]
