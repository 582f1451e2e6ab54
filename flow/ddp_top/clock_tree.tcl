# Balance and repair after the clock tree

# ORFS sources this file inside a procedure
global delay_cell

# Read the constraints again, so that the port budgets count from the mean
# arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(FLOW_DIR)/ddp_top/clock_arrivals.tcl

set delay_cell $::env(CLOCK_DELAY_BUFFER)
set tolerance 5.0

# Insert delay buffers on a net ahead of some of its loads, beside the
# first load
proc delay_loads {net pins count name} {
  global delay_cell
  lassign [[sta::sta_to_db_pin [lindex $pins 0]] getAvgXY] - x y
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $delay_cell -net $net -load_pins $pins \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ${name}_delay -net_name ${name}_delay
    set net [get_nets -of_objects [lindex $pins 0]]
  }
  estimate_parasitics -placement
}

# Leave the spare flops out of a list of clock pins
proc functional {pins} {
  set kept {}
  foreach pin $pins {
    if {![string match spare_* [get_full_name $pin]]} {
      lappend kept $pin
    }
  }
  return $kept
}

# Arrival of each branch at the slow corner, at the 90th percentile of its
# flops so that a few early groups do not set it, with the partitions' view
# latency added
proc branch_arrivals {} {
  sta::worst_slack -max
  sta::worst_slack -min
  set arrivals [dict create]
  dict for {branch pins} [branch_registers] {
    set times {}
    foreach pin [functional $pins] {
      set time [register_arrival $pin clk slow]
      if {$time ne ""} {
        lappend times $time
      }
    }
    if {[llength $times]} {
      set times [lsort -real $times]
      dict set arrivals $branch [lindex $times [expr {int(0.9 * ([llength $times] - 1))}]]
    }
  }
  return $arrivals
}

# Sort the registers of a region into groups that one delay can move: the
# flops behind one clock gate, and the flops on one leaf net of the ungated
# tree. Return each group's input pins to delay and its registers.
proc region_groups {pins} {
  set groups [dict create]
  foreach pin $pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set key [$net getName]
    set anchor [list leaf $pin]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [string match branch_* [[$driver getInst] getName]]} {
        break
      }
      set inst [$driver getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set key [$inst getName]
        set anchor [list gate [dict get $::gate_clock_pin [$inst getName]]]
        break
      }
      set net [[$inst findITerm A] getNet]
    }
    dict set groups $key kind [lindex $anchor 0]
    if {[lindex $anchor 0] eq "gate"} {
      dict set groups $key anchor [lindex $anchor 1]
    } else {
      dict lappend groups $key anchor $pin
    }
    dict lappend groups $key registers $pin
  }
  return $groups
}

set ::gate_clock_pin [dict create]
foreach cell [get_cells *] {
  if {[string match ICG* [get_property $cell ref_name]]} {
    set pin [get_pins -of_objects $cell -filter "direction == input && name == CLK"]
    dict set ::gate_clock_pin [[sta::sta_to_db_inst $cell] getName] $pin
  }
}

# Bring every branch to the latest one's arrival at its flops: the regions'
# registers, and each partition's flops through its view. A branch is
# delayed by buffers ahead of its branch buffer, the delay of one measured
# before the rest go in.
set means [branch_arrivals]
set target [tcl::mathfunc::max {*}[dict values $means]]
puts [format "Clock branches: target %.1f ps at the slow corner" $target]
dict for {branch mean} $means {
  set pin [get_pins branch_$branch/A]
  set net [get_nets -of_objects $pin]
  set gap [expr {$target - $mean}]
  if {$gap < $tolerance} {
    continue
  }
  delay_loads $net $pin 1 $branch
  set step [expr {[dict get [branch_arrivals] $branch] - $mean}]
  set count [expr {max(0, int(round(($gap - $step) / max($step, 1.0))))}]
  if {$count} {
    delay_loads [get_nets -of_objects $pin] $pin $count $branch
  }
  puts [format "Clock branch %s: %.1f ps early, %d delay buffers of %.1f ps" $branch $gap [expr {$count + 1}] $step]
}
# Balance the groups inside each region of the top's registers. The builder
# balances each gated tree on its own but not the trees against each other,
# which left the hub's clock gates 306 to 454 ps. Delay each group of flops
# that is still earlier than the common target by as many buffers as it
# lacks. Spare flops are left out of the figures and are not delayed.
# Delaying groups before the branches, toward a percentile of their own
# region, had put the ingress valid flops 100 ps after the rest.
#
# The delay buffers go in at their first load and only legalization gives
# them their places. Measured before it, the groups of run 10 stood within
# the target, and after it the hub's gated groups reached 573 ps against
# 453 ps, while groups that needed more than the cap of eight buffers
# stayed 170 ps early. So each round is legalized before the next
# measurement, a second round corrects what the first left, and a group
# takes up to sixteen buffers.
set step 16.0
set delayed 0
proc legalize_delays {} {
  detailed_placement
  estimate_parasitics -placement
}
legalize_delays
for {set round 1} {$round <= 2} {incr round} {
  dict for {branch pins} [branch_registers] {
    if {[dict exists $::partitions $branch]} {
      continue
    }
    sta::worst_slack -max
    sta::worst_slack -min
    set moves {}
    dict for {key group} [region_groups [functional $pins]] {
      set sum 0.0
      set count 0
      foreach pin [dict get $group registers] {
        set time [arrival $pin clk slow]
        if {$time ne ""} {
          set sum [expr {$sum + $time}]
          incr count
        }
      }
      if {!$count} {
        continue
      }
      set buffers [expr {min(16, int(round(($target - $sum / $count) / $step)))}]
      if {$buffers > 0} {
        lappend moves [list [dict get $group anchor] $buffers]
      }
    }
    foreach move $moves {
      lassign $move anchor buffers
      delay_loads [get_nets -of_objects [lindex $anchor 0]] $anchor $buffers group
      incr delayed $buffers
    }
    puts [format "Clock branch %s, round %d: %d groups delayed toward %.1f ps" $branch $round [llength $moves] $target]
  }
  legalize_delays
}
puts "Clock groups: $delayed delay buffers"

dict for {branch arrival} [branch_arrivals] {
  puts [format "Clock branch %s: %.1f ps at the slow corner" $branch $arrival]
}
foreach corner {slow fast} {
  lassign [port_skew clk $corner] mean worst
  puts [format "Port registers at the %s corner: mean %.1f ps, worst %.1f ps from it, bound %.1f ps" \
    $corner $mean $worst $::skew_bound]
}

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
