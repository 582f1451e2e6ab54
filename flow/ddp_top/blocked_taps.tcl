# Taps in blocked rows

# Remove the tap and end cells that stand in the blocked channels and
# slivers. No other cell can be placed there, and legalization reports a
# fixed cell on a blocked site as off its row (DPL-0004).
set block [ord::get_db_block]
set blocked {}
foreach blockage [$block getBlockages] {
  lappend blocked [$blockage getBBox]
}
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  set cell [$inst getBBox]
  foreach box $blocked {
    if {[$cell xMin] < [$box xMax] && [$cell xMax] > [$box xMin] && [$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]} {
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}
puts "Removed $removed tap and end cells from blocked rows"
