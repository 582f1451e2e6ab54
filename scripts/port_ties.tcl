# Tied ports of a floorplan

read_db $::env(TIE_DATABASE)
set block [ord::get_db_block]
puts "port_ties: reading $::env(TIE_DATABASE)"

# Give each output that a buffer drives from a tie cell a tie cell of its
# own. The floorplan keeps synthesis's buffer there until global placement
# takes it out, and an abstract sees a constant output only at a tie cell.
set replaced 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
    if {![$iterm isOutputSignal] || ![string match BUF* [[$buffer getMaster] getName]]} {
      continue
    }
    set input [[$buffer findITerm A] getNet]
    set tie ""
    foreach source [$input getITerms] {
      if {[$source isOutputSignal] && [string match TIE* [[[$source getInst] getMaster] getName]]} {
        set tie $source
      }
    }
    if {$tie eq ""} {
      continue
    }

    # Swap the buffer for a copy of the tie cell
    set name [$buffer getName]
    odb::dbInst_destroy $buffer
    set copy [odb::dbInst_create $block [[$tie getInst] getMaster] ${name}_tie]
    [$copy findITerm [[$tie getMTerm] getName]] connect $net
    incr replaced

    # Remove the first tie cell once it drives nothing
    if {[llength [$input getITerms]] == 1} {
      odb::dbInst_destroy [$tie getInst]
      odb::dbNet_destroy $input
    }
  }
}

write_db $::env(TIE_OUTPUT)
puts "port_ties: $replaced outputs tied, wrote $::env(TIE_OUTPUT)"
