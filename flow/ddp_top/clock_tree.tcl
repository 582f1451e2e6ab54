# Balance and repair after the clock tree

# ORFS sources this file inside a procedure
global delay_cell

# Rebuild each small gated tree as one buffer at the centre of its flops
source $::env(CLOCK_COLLAPSE_TCL)

# Collect the clock nets from each clock port down to the registers
proc clock_nets {} {
  set block [ord::get_db_block]
  set nets {}
  set pending [list [[$block findBTerm clk] getNet] [[$block findBTerm pclk] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $nets
}

# Give each far cluster of a long leaf a buffer of its own at its centre.
# The builder's leaves in the strip and the band reach flops up to 190 um
# apart, with up to 154 ps of slew at the reset synchronizer's flops and
# 198 ps at spare flops. The repair's own clock repeaters were tried first,
# but they also went between the trunk's BUFx16f and raised the common
# arrival from 562 ps to 670 ps.
# split_sinks and centre come from clock_trunk.tcl, which the same session
# sources before the tree is built.
set reach [ord::microns_to_dbu 20.0]
set repeated 0
estimate_parasitics -placement
foreach net [clock_nets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] ||
      [regexp {[\\\[]} [[$driver getInst] getName]]} {
    continue
  }
  set sinks {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] isSequential]} {
      lappend sinks $iterm
    } elseif {![string match clkload* [[$iterm getInst] getName]]} {
      set leaf 0
    }
  }
  if {!$leaf || ![llength $sinks]} {
    continue
  }
  lassign [$driver getAvgXY] - dx dy
  set pins [dict create]
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [[$driver getInst] getName]/Y]]] {
    dict set pins [sta::sta_to_db_pin $pin] $pin
  }
  foreach cluster [split_sinks $sinks 1 $reach] {
    lassign [centre $cluster] cx cy
    if {abs($cx - $dx) + abs($cy - $dy) <= $reach} {
      continue
    }
    set loads [lmap iterm $cluster {dict get $pins $iterm}]
    insert_buffer -buffer_cell $::env(CLOCK_COLLAPSE_LARGE) -net [get_nets -of_objects [lindex $loads 0]] \
      -load_pins $loads -location [list [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy]] \
      -buffer_name leaf_repeater -net_name leaf_repeater
    estimate_parasitics -placement
    incr repeated
  }
}
puts "Clock leaves: $repeated far clusters given a buffer"
detailed_placement

# Read the constraints again, so that the port budgets count from the mean
# arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(FLOW_DIR)/ddp_top/clock_arrivals.tcl

set delay_cell $::env(CLOCK_DELAY_BUFFER)
set tolerance 5.0

# Insert delay buffers on a net ahead of some of its loads, at the centre
# of those loads
proc delay_loads {net pins count name} {
  global delay_cell
  set x 0
  set y 0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] - px py
    incr x $px
    incr y $py
  }
  set x [expr {$x / [llength $pins]}]
  set y [expr {$y / [llength $pins]}]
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

# Correction of each branch from the tree's estimate to the routed and
# extracted layout (ps, the same at both corners). The tree is balanced on
# placement parasitics, and on run 14's dev top the branches came out of the
# route earlier than that estimate by different amounts: the hub's ungated
# flops by 63 ps, its clock gates by 38 ps, the strip's by 44 ps and 33 ps,
# u_slice2 and u_slice3 by 29 ps, and the north band by 2 to 7 ps (the mean
# of the functional flops at the slow and the fast corner, from the clock
# report after the tree and on the final layout). The shift is nearly the
# same at both corners, so it lies in the wires, and it is largest where a
# branch's delay is long wires rather than delay buffers. The worst paths
# of that layout ran from the strip's and the band's registers into the
# hub's (-88.1 ps and -44.5 ps), launched 110 ps and 158 ps after their
# capture. Each branch's estimate is corrected by its shift before the
# branches and groups are balanced. Neither a global-route estimate (the
# hub 5 ps behind the band, against 70 ps routed) nor wire values fitted to
# the extracted clock nets (17 ps) predicted the difference.
set ::branch_offset [dict create]
if {[info exists ::env(TOP_CLOCK_OFFSETS)]} {
  foreach {branch offset} $::env(TOP_CLOCK_OFFSETS) {
    dict set ::branch_offset $branch $offset
  }
}
proc branch_offset {branch} {
  if {[dict exists $::branch_offset $branch]} {
    return [dict get $::branch_offset $branch]
  }
  return 0.0
}

