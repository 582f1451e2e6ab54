# Clock arrivals

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOCK_DATABASE)
set block [ord::get_db_block]

# Take extracted parasitics where they exist, else the tree's own estimate
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Time the functional mode against the built tree
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/ddp_top/func.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

source $::env(FLOW_DIR)/ddp_top/clock_arrivals.tcl

set report [open $::env(CLOCK_REPORT) w]
puts $report "Clock arrivals at the rising edge, functional mode, $parasitics (ps)"
puts $report "Each arrival is midway between early and late. A partition's arrival"
puts $report "adds the insertion delay of its view to the arrival at its clock pin."
foreach corner {slow fast} {
  puts "Clock arrivals at the $corner corner"
  puts $report ""
  puts $report "Corner $corner"

  # Measure every register of each clock for the overall mean
  foreach clock {clk pclk} {
    set times {}
    dict for {name pin} $::clock_pin {
      if {[dict exists $::partitions $name]} {
        continue
      }
      set time [arrival $pin $clock $corner]
      if {$time ne ""} {
        lappend times $time
      }
    }
    set count [llength $times]
    puts $report [format "  %-4s all top registers: %d, mean %.1f, from %.1f to %.1f" $clock $count \
      [expr {$count ? [tcl::mathop::+ {*}$times] / $count : 0}] \
      [expr {$count ? [tcl::mathfunc::min {*}$times] : 0}] [expr {$count ? [tcl::mathfunc::max {*}$times] : 0}]]
  }

  # Measure the port registers of each edge against the mean of all of them
  set arrivals [dict create]
  foreach group $::port_groups {
    lassign $group edge pattern clock
    foreach pin [port_registers $pattern] {
      set time [register_arrival $pin $clock $corner]
      if {$time ne ""} {
        dict lappend arrivals "$edge $pattern" [list [get_full_name $pin] $time $clock]
      }
    }
  }
  set means [dict create]
  foreach clock {clk pclk} {
    set times {}
    dict for {key rows} $arrivals {
      foreach row $rows {
        if {[lindex $row 2] eq $clock} {
          lappend times [lindex $row 1]
        }
      }
    }
    dict set means $clock [expr {[llength $times] ? [tcl::mathop::+ {*}$times] / [llength $times] : 0}]
  }
  puts $report ""
  puts $report [format "  %-20s %-6s %9s %8s %8s %8s %10s" "port registers" clock registers earliest latest mean "worst skew"]
  set worst 0.0
  foreach group $::port_groups {
    lassign $group edge pattern clock
    set key "$edge $pattern"
    if {![dict exists $arrivals $key]} {
      puts $report [format "  %-20s %-6s %9s" "$edge $pattern" $clock none]
      continue
    }
    set times {}
    foreach row [dict get $arrivals $key] {
      lappend times [lindex $row 1]
    }
    set mean [dict get $means $clock]
    set skew 0.0
    foreach time $times {
      set skew [expr {max($skew, abs($time - $mean))}]
    }
    if {$clock eq "clk"} {
      set worst [expr {max($worst, $skew)}]
    }
    puts $report [format "  %-20s %-6s %9d %8.1f %8.1f %8.1f %10.1f" "$edge $pattern" $clock [llength $times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $skew]
  }
  puts $report [format "  clk port registers: mean %.1f, worst skew %.1f against a bound of %.1f" \
    [dict get $means clk] $worst $::skew_bound]

  # Measure each branch of the tree, a partition through its view
  if {$corner eq "slow"} {
    set branches [branch_registers]
  }
  puts $report ""
  puts $report [format "  %-10s %9s %8s %8s %8s %8s" branch registers earliest latest mean skew]
  dict for {branch pins} $branches {
    set times {}
    foreach pin $pins {
      set time [register_arrival $pin clk $corner]
      if {$time ne ""} {
        lappend times $time
      }
    }
    if {![llength $times]} {
      continue
    }
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    puts $report [format "  %-10s %9d %8.1f %8.1f %8.1f %8.1f" $branch [llength $times] $earliest $latest \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [expr {$latest - $earliest}]]
  }

  # Measure each partition's clock pin, and its flops through the view
  puts $report ""
  puts $report [format "  %-10s %10s %14s %10s %12s" partition "clock pin" "view latency" "at flops" "against mean"]
  dict for {name master} $::partitions {
    set pin [dict get $::clock_pin $name]
    set at_pin [arrival $pin clk $corner]
    set latency [view_latency $master $corner]
    puts $report [format "  %-10s %10.1f %14.1f %10.1f %12.1f" $name $at_pin $latency \
      [expr {$at_pin + $latency}] [expr {$at_pin + $latency - [dict get $means clk]}]]
  }
}
close $report
puts "Wrote $::env(CLOCK_REPORT)"
puts [exec cat $::env(CLOCK_REPORT)]
