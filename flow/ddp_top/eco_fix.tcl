# Timing and slew ECO on the finished top
#
# Run 19's sign-off of the top found 3 setup misses (-7.5 ps, from
# u_ctx_port.word_valid_q into u_ctx_hub.word_select), 121 hold misses at
# the fast corner on ctx_req_data into u_ctx_port.u_word (-12.4 ps) and 16
# pins over the slew limit on long repeater hops (407.8 ps against 320 ps).
# This stage repairs them on the finished database with its extracted
# parasitics, legalizes only the new and resized cells, and routes only the
# nets whose pins changed, beside every other wire (as common/eco_slew.tcl
# does on the partitions). Routing every signal net again, as the
# partitions' first ECO pass does, took run 12's top from -64.7 ps to
# -129.4 ps.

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

# Each cell's master before the repair
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
}

remove_fillers
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# Slew and capacitance first, then setup, then hold with SLVT buffers,
# whose delay grows the least from the fast corner to the slow one. The
# repair judges wire length from placement, so with the top's bound of
# 100 um (wire_length.tcl) it buffered 286 routed nets whose extracted slew
# was met, in run 19's first try of this stage; here the bound is lifted and
# only slew and capacitance count.
repair_design -slew_margin 5 -cap_margin 5 -max_wire_length 1000 -verbose
repair_timing -setup -setup_margin 5 -verbose
set_dont_use {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_L}
repair_timing -hold -hold_margin 5 -verbose

# The nets on the pins of every new or resized cell
set changed [dict create]
set added 0
set resized 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set touched 0
  if {![dict exists $masters $name]} {
    incr added
    set touched 1
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
    set touched 1
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  if {$touched} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set changed [$net getName] 1
      }
    }
  }
}
set removed [expr {[dict size $masters] + $added - [llength [$block getInsts]]}]
# (fillers are out of both counts: they were taken out before the repair)
puts "ECO cells: $added added, $resized resized, $removed removed, [dict size $changed] nets to route again"

# Legalize the new and resized cells and hold every other cell in place
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
# The placed ECO, kept for a probe of its placement (ECO_STOP=placed ends here)
write_db $::env(RESULTS_DIR)/6_eco_placed.odb
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "placed"} {
  exit
}

# Route the changed nets again, beside the other wires
proc destroy_wires {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
destroy_wires [dict keys $changed]

# The route's violations against a partition's edge (run 19: net14609's M6
# wire within 7 nm of u_slice0's east edge). Each named net is routed again
# with a 0.2 um M6 obstruction outside that edge, over the whole span of the
# net's cells along the edge and 3 um past the violation, which the route
# then keeps clear. (With 3 um to either side of the violation only, run
# 20's third try moved net14609's M6 jog to y 309.0 um, just past the
# strip.) The obstructions are routing aids only and go again after the
# route. The edge repair stage put such strips along every partition edge,
# and its router stopped on an untouched pin (DRT-1231) after two passes of
# 24 min.
set aids {}
set edge_nets {}
set layer [[ord::get_db_tech] findLayer M6]
set strip [ord::microns_to_dbu 0.2]
set reach [ord::microns_to_dbu 3.0]
set report [open $::env(ROUTE_DRC_REPORT)]
set text [read $report]
close $report
foreach {- srcs x1 y1 x2 y2 metal} [regexp -all -inline \
    {srcs: ([^\n]*)\n\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} $text] {
  if {![regexp {inst:(\S+)} $srcs -> name] || ![regexp {net:(\S+)} $srcs -> net_name] || $metal ne "M6"} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [ord::microns_to_dbu [expr {($x1 + $x2) / 2.0}]]
  set y [ord::microns_to_dbu [expr {($y1 + $y2) / 2.0}]]
  if {abs($x - [$box xMax]) < abs($x - [$box xMin])} {
    set left [$box xMax]
    set right [expr {[$box xMax] + $strip}]
  } else {
    set left [expr {[$box xMin] - $strip}]
    set right [$box xMin]
  }
  set low [expr {$y - $reach}]
  set high [expr {$y + $reach}]
  set net [$block findNet $net_name]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set cell [[$iterm getInst] getBBox]
      set low [expr {min($low, [$cell yMin])}]
      set high [expr {max($high, [$cell yMax])}]
    }
  }
  set low [expr {max($low, [$box yMin])}]
  set high [expr {min($high, [$box yMax])}]
  puts "ECO route: M6 strip beside [$inst getName] at x [ord::dbu_to_microns $left] um, y [ord::dbu_to_microns $low] to [ord::dbu_to_microns $high] um, for $net_name"
  lappend aids [odb::dbObstruction_create $block $layer $left $low $right $high]
  lappend edge_nets $net_name
}
set edge_nets [lsort -unique $edge_nets]
destroy_wires $edge_nets

