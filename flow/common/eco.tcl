# Timing ECO on the routed level

source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count $::env(NUM_CORES)
set start [clock seconds]

# Read the finished variant before this pass
set base $::env(WORK_HOME)/results/$::env(PLATFORM)/$::env(DESIGN_NICKNAME)/$::env(ECO_SOURCE)
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $base/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# The finish stage extracts with the rules and via resistances that
# sign-off uses, so its SPEF stands in for sign-off's at every corner. Nets
# that the repair changes are estimated from placement, and the rest keep
# their extracted values.
foreach corner [sta::scenes] {
  read_spef -corner $corner $base/6_final.spef
}
est::set_parasitics_src placement

# Constrain against the mean clock arrival of the routed tree
set ::clock_tree_built 1
source $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Report the slack before
set ::slack_report $::env(REPORTS_DIR)/6_eco_before.rpt
source $::env(SLACK_REPORT_TCL)
report_check_types -max_slew -max_capacitance -violators

# Record each cell's master
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
}

# Take out the hold buffers on failing setup paths that the routed tree no
# longer needs. The repair before routing buffered u_cmpl's cmd*_data
# inputs three deep for hold, and on the routed tree their registers keep
# 42.9 ps of hold at the fast corner while setup misses by 14.0 ps (run 9).
# A buffer goes when the hold slack at its output, less 20 ps for its own
# delay at the fast corner (about 14 ps), still leaves 10 ps. Each removal
# is timed before the next buffer is weighed. The removal comes before the
# routing is opened: with it open, the global router joins the two nets'
# routes at the buffer's pin and stopped on run 9's u_cmpl (GRT-0703), as
# the base's routes do not always end there. The joined nets are made anew
# once it is open, so that it routes them again.
set hold_removed 0
set hold_loads {}
for {set pass 0} {$pass < 4} {incr pass} {
  set candidates {}
  foreach path_end [sta::find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      if {$inst ne "NULL" && [$pin is_driver] && [regexp {^hold[0-9]+$} [get_full_name $inst]]} {
        lappend candidates [get_full_name $inst]
      }
    }
  }
  set taken 0
  foreach name [lsort -unique $candidates] {
    if {[get_property [get_pins $name/Y] slack_min] - 20.0 >= 10.0} {
      foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction == input"] {
        lappend hold_loads [get_full_name $pin]
      }
      remove_buffers [get_cells $name]
      incr taken
    }
  }
  puts "Hold buffers: pass $pass, [llength [lsort -unique $candidates]] on failing setup paths, $taken removed"
  incr hold_removed $taken
  if {!$taken} {
    break
  }
}

# Open the routing for changes
remove_fillers
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# Make each net that a hold buffer's removal joined anew, for the global
# router to route it again
set renewed {}
foreach name $hold_loads {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    continue
  }
  set old [[sta::sta_to_db_pin $pin] getNet]
  set old_name [$old getName]
  if {$old_name in $renewed} {
    continue
  }
  lappend renewed $old_name
  set new [odb::dbNet_create $block ${old_name}_eco]
  foreach iterm [$old getITerms] {
    $iterm disconnect
    $iterm connect $new
  }
  foreach bterm [$old getBTerms] {
    $bterm disconnect
    $bterm connect $new
  }
  odb::dbNet_destroy $old
}
puts "Hold buffers: [llength $renewed] joined nets made anew"

# Buffer each port whose net meets logic directly. The scan ports were
# stitched after the flow buffered the ports. Tied outputs keep their tie
# cell.
set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set direct 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set cell [[sta::find_instance [$inst getName]] liberty_cell]
    if {$cell ne "NULL" && ![$cell is_buffer] && ![$cell is_inverter]
        && [[$inst getMaster] getType] ni {CORE_TIEHIGH CORE_TIELOW}} {
      set direct 1
    }
  }
  if {!$direct} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax]) / double($micron)}]
  set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax]) / double($micron)}]
  set name [string map {[ _ ] {}} [$bterm getName]]
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -net [sta::find_net [$net getName]] -buffer_cell BUFx2_ASAP7_75t_L -location [list $x $y] \
      -buffer_name port_buffer_$name -net_name port_net_$name
  } else {
    insert_buffer -load_pins [sta::find_pin [$bterm getName]] -buffer_cell BUFx2_ASAP7_75t_L -location [list $x $y] \
      -buffer_name port_buffer_$name -net_name port_net_$name
  }
  puts "Port [$bterm getName]: buffered at ($x, $y)"
  incr port_buffers
}

