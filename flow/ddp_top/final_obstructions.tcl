# Final report obstructions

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
