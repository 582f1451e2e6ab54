# Level with the spare XOR gates of its south half removed

read_db $::env(CHECK_SOURCE)
set block [ord::get_db_block]
set prefix [expr {[info exists ::env(SPARE_PREFIX)] ? $::env(SPARE_PREFIX) : "spare_"}]
set middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]

# Remove each spare XOR2 below the middle of the die. Spare gates and
# their tie nets are dont_touch, which must be cleared first.
set removed 0
foreach inst [$block getInsts] {
  if {[string first $prefix [$inst getName]] == 0 && [string match XOR2* [[$inst getMaster] getName]] &&
      [[$inst getBBox] yMax] < $middle} {
    $inst setDoNotTouch false
    [[$inst findITerm A] getNet] setDoNotTouch false
    odb::dbInst_destroy $inst
    incr removed
  }
}
if {$removed == 0} {
  error "No spare XOR2 found below the middle of [$block getName]"
}
puts "Removed $removed spare XOR2 gates from the south half of [$block getName]"

write_db $::env(CHECK_DATABASE)