# Repair slew and capacitance, then setup. The route below takes every
# signal net again, which moved setup by up to 10 ps against this estimate
# on the slice of run 9, so setup keeps a margin of 20 ps.
repair_design -slew_margin 5 -cap_margin 5 -verbose
repair_timing -setup -setup_margin 20 -verbose

# Repair hold with SLVT buffers only. Their delay grows the least from the
# fast corner to the slow one, so they cost the least setup for the hold
# they add.
set_dont_use {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_L}
repair_timing -hold -hold_margin 5 -verbose

# Mend the hold misses that repair_timing leaves where one more buffer,
# at most 20 ps at the slow corner, still meets setup
set leftover {}
foreach path_end [sta::find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1] {
  if {[$path_end slack] < 0} {
    lappend leftover [get_full_name [$path_end pin]]
  }
}
set mended 0
foreach name $leftover {
  set pin [sta::find_pin $name]
  if {[get_property $pin slack_max] > 20} {
    incr mended
    insert_buffer -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_SL \
      -buffer_name hold_mend_$mended -net_name hold_mend_net_$mended
  }
}
puts "Hold: [llength $leftover] endpoints left by repair_timing, $mended mended"

# Legalize the new and resized cells and hold every other cell in place
set added 0
set resized 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set removed [expr {[dict size $masters] + $added - [llength [$block getInsts]]}]
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "ECO cells: $added added ($port_buffers port buffers), $resized resized, $removed removed ($hold_removed hold buffers)"

# Take the tree's wide rule off every clock net. The router checks the
# routed root nets against it again, and on the slice it kept 131 spacing
# violations between them and the M1 and M2 rails in every iteration,
# although the base route had passed. The wide wires stay as they are.
set narrowed 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr narrowed
  }
}
puts "ECO nets: $narrowed clock nets checked without their wide rule"

# Route the changed nets globally
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Route every signal net again from its global route, and keep the clock
# wires. Routed beside the base wires, the changed nets took other access
# points at untouched cells than those wires use, which left 29 shorts and
# spacing violations on the slice or stopped the router with DRT-1231. A
# second detailed_route in the same session repeats the first one's result.
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "ECO nets: $rerouted signal nets to route again"

# Route and count the violations
set drc_report $::env(REPORTS_DIR)/6_eco_drc.rpt
file delete $drc_report
set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
if {$failed} {
  utl::error FLW 933 "Detailed routing stopped: $message"
}
set violations 0
if {[file exists $drc_report]} {
  set violations [regexp -all -line {^\s*violation type:} [exec cat $drc_report]]
}

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Record the counts
set minutes [expr {([clock seconds] - $start) / 60.0}]
set summary [open $::env(REPORTS_DIR)/6_eco.rpt w]
puts $summary "Cells added        $added (port buffers $port_buffers)"
puts $summary "Cells resized      $resized"
puts $summary "Hold endpoints     [llength $leftover] left by repair_timing, $mended mended"
puts $summary "Cells removed      $removed (hold buffers $hold_removed)"
puts $summary "Nets rerouted      $rerouted"
puts $summary "Router violations  $violations"
puts $summary [format "Run time           %.1f min" $minutes]
close $summary
puts [exec cat $::env(REPORTS_DIR)/6_eco.rpt]
if {$violations > 0} {
  utl::error FLW 932 "The ECO routing has $violations violations, listed in $drc_report."
}
if {![design_is_routed]} {
  utl::error FLW 931 "The ECO left nets unrouted."
}

# Write the variant's filled database for the finish steps
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
