# Clock tree repair

set block [ord::get_db_block]

# Rebuild the small gated trees
source $::env(CLOCK_COLLAPSE_TCL)

# Collect the leaf nets of each tree: the nets below the root that drive
# registers. Clock gates are sinks, but no leaves.
proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        set registers 1
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Give each SRAM a clock buffer of its own beside its clock pin, fed from
# the net that feeds the leaf buffer nearest to it. Hung on a leaf net
# directly, three SRAMs on one leaf took up to 100 ps of wire and load delay
# and missed hold on their inputs by 50 ps.
set count 0
set leaves {}
foreach entry $::sram_clock_pins {
  set root_name [lindex $entry 1]
  if {![dict exists $leaves $root_name]} {
    dict set leaves $root_name [leaf_nets [$block findNet $root_name]]
  }
}
foreach entry $::sram_clock_pins {
  lassign $entry iterm root_name
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach net [dict get $leaves $root_name] {
    foreach pin [$net getITerms] {
      lassign [$pin getAvgXY] found pin_x pin_y
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 911 "No leaf of the $root_name tree found for [[$iterm getInst] getName]."
  }

  # Copy the leaf buffer and connect the copy's input to the leaf's parent net
  set leaf_buffer [[$best getFirstOutput] getInst]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_sram_[incr count]_$root_name]
  set clock_net [odb::dbNet_create $block [$buffer getName]_net]
  $clock_net setSigType CLOCK
  foreach pin [$leaf_buffer getITerms] {
    if {[$pin getIoType] eq "INPUT" && [$pin getNet] ne "NULL"} {
      set parent [$pin getNet]
      [$buffer findITerm [[$pin getMTerm] getName]] connect $parent
    } elseif {[$pin getIoType] eq "OUTPUT"} {
      [$buffer findITerm [[$pin getMTerm] getName]] connect $clock_net
    }
  }
  $iterm connect $clock_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "%s clocked by %s from %s, beside the leaf %s" [[$iterm getInst] getName] [$buffer getName] \
    [$parent getName] [$best getName]]
}
global_connect
detailed_placement

# Read the constraints again with the tree built, so that the port delays
# count from the registers' mean clock arrival
set ::clock_tree_built 1
source $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]

# Repair setup and hold on the built tree, the shift hops to their own
# hold margin
set_dont_use $::env(DONT_USE_CELLS)
source $::env(SCAN_HOLD_TCL)
estimate_parasitics -placement
# Hold repair on the scan hops can reach the buffer limit (RSZ-0060). Go on
# with what it fixed, since the slack report below lists what is left.
if {[catch {repair_timing_helper} message]} {
  utl::warn FLW 912 "Timing repair stopped: $message"
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the tree and the slack
set ::clock_report $::env(REPORTS_DIR)/4_clock.rpt
source $::env(CLOCK_REPORT_TCL)
set ::slack_report $::env(REPORTS_DIR)/4_slack.rpt
source $::env(SLACK_REPORT_TCL)
