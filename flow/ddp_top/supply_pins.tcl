# Supply pin check

# Count the supply pins that are on no supply net. Run 10b's sign-off found
# 1,524 such pins on late repeaters, and the flow had not noticed.
set open 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$open < 10} {
        puts "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no $type net"
      }
      incr open
    }
  }
}
if {$open} {
  error "$open supply pins are on no supply net"
}
puts "Every supply pin is on a supply net"
