# Power grid checks

set block [ord::get_db_block]

# Find supply pins left off the supply nets
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      puts "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      incr open
    }
  }
}
if {$open} {
  error "$open supply pins are not connected"
}

# Trace each supply net from its pins through the grid. Standard cells are
# not placed yet, so they are traced after placement.
foreach net {VDD VSS} {
  puts "Checking the grid of $net"
  check_power_grid -net $net -floorplanning
}
