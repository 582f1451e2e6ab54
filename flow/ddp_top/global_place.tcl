# After global placement

# Release the registers fixed for global placement, for legalization
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "Released $released fixed registers"

source $::env(FLOW_DIR)/ddp_top/wire_length.tcl

# The test_mode tree first: repair_design stops on inconsistent parasitics
# (EST-0104) once the spare cells have been created.
source $::env(FLOW_DIR)/ddp_top/test_mode_tree.tcl
source $::env(FLOW_DIR)/ddp_top/spare_cells.tcl