# Arrival of each branch at the slow corner, at the 90th percentile of its
# flops so that a few early groups do not set it, with the partitions' view
# latency added and the branch's routed correction
proc branch_arrivals {{corner slow}} {
  sta::worst_slack -max
  sta::worst_slack -min
  set arrivals [dict create]
  dict for {branch pins} [branch_registers] {
    set times {}
    foreach pin [functional $pins] {
      set time [register_arrival $pin clk $corner]
      if {$time ne ""} {
        lappend times $time
      }
    }
    if {[llength $times]} {
      set times [lsort -real $times]
      dict set arrivals $branch [expr {[lindex $times [expr {int(0.9 * ([llength $times] - 1))}]] + [branch_offset $branch]}]
    }
  }
  return $arrivals
}

# Find the input of the buffer that drives a flop's leaf net, if that net
# drives nothing but flops and the builder's dummy loads. A leaf is delayed
# ahead of its buffer, because a delay buffer driving the leaf itself had
# to reach flops across the strip (92 ps and 84 ps of slew on a BUFx4f with
# nine flops).
proc leaf_input {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]] || [string match branch_* [$inst getName]]} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} {
      if {![string match clkload* [[$iterm getInst] getName]]} {
        return ""
      }
    }
  }
  return [get_pins [$inst getName]/A]
}

