# Final report preparation

# The L outline keeps system-reserved obstructions on every layer, which the
# flow's final step tries to delete with the routing obstructions and then
# stops (ODB-1111). Skip them in that deletion.
if {[info commands ::odb::dbObstruction_destroy_all] eq ""} {
  rename ::odb::dbObstruction_destroy ::odb::dbObstruction_destroy_all
  proc ::odb::dbObstruction_destroy {obstruction} {
    if {![$obstruction isSystemReserved]} {
      ::odb::dbObstruction_destroy_all $obstruction
    }
  }
}

# Rename nets that share an instance's name. The tree hooks name a delay
# buffer and its output net alike, which insert_buffer accepts but which a
# Verilog netlist cannot hold (yosys stopped on band_flops_delay8984 in
# run 10's sign-off).
set block [ord::get_db_block]
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [$inst getName] 1
}
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $instances $name]} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "Final netlist: $renamed nets renamed apart from their instances"
