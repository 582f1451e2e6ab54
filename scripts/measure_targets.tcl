# Targets that sign-off does not measure

set project [file normalize [file join [file dirname [info script]] ..]]
set level $::env(MEASURE_LEVEL)
set corner $::env(MEASURE_CORNER)
set database $::env(MEASURE_DATABASE)
set failures 0
puts "measure_targets: $level from $database at the $corner corner"

proc verdict {ok line} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts [format "  %-4s %s" [expr {$ok ? "PASS" : "FAIL"}] $line]
}

# Read a setting of the level's flow configuration
proc flow_setting {level name} {
  global project
  set channel [open $project/flow/$level/config.mk]
  set text [read $channel]
  close $channel
  if {![regexp -line "^export\\s+$name\\s*=\\s*(.*)\$" $text -> value]} {
    error "flow/$level/config.mk sets no $name"
  }
  return [string trim $value]
}

# Read the corner's Liberty, the SRAMs and, at the top, the partitions' views
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {slow SS fast FF} $corner]
foreach flavour {RVT LVT SLVT} {
  foreach pattern {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $pattern $flavour $process]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_128x64.lib
if {$level eq "ddp_top"} {
  foreach partition {ddp_slice ddp_cmpl} {
    set view $::env(MEASURE_ABSTRACTS)/${partition}_$corner.lib
    if {![file exists $view]} {
      puts "measure_targets: missing $view"
      exit 1
    }
    read_liberty $view
  }
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sort the instances
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    lappend cells $inst
  }
}
proc area {box} {
  global dbu
  return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $dbu / $dbu}]
}

# Measure a partition's placed cells, scan flops, spares, taps and SRAMs
# against its core after detailed placement, and the routed figure beside it
proc utilization_of {block} {
  global dbu
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [area [$inst getBBox]]}]
    } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  set core_area [area [$block getCoreArea]]
  return [list [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]
}

set placed_path $::env(MEASURE_PLACED)
if {![file exists $placed_path]} {
  puts "measure_targets: missing $placed_path"
  exit 1
}
set placed_db [odb::dbDatabase_create]
odb::read_db $placed_db $placed_path

# Count the placed cells without taps and fillers
puts "Cells"
set placed_cells 0
set placed_taps 0
foreach inst [[[$placed_db getChip] getBlock] getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(FILLER|DECAP)} $name]} {
    continue
  } elseif {[string match TAPCELL* $name]} {
    incr placed_taps
  } else {
    incr placed_cells
  }
}
puts [format "  note %d cells placed after detailed placement, and %d taps" $placed_cells $placed_taps]

if {$level ne "ddp_top"} {
  puts "Utilization"
  lassign [utilization_of [[$placed_db getChip] getBlock]] utilization cell_area macro_area core_area
  set target [flow_setting $level UTILIZATION_TARGET]
  set tolerance [flow_setting $level UTILIZATION_TOLERANCE]
  verdict [expr {abs($utilization - $target) <= $tolerance}] \
    [format "utilization after detailed placement %.2f%% (%.0f um2 of cells and %.0f of SRAMs in %.0f of core), target %s%% within %s points" \
       $utilization $cell_area $macro_area $core_area $target $tolerance]
  lassign [utilization_of $block] routed routed_cells
  puts [format "  note routed utilization %.2f%% (%.0f um2 of cells), for information" $routed $routed_cells]
}

# Share of SLVT cells, counted by instance without the taps
puts "Threshold flavours"
set counts {R 0 L 0 SL 0}
set other 0
foreach inst $cells {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr counts $flavour
  } else {
    incr other
  }
}
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
if {$total == 0 || $other > 0} {
  verdict 0 "$total kit cells and $other cells of unknown flavour found"
} else {
  set share [expr {100.0 * [dict get $counts SL] / $total}]
  verdict [expr {$share <= 25.0}] [format "SLVT %.1f%% of %d cells (RVT %d, LVT %d, SLVT %d), at most 25%%" \
    $share $total [dict get $counts R] [dict get $counts L] [dict get $counts SL]]
}

# Channels between partitions facing each other along 10 um or more
if {$level eq "ddp_top"} {
  puts "Channels"
  set facing [expr {10 * $dbu}]
  set count [llength $macros]
  set channels 0
  for {set i 0} {$i < $count} {incr i} {
    set box [[lindex $macros $i] getBBox]
    for {set j 0} {$j < $count} {incr j} {
      set next [[lindex $macros $j] getBBox]
      set overlap_x [expr {min([$box xMax], [$next xMax]) - max([$box xMin], [$next xMin])}]
      set overlap_y [expr {min([$box yMax], [$next yMax]) - max([$box yMin], [$next yMin])}]
      if {$overlap_y >= $facing && [$next xMin] >= [$box xMax]} {
        set gap [list [$box xMax] [expr {max([$box yMin], [$next yMin])}] [$next xMin] [expr {min([$box yMax], [$next yMax])}]]
        set width [expr {[$next xMin] - [$box xMax]}]
      } elseif {$overlap_x >= $facing && [$next yMin] >= [$box yMax]} {
        set gap [list [expr {max([$box xMin], [$next xMin])}] [$box yMax] [expr {min([$box xMax], [$next xMax])}] [$next yMin]]
        set width [expr {[$next yMin] - [$box yMax]}]
      } else {
        continue
      }

      # Skip a pair with a third partition between them
      lassign $gap x1 y1 x2 y2
      set between 0
      foreach other $macros {
        set third [$other getBBox]
        if {[$third xMin] < $x2 && [$third xMax] > $x1 && [$third yMin] < $y2 && [$third yMax] > $y1} {
          set between 1
        }
      }
      if {$between} {
        continue
      }
      incr channels
      verdict [expr {$width < 12 * $dbu}] [format "channel between %s and %s %.2f um, under 12 um" \
        [[lindex $macros $i] getName] [[lindex $macros $j] getName] [expr {double($width) / $dbu}]]
    }
  }
  if {$channels == 0} {
    verdict 0 "no channel between partitions found among [llength $macros] blocks"
  }
}

