# Setup repair before legalization

# Repair setup on the global placement and leave the legalization of the
# resized and new cells to detailed placement. Hold waits for the clock tree.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup

# Build the scan enable tree
if {$::env(SCAN_ENABLE_TCL) ne ""} {
  source $::env(SCAN_ENABLE_TCL)
}
