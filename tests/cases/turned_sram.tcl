# Slice with a page-table SRAM turned to face the die edge

read_db $::env(CHECK_SOURCE)
set block [ord::get_db_block]

# Turn the south page-table bank from MY to R0 in place, so that its pins
# face the west edge and its keep-out lies behind it
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend banks [$inst getName]
  }
}
set bank [$block findInst [lindex [lsort -dictionary $banks] 0]]
set box [$bank getBBox]
set x [$box xMin]
set y [$box yMin]
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setLocation $x $y
puts "Turned [$bank getName] to [$bank getOrient]"

write_db $::env(CHECK_DATABASE)
