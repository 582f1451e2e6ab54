# Top with u_slice1 moved 5 um east, which widens its channel to 15 um

read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]
set slice [$block findInst u_slice1]
set location [$slice getLocation]
$slice setPlacementStatus PLACED
$slice setLocation [expr {[lindex $location 0] + [ord::microns_to_dbu 5.0]}] [lindex $location 1]
$slice setPlacementStatus FIRM
puts "Moved u_slice1 to [$slice getLocation]"
write_db $::env(CASE_DATABASE)
