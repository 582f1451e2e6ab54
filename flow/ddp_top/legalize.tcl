# Legalization reach

# Repair buffers on a wire over a partition or through a blocked channel
# stand where no row is open, up to 85 um from the nearest pocket or region.
# Let every legalization of the top move a cell up to 100 um, in place of
# the tool's 27 um, which stopped on them (DPL-0036).
if {[info commands flow_detailed_placement] eq ""} {
  rename detailed_placement flow_detailed_placement
  proc detailed_placement {args} {
    if {"-max_displacement" ni $args} {
      lappend args -max_displacement 100
    }
    flow_detailed_placement {*}$args
  }
}