# Sort the registers of a region into groups that one delay can move: the
# flops behind one clock gate, and the flops on one leaf net of the ungated
# tree. Return each group's input pins to delay and its registers.
proc region_groups {pins} {
  set anchors [dict create]
  set members [dict create]
  foreach pin $pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set key [$net getName]
    set gate ""
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [string match branch_* [[$driver getInst] getName]]} {
        break
      }
      set inst [$driver getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set key [$inst getName]
        set gate [dict get $::gate_clock_pin [$inst getName]]
        break
      }
      set net [[$inst findITerm A] getNet]
    }
    if {$gate ne ""} {
      dict set anchors $key [list $gate]
    } elseif {[leaf_input $pin] ne ""} {
      dict set anchors $key [list [leaf_input $pin]]
    } else {
      dict lappend anchors $key $pin
    }
    dict lappend members $key $pin
  }

  # Keep the lists in dictionaries of their own. Appended inside a nested
  # group entry, a repeated key left each group with its last flop alone, so
  # one flop of a leaf was delayed each round and the rest stayed early.
  set groups [dict create]
  dict for {key registers} $members {
    dict set groups $key [dict create anchor [dict get $anchors $key] registers $registers]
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

# Count each group's buffers against both corners. A leaf with long wires
# slows less from the fast to the slow corner than a chain of buffers does,
# so groups balanced at the slow corner alone left the ingress valid and
# ready flops 38 ps after the mean of the port registers at the fast corner.
# The fast corner's target is the mean of the branches there, and its step
# is the slow step scaled by the ratio of the targets.
set fast_arrivals [dict values [branch_arrivals fast]]
set fast_target [expr {[tcl::mathop::+ {*}$fast_arrivals] / [llength $fast_arrivals]}]
set fast_step [expr {$step * $fast_target / $target}]
puts [format "Clock groups: target %.1f ps at the fast corner" $fast_target]
proc group_buffers {slow_gap fast_gap slow_step fast_step} {
  set best 0
  set best_error inf
  for {set count 0} {$count <= 16} {incr count} {
    set error [expr {max(abs($slow_gap - $count * $slow_step), abs($fast_gap - $count * $fast_step))}]
    if {$error < $best_error} {
      set best $count
      set best_error $error
    }
  }
  return $best
}
for {set round 1} {$round <= 2} {incr round} {
  dict for {branch pins} [branch_registers] {
    if {[dict exists $::partitions $branch]} {
      continue
    }
    sta::worst_slack -max
    sta::worst_slack -min
    set moves {}
    dict for {key group} [region_groups [functional $pins]] {
      set slow_sum 0.0
      set fast_sum 0.0
      set count 0
      foreach pin [dict get $group registers] {
        set slow_time [arrival $pin clk slow]
        set fast_time [arrival $pin clk fast]
        if {$slow_time ne "" && $fast_time ne ""} {
          set slow_sum [expr {$slow_sum + $slow_time}]
          set fast_sum [expr {$fast_sum + $fast_time}]
          incr count
        }
      }
      if {!$count} {
        continue
      }
      set offset [branch_offset $branch]
      set buffers [group_buffers [expr {$target - $slow_sum / $count - $offset}] \
        [expr {$fast_target - $fast_sum / $count - $offset}] \
        $step $fast_step]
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

# Connect the supplies of the tree's buffers first. global_connect skips an
# instance marked dont_touch, and in run 10b and run 11 the builder's 737
# long-wire repeaters on the clock nets never reached VDD and VSS (1,474
# supply pins, found by sign-off and by the route stage's check).
global_connect

# Keep the repair off the clock buffers, from each clock port down to the
# registers. Left free, it swapped the hub's trunk and delay buffers to
# SLVT, which moved the register that the input budgets count from and left
# the hub's gated flops 50 ps before the rest. The clock gates stay free,
# since the repair must be able to buffer their enables (ODB-0370).
set kept 0
foreach net [clock_nets] {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    [$driver getInst] setDoNotTouch 1
    incr kept
  }
}
puts "Clock network: $kept buffers kept from the repair"

# Read the constraints again for the new mean arrival
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay the port registers' own branch of each input
# A descriptor pin's net also feeds the holding banks' load multiplexer. Left
# to the repair, the hold buffers that a port register needs went in ahead of
# that fork, and in run 11 they cost the banks 27 setup misses (-39.9 ps)
# after the tree. The registers on such a shared net get their delay here,
# behind the fork, and the repair then finds their hold met.
set hold_cell BUFx2_ASAP7_75t_R
set hold_margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 10}]
set port_pins {}
foreach port [get_ports {dsc* ctx_* dma_* cpl_* apb_*}] {
  if {[get_property $port direction] ne "input"} {
    continue
  }
  set nets [list [[sta::sta_to_db_port $port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set registers {}
    set others 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
        incr others
      } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "D"} {
        lappend registers [get_pins [$inst getName]/D]
      } else {
        incr others
      }
    }
    if {$others == 0} {
      continue
    }
    foreach pin $registers {
      if {[get_property $pin slack_min] < $hold_margin} {
        lappend port_pins $pin
      }
    }
  }
}
set port_delays 0
for {set round 1} {$round <= 8} {incr round} {
  set late {}
  set late_nets {}
  foreach pin $port_pins {
    if {[get_property $pin slack_min] < $hold_margin} {
      set net [get_nets -of_objects $pin]
      dict lappend late [get_full_name $net] $pin
      dict set late_nets [get_full_name $net] $net
    }
  }
  if {![dict size $late]} {
    break
  }
  dict for {net pins} $late {
    lassign [[sta::sta_to_db_pin [lindex $pins 0]] getAvgXY] - x y
    insert_buffer -buffer_cell $hold_cell -net [dict get $late_nets $net] -load_pins $pins \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name port_hold -net_name port_hold
    incr port_delays
  }
  estimate_parasitics -placement
}
puts "Port registers: [llength $port_pins] inputs shared with logic, $port_delays delay buffers on their own branch"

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
