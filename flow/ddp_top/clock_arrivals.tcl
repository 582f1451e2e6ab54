# Clock arrivals at the port registers

# Arrival of the rising clock edge at a pin, midway between its early and
# late arrival, in ps
proc arrival {pin clock corner} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> path_corner path_clock] &&
          $path_corner eq $corner && $path_clock eq $clock} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  set middle [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
  return [expr {$middle * 1e12}]
}

# Read a partition view's insertion delay, midway between its minimum and
# maximum clock tree path, in ps. A view written before the partition's tree
# has none.
proc view_latency {master corner} {
  set path $::env(ABSTRACT_DIR)/${master}_$corner.lib
  set file [open $path]
  set liberty [read $file]
  close $file
  set latencies {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern "timing_type : $type;\\s*cell_rise\\(\[^)\]*\\) \\x7b\\s*values\\(\"(\[-0-9.e\]+)"
    if {[regexp $pattern $liberty -> value]} {
      lappend latencies $value
    }
  }
  if {![llength $latencies]} {
    return 0.0
  }
  return [expr {([tcl::mathfunc::min {*}$latencies] + [tcl::mathfunc::max {*}$latencies]) / 2}]
}

# Find each register's clock pin, and each partition's
set ::clock_pin [dict create]
foreach pin [all_registers -clock_pins] {
  dict set ::clock_pin [get_full_name [get_cells -of_objects $pin]] $pin
}
set ::partitions [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isBlock]} {
    dict set ::partitions [$inst getName] [[$inst getMaster] getName]
    dict set ::clock_pin [$inst getName] [get_pins [$inst getName]/clk]
  }
}

# Collect the registers of a port group: those that its inputs reach first
# and those that start the paths to its outputs. A partition counts as one
# register, at its clock pin.
proc port_registers {pattern} {
  set instances {}
  set inputs [get_ports -quiet -filter "direction == input" $pattern]
  set outputs [get_ports -quiet -filter "direction == output" $pattern]
  if {[llength $inputs]} {
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
      if {![$pin is_top_level_port]} {
        lappend instances [get_full_name [get_cells -of_objects $pin]]
      }
    }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
      if {![$pin is_top_level_port]} {
        lappend instances [get_full_name [get_cells -of_objects $pin]]
      }
    }
  }
  set pins {}
  foreach name [lsort -unique $instances] {
    if {[dict exists $::clock_pin $name]} {
      lappend pins [dict get $::clock_pin $name]
    }
  }
  return $pins
}

# Arrival at a register, with a partition's view latency added
proc register_arrival {pin clock corner} {
  set time [arrival $pin $clock $corner]
  set name [get_full_name [get_cells -of_objects $pin]]
  if {$time ne "" && [dict exists $::partitions $name]} {
    set time [expr {$time + [view_latency [dict get $::partitions $name] $corner]}]
  }
  return $time
}

# Port groups by edge
set ::port_groups [list \
  {west "dsc0_* dsc1_*" clk} \
  {north "ctx_*" clk} \
  {south "dma_* cpl_*" clk} \
  {north "apb_*" pclk}]
set ::skew_bound 30.0
set ::port_pins [dict create]

# Worst distance of a clock's port registers from their mean arrival at a
# corner, returned with the mean
proc port_skew {clock corner} {
  sta::worst_slack -max
  sta::worst_slack -min
  set times {}
  foreach group $::port_groups {
    lassign $group edge pattern group_clock
    if {$group_clock ne $clock} {
      continue
    }
    if {![dict exists $::port_pins $pattern]} {
      dict set ::port_pins $pattern [port_registers $pattern]
    }
    foreach pin [dict get $::port_pins $pattern] {
      set time [register_arrival $pin $clock $corner]
      if {$time ne ""} {
        lappend times $time
      }
    }
  }
  if {![llength $times]} {
    return {0.0 0.0}
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set worst 0.0
  foreach time $times {
    set worst [expr {max($worst, abs($time - $mean))}]
  }
  return [list $mean $worst]
}

# Find the branch of the tree that a clock pin hangs on: the buffer named
# branch_ that its clock passes last, found by walking up through buffers
# and clock gates
proc branch_of {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  set walked {}
  set branch ""
  while {$net ne "NULL"} {
    set name [$net getName]
    if {[info exists ::branch_of_net($name)]} {
      set branch $::branch_of_net($name)
      break
    }
    lappend walked $name
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match branch_* [$inst getName]]} {
      set branch [string range [$inst getName] 7 end]
      break
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  foreach name $walked {
    set ::branch_of_net($name) $branch
  }
  return $branch
}

# Collect the clock pins of each branch: the registers of a region of the
# top, clock gates left out, or a partition's clock pin
proc branch_registers {} {
  array unset ::branch_of_net
  set branches [dict create]
  dict for {name pin} $::clock_pin {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set branch [branch_of $pin]
    if {$branch ne ""} {
      dict lappend branches $branch $pin
    }
  }
  return $branches
}
