# Slew ECO on the routed level
#
# A net whose loads still see more than the slew limit after the timing
# passes, at any corner, gets a buffer for its loads farther from its
# driver, placed at their centre. Only the split nets are routed again;
# every other wire stays. On u_cmpl after the Vt swap, 14 pins of net3687
# (one BUFx24 for 71 loads of the slice-3 flow table's select) read up to
# 342 ps at the fast corner against 320 ps, which the repairs of the
# timing passes did not change.

source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count $::env(NUM_CORES)
set start [clock seconds]

set base $::env(WORK_HOME)/results/$::env(PLATFORM)/$::env(DESIGN_NICKNAME)/$::env(ECO_SOURCE)
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $base/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner [sta::scenes] {
  read_spef -corner $corner $base/6_final.spef
}
est::set_parasitics_src placement
set ::clock_tree_built 1
source $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set ::slack_report $::env(REPORTS_DIR)/6_eco_before.rpt
source $::env(SLACK_REPORT_TCL)

# The nets over the limit at any corner (the report gives each pin's worst)
proc slew_nets {} {
  set nets [dict create]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      set pin [get_pins $name]
      dict set nets [get_full_name [get_nets -of_objects $pin]] 1
    }
  }
  return [dict keys $nets]
}

set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] 1
}
remove_fillers
global_route -start_incremental

set split {}
set count 0
foreach name [slew_nets] {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [$driver getAvgXY] - dx dy
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] - x y
      lappend loads [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm $x $y]
    }
  }
  set loads [lsort -real -index 0 $loads]
  set far [lrange $loads [expr {[llength $loads] / 2}] end]
  set pins {}
  set sx 0.0
  set sy 0.0
  foreach row $far {
    lassign $row - iterm x y
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set micron [$block getDbUnitsPerMicron]
  set x [expr {$sx / [llength $far] / $micron}]
  set y [expr {$sy / [llength $far] / $micron}]
  incr count
  insert_buffer -load_pins $pins -buffer_cell BUFx12f_ASAP7_75t_L -location [list $x $y] \
    -buffer_name slew_split_$count -net_name slew_split_net_$count
  # The buffer's net takes a number after the name given, so it is read
  # back from a load that moved to it
  set new_net [[lindex [lindex $far 0] 1] getNet]
  set buffer [[$new_net getFirstOutput] getInst]
  lappend split $name [$new_net getName]
  puts [format "Slew: net %s, %d loads, the far %d on %s (net %s) at (%.1f, %.1f)" $name \
    [llength $loads] [llength $far] [$buffer getName] [$new_net getName] $x $y]
}

# Legalize the new buffers and hold every other cell in place
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route the split nets again, globally and in detail, beside the other wires
foreach name $split {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set drc_report $::env(REPORTS_DIR)/6_eco_drc.rpt
file delete $drc_report
set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
if {$failed} {
  utl::error FLW 936 "Detailed routing stopped: $message"
}
set violations 0
if {[file exists $drc_report]} {
  set violations [regexp -all -line {^\s*violation type:} [exec cat $drc_report]]
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

set left [slew_nets]
set ::slack_report $::env(REPORTS_DIR)/6_eco_after.rpt
source $::env(SLACK_REPORT_TCL)

set summary [open $::env(REPORTS_DIR)/6_eco.rpt w]
puts $summary "Nets split           $count"
puts $summary "Nets over the limit  [llength $left] after the split (estimate)"
puts $summary "Router violations    $violations"
puts $summary [format "Run time             %.1f min" [expr {([clock seconds] - $start) / 60.0}]]
close $summary
puts [exec cat $::env(REPORTS_DIR)/6_eco.rpt]
if {$violations > 0} {
  utl::error FLW 937 "The slew ECO's routing has $violations violations, listed in $drc_report."
}
if {![design_is_routed]} {
  utl::error FLW 938 "The slew ECO left nets unrouted."
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