# The router stopped with DRT-1231 on the SE pin of this register, which no
# repair touches, in its second pass after loading the routed top: in run
# 19's edge repair and in this stage's first run (run 20), then on the D
# pin of an ingress holding register in its second run. Their nets are
# routed afresh from the first pass, as every net was in the top's route.
set fresh_nets {}
foreach name {{u_regs.u_count5.value\[14\]$_SDFFE_PP0P_} {u_ingress0.g_hold\[3\].u_second.data\[19\]$_DFF_P_}} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 945 "The register $name is not in the database."
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend fresh_nets [$net getName]
    }
  }
}
destroy_wires $fresh_nets
puts "ECO route: [llength $fresh_nets] nets routed afresh: $fresh_nets"
puts "ECO route: [llength $edge_nets] nets of the route's edge violations routed again beside [llength $aids] M6 strips: $edge_nets"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# The clock tree gave its 246 nets rules of double spacing on every layer
# (CTS_NDR_*). Loaded from the database, their routed wires at the
# registers' M1 and M2 clock pins stand closer than that to the rails: in
# run 20's second try the router stood at 441 violations from its fifth
# pass to its twelfth, when it was stopped, 368 of them on clock nets, most
# of them spacing on M1 and M2. The rules are the tree's preference, not the
# technology's: the route of this stage keeps them off, and the rules of the
# technology LEF still hold.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "ECO route: the double-spacing rule taken off $ndr_nets clock nets"

# The router can stop with DRT-1231 on a pin of a cell that the ECO did not
# touch (run 19's edge repair). Its nets then lose their wires too, and the
# route starts again, at most three times. The pin is read from this run's
# log, since the error's message holds only its number.
set drc_report $::env(REPORTS_DIR)/6_eco_drc.rpt
set log_files [glob -nocomplain $::env(LOG_DIR)/6_eco*.log]
for {set attempt 1} {1} {incr attempt} {
  file delete $drc_report
  if {![catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1} message]} {
    break
  }
  set pins {}
  foreach log_file [glob -nocomplain $::env(LOG_DIR)/6_eco*.log] {
    set handle [open $log_file]
    foreach line [split [read $handle] \n] {
      if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
        lappend pins $pin
      }
    }
    close $handle
  }
  if {$message ne "DRT-1231" || ![llength $pins] || $attempt >= 3} {
    utl::error FLW 941 "Detailed routing stopped: $message"
  }
  set names {}
  foreach pin [lsort -unique $pins] {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 942 "DRT-1231 names $pin, whose cell is not in the database"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend names [$net getName]
      }
    }
  }
  puts "ECO route: DRT-1231 on [lsort -unique $pins]; [llength $names] nets lose their wires, attempt [expr {$attempt + 1}]"
  global_route -start_incremental
  destroy_wires $names
  global_route -end_incremental
}
set violations 0
if {[file exists $drc_report]} {
  set violations [regexp -all -line {^\s*violation type:} [exec cat $drc_report]]
}
foreach aid $aids {
  odb::dbObstruction_destroy $aid
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

set ::slack_report $::env(REPORTS_DIR)/6_eco_after.rpt
source $::env(SLACK_REPORT_TCL)

set summary [open $::env(REPORTS_DIR)/6_eco.rpt w]
puts $summary "Cells added        $added"
puts $summary "Cells resized      $resized"
puts $summary "Cells removed      $removed"
puts $summary "Nets rerouted      [dict size $changed] changed, [llength $edge_nets] at partition edges"
puts $summary "Router violations  $violations"
puts $summary [format "Run time           %.1f min" [expr {([clock seconds] - $start) / 60.0}]]
close $summary
puts [exec cat $::env(REPORTS_DIR)/6_eco.rpt]
if {![design_is_routed]} {
  utl::error FLW 944 "The ECO left nets unrouted."
}
# The routed ECO, whatever its violations: the edge pass (eco_edges.tcl)
# mends those against a partition's edge and writes the stage's database
write_db $::env(RESULTS_DIR)/6_eco_routed.odb
