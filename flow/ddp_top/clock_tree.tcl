# Repair after the clock tree

# Read the constraints again, so that the port budgets count from the mean
# arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Find the delay buffers that the tree builder put at the root of the
# register tree to match the partitions' insertion delay
source $::env(FLOW_DIR)/ddp_top/clock_arrivals.tcl
set block [ord::get_db_block]
set delay_chain {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  set inst [$iterm getInst]
  while {[string match delaybuf_* [$inst getName]]} {
    lappend delay_chain $inst
    set loads {}
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
  }
}
puts "Found [llength $delay_chain] delay buffers at the root of the register tree"

proc worst_port_skew {} {
  set worst 0.0
  foreach corner {slow fast} {
    set worst [expr {max($worst, [lindex [port_skew clk $corner] 1])}]
  }
  return $worst
}

# Move the loads of a buffer onto its input net and return them
proc bypass {inst} {
  set input [[$inst findITerm A] getNet]
  set loads {}
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    if {[$load isInputSignal]} {
      lappend loads $load
    }
  }
  foreach load $loads {
    $load disconnect
    $load connect $input
  }
  estimate_parasitics -placement
  return $loads
}

proc reconnect {inst loads} {
  set output [[$inst findITerm Y] getNet]
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  estimate_parasitics -placement
}

proc remove_bypassed {inst} {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Put a clock buffer ahead of the port registers that are early at one
# corner and not late at the other, one leaf net at a time
proc delay_early_registers {} {
  set limit [expr {$::skew_bound / 2}]
  set means [dict create]
  foreach corner {slow fast} {
    dict set means $corner [lindex [port_skew clk $corner] 0]
  }
  set early [dict create]
  foreach group $::port_groups {
    lassign $group edge pattern clock
    if {$clock ne "clk"} {
      continue
    }
    foreach pin [dict get $::port_pins $pattern] {
      set offsets {}
      foreach corner {slow fast} {
        set time [register_arrival $pin clk $corner]
        if {$time eq ""} {
          set offsets {}
          break
        }
        lappend offsets [expr {$time - [dict get $means $corner]}]
      }
      if {[llength $offsets] == 2 && [tcl::mathfunc::min {*}$offsets] < -$limit &&
          [tcl::mathfunc::max {*}$offsets] < 5.0} {
        dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
      }
    }
  }
  set buffers {}
  dict for {net pins} $early {
    set x 0.0
    set y 0.0
    foreach pin $pins {
      set box [[sta::sta_to_db_pin $pin] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set x [ord::dbu_to_microns [expr {int($x / [llength $pins])}]]
    set y [ord::dbu_to_microns [expr {int($y / [llength $pins])}]]
    insert_buffer -buffer_cell [lindex $::env(CTS_BUF_LIST) 0] -net [get_nets $net] -load_pins $pins \
      -location [list $x $y] -buffer_name skew_buffer -net_name skew_net
    foreach iterm [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend buffers [$iterm getInst]
      }
    }
    puts "Delayed [llength $pins] port registers on $net"
  }
  estimate_parasitics -placement
  return $buffers
}

# Bring the clk port registers within the bound of their mean arrival at
# both corners. The builder balances the ungated registers against the
# partitions' views and leaves them up to 60 ps later than the gated banks,
# which hold most port registers. Take delay buffers out of the register
# tree's root while that helps, then delay the early port registers' leaf
# nets. Each step is kept only if the worst distance falls.
set worst [worst_port_skew]
puts [format "Port registers: worst %.1f ps from the mean, bound %.1f ps" $worst $::skew_bound]
set removed 0
for {set round 0} {$round < 8 && $worst > $::skew_bound - 10.0} {incr round} {
  if {[llength $delay_chain]} {
    set inst [lindex $delay_chain end]
    set loads [bypass $inst]
    set trial [worst_port_skew]
    if {$trial < $worst} {
      puts [format "Bypassed %s: worst %.1f ps from the mean" [$inst getName] $trial]
      remove_bypassed $inst
      incr removed
      set delay_chain [lrange $delay_chain 0 end-1]
      set worst $trial
      continue
    }
    reconnect $inst $loads
  }
  set buffers [delay_early_registers]
  if {![llength $buffers]} {
    break
  }
  set trial [worst_port_skew]
  if {$trial >= $worst} {
    foreach inst $buffers {
      bypass $inst
      remove_bypassed $inst
    }
    break
  }
  puts [format "Delayed early port registers: worst %.1f ps from the mean" $trial]
  set worst $trial
}
puts [format "Removed %d delay buffers from the register tree's root, worst %.1f ps from the mean" $removed $worst]

# Read the constraints again for the new mean arrival
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold at both corners. Hold repair on the scan hops can
# reach the buffer limit (RSZ-0060); the slack report then lists what is left.
if {[catch {repair_timing_helper} message]} {
  utl::warn FLW 913 "Timing repair stopped: $message"
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report slack
source $::env(FLOW_DIR)/ddp_top/slack.tcl
report_slack "after the tree"