# Skew at the port registers needs a built tree
puts "Skew at port registers"
set clock_net [[$block findBTerm clk] getNet]
set sinks 0
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    incr sinks
  }
}
if {$sinks > 64} {
  verdict 0 "no clock tree: the clk port drives $sinks pins directly"
  puts "measure_targets: $level $corner has $failures misses"
  exit 1
}

# Time the database with its wires, or with estimated ones before routing
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set ::clock_tree_built 1
source $project/constraints/$level/func.sdc
set_propagated_clock [all_clocks]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$::env(MEASURE_SPEF) ne ""} {
  read_spef $::env(MEASURE_SPEF)
  puts "measure_targets: parasitics from $::env(MEASURE_SPEF)"
} elseif {$routed} {
  puts "measure_targets: the database is routed, so its parasitics folder must be given"
  exit 1
} else {
  estimate_parasitics -placement
  puts "measure_targets: parasitics estimated from placement"
}

# Find the registers on port paths, by the edge of their port. Clocks,
# resets and test ports are left out, because they reach every register
# or only the synchronizers.
set die [$block getDieArea]
proc edge_of {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set distances [list \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}] \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}]]
  set best ""
  foreach {side distance} $distances {
    if {$best eq "" || $distance < $nearest} {
      set best $side
      set nearest $distance
    }
  }
  return [expr {$nearest == 0 ? $best : "notch"}]
}
set skipped {^(clk|pclk|rst_n|presetn|scan_en|test_mode|scan_in.*|scan_out.*)$}
set inputs {}
set outputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set bterm [$block findBTerm $name]
  if {[regexp $skipped $name] || $bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    continue
  }
  dict set port_edge $name [edge_of $bterm]
  if {[get_property $port direction] eq "input"} {
    lappend inputs $port
  } else {
    lappend outputs $port
  }
}

# Take one path to every register from the inputs, and several from
# registers to each output
proc note_register {pin port} {
  global registers port_edge macro_masters block_ports
  set name [get_full_name $pin]
  set slash [string last / $name]
  if {$slash < 0} {
    return
  }
  set instance [string range $name 0 [expr {$slash - 1}]]
  set cell [get_cells -quiet $instance]
  if {$cell eq ""} {
    return
  }
  if {[get_property $cell ref_name] in $macro_masters} {
    dict set block_ports [get_full_name $port] $instance
    return
  }
  dict set registers $instance [dict get $port_edge [get_full_name $port]]
}
set macro_masters {}
foreach inst $macros {
  lappend macro_masters [[$inst getMaster] getName]
}
set registers {}
set block_ports {}
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 200000 -endpoint_path_count 1] {
  note_register [get_property $path endpoint] [get_property $path startpoint]
}
foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 200000 -endpoint_path_count 64 -unique_paths_to_endpoint] {
  note_register [get_property $path startpoint] [get_property $path endpoint]
}
puts "measure_targets: [dict size $registers] port registers"

# Ports registered inside a partition are measured in its own run and flat
if {[dict size $block_ports]} {
  puts [format "  note %d ports have their registers inside %s" [dict size $block_ports] [lsort -unique [dict values $block_ports]]]
}

# Compare the port registers of each clock with the mean over all of its
# registers, from which the port budgets count. The kit's bound is 5% of the
# period or 30 ps, and the lower of the two is held here.
set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
set found 0
dict for {clock pins} $arrivals {
  set period [expr {1e12 * [sta::time_ui_sta [get_property [get_clocks $clock] period]]}]
  set bound [expr {min(0.05 * $period, 30.0)}]
  set all {}
  dict for {pin corners} $pins {
    lappend all [expr {1e12 * [lindex [dict values $corners] 0]}]
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set by_edge {}
  dict for {pin corners} $pins {
    set instance [get_full_name [$pin instance]]
    if {[dict exists $registers $instance]} {
      dict lappend by_edge [dict get $registers $instance] [list [expr {1e12 * [lindex [dict values $corners] 0]}] $instance]
    }
  }
  if {[dict size $by_edge] == 0} {
    continue
  }
  foreach edge [lsort [dict keys $by_edge]] {
    set worst_offset 0.0
    set worst_name ""
    set values {}
    foreach entry [dict get $by_edge $edge] {
      lassign $entry arrival name
      lappend values $arrival
      if {abs($arrival - $mean) >= abs($worst_offset)} {
        set worst_offset [expr {$arrival - $mean}]
        set worst_name $name
      }
    }
    incr found
    verdict [expr {abs($worst_offset) <= $bound}] [format \
      "%s %s edge: %d port registers from %.1f to %.1f ps, mean of all %d registers %.1f ps, worst %+.1f ps at %s, bound %.1f ps" \
      $clock $edge [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [llength $all] $mean $worst_offset $worst_name $bound]
  }
}
if {$found == 0} {
  verdict 0 "no port register found"
}

puts "measure_targets: $level $corner has $failures misses"
exit [expr {$failures > 0}]
