# Cell density by tile

# Sum the standard-cell area in 20 um tiles, without fillers and taps
read_db $::env(DENSITY_DATABASE)
set block [ord::get_db_block]
set tile [ord::microns_to_dbu 20.0]
array set area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  if {[string match FILL* [$master getName]] || [string match TAP* [$master getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set key "[expr {$x / $tile}],[expr {$y / $tile}]"
  set cell_area [expr {[$master getWidth] * [$master getHeight]}]
  if {[info exists area($key)]} {
    set area($key) [expr {$area($key) + $cell_area}]
  } else {
    set area($key) $cell_area
  }
}

# Print the fifteen densest tiles
set rows {}
foreach key [array names area] {
  lappend rows [list $key [expr {100.0 * $area($key) / ($tile * $tile)}]]
}
foreach row [lrange [lsort -real -decreasing -index 1 $rows] 0 14] {
  lassign $row key percent
  lassign [split $key ,] column line
  puts [format "tile x %3d-%3d um y %3d-%3d um: %.1f%% of the tile in cells" \
    [expr {$column * 20}] [expr {$column * 20 + 20}] [expr {$line * 20}] [expr {$line * 20 + 20}] $percent]
}
