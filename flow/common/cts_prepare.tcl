# Clock tree preparation

# Estimate clock wires as M5, the middle of the clock's layers (M4 to M6).
# The platform's clock estimate has more than twice M5's resistance, which
# makes the builder add levels that the routed tree does not need.
set_wire_rc -clock -layer M5

# Give the clock gates the clock buffers' threshold voltage. The RTL's RVT
# gate slows from the fast to the slow corner far more than the LVT buffers
# do, so a tree balanced at one corner left the gated registers 40 ps early
# against the free ones at the other.
set db [ord::get_db]
regexp {_ASAP7_75t_[A-Z]+$} [lindex $::env(CTS_BUF_LIST) 0] tree_vt
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(ICGx[0-9a-zA-Z]+)_ASAP7_75t_[A-Z]+$} $name -> size]} {
    continue
  }
  set master [$db findMaster $size$tree_vt]
  if {$master ne "NULL" && $master ne [$inst getMaster]} {
    $inst swapMaster $master
    incr swapped
  }
}
puts "Gave $swapped clock gates the clock buffers' threshold voltage"

# Take the SRAMs off the clock before the tree is built. Left on, they get a
# macro tree of their own that is balanced apart from the registers. They are
# hung on the register tree afterwards by cts_repair.tcl.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "clk"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend ::sram_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "Took [llength $::sram_clock_pins] SRAM clock pins off the clock net"
