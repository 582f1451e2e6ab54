# Hold margin of the scan shift hops
#
# A shift hop runs from one scan flop's QN straight to the next one's SI.
# At the fast corner such a hop has about 13 ps of hold slack with no skew
# (27.6 ps clock to QN, 4.1 ps SI hold time, 10 ps hold uncertainty), so
# the flow's hold margin of 15 ps put a buffer on 3,916 of the completion
# partition's 10,197 hops (run 5, 4_cts.odb), a tenth of its nets. The hops
# are repaired here to a margin of their own, SCAN_HOLD_MARGIN, and every
# other hold path to HOLD_SLACK_MARGIN as before.
#
# Sourcing this file wraps the flow's repair_timing_helper: the hops are
# left out of its hold repair, then repaired alone to their margin. The
# exclusion lasts only for that call, so the constraints written out after
# the stage hold no exception.

proc scan_hold_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend pins [sta::find_pin [$inst getName]/SI]
    }
  }
  return $pins
}

if {[info commands flow_repair_timing_helper] eq ""} {
  rename repair_timing_helper flow_repair_timing_helper
}

proc repair_timing_helper {args} {
  set pins [scan_hold_pins]
  if {![llength $pins]} {
    flow_repair_timing_helper {*}$args
    return
  }
  puts "Scan hold: [llength $pins] SI pins left out of the repair at a hold margin of $::env(HOLD_SLACK_MARGIN) ps"
  set_false_path -hold -to $pins
  set failed [catch {flow_repair_timing_helper {*}$args} message]
  unset_path_exceptions -hold -to $pins
  if {$failed} {
    error $message
  }
  puts "Scan hold: repairing the shift hops to a hold margin of $::env(SCAN_HOLD_MARGIN) ps"
  log_cmd repair_timing -hold -hold_margin $::env(SCAN_HOLD_MARGIN) -verbose
}
