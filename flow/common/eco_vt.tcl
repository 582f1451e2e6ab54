# Threshold-voltage ECO on the routed level
#
# The last few setup misses after the timing ECO passes are closed by
# swapping cells on the failing paths to their SLVT flavour. The three
# flavours of a cell share its layout apart from the implant, so the swap
# moves no cell and no pin, and the routed wires stand as they are: only
# the final report (extraction) and the GDS are made again. A cell is
# swapped only where its SLVT master has the same size. Clock-network
# cells, registers and clock gates are left as they are, so the tree and
# its arrivals do not change.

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
set ::clock_tree_built 1
source $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]

set ::slack_report $::env(REPORTS_DIR)/6_eco_before.rpt
source $::env(SLACK_REPORT_TCL)

# The setup margin that the swap aims for, in ps. The extracted parasitics
# of the nets stay those of the final report, so the swap's slack stands
# for sign-off's apart from the swapped cells' input pins.
set margin $::env(ECO_VT_MARGIN)

# The clock network: every buffer, inverter and clock gate reached from a
# clock port through buffers, inverters and clock gates. The paths that the
# timer reports hold the clock pins too, since the clocks are propagated.
set block [ord::get_db_block]
set clock_cells [dict create]
set nets {}
foreach port {clk pclk} {
  set bterm [$block findBTerm $port]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    lappend nets [$bterm getNet]
  }
}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    set cell [[sta::find_instance $name] liberty_cell]
    set master [[$inst getMaster] getName]
    if {[dict exists $clock_cells $name] || $cell eq "NULL"} {
      continue
    }
    if {[$cell is_buffer] || [$cell is_inverter] || [string match ICG* $master]} {
      dict set clock_cells $name 1
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
}
puts "Vt swap: [dict size $clock_cells] clock-network cells left as they are"

set block [ord::get_db_block]
set swapped {}
for {set pass 1} {$pass <= 6} {incr pass} {
  set candidates [dict create]
  set ends [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $margin]
  foreach path_end $ends {
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL"} {
        continue
      }
      set name [get_full_name $inst]
      set cell [$inst liberty_cell]
      set db_inst [sta::sta_to_db_inst $inst]
      if {$cell eq "NULL" || [dict exists $clock_cells $name]} {
        continue
      }
      set master [$db_inst getMaster]
      set master_name [$master getName]
      if {[$master getType] ne "CORE" || [string match ICG* $master_name] || [string match *DFF* $master_name]
          || [string match SDF* $master_name] || [string match *DLL* $master_name]} {
        continue
      }
      if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master_name -> stem]} {
        continue
      }
      set slvt [odb::dbDatabase_findMaster [ord::get_db] ${stem}_ASAP7_75t_SL]
      if {$slvt eq "NULL" || [$slvt getWidth] != [$master getWidth] || [$slvt getHeight] != [$master getHeight]} {
        continue
      }
      dict set candidates $name ${stem}_ASAP7_75t_SL
    }
  }
  if {![dict size $candidates]} {
    break
  }
  dict for {name target} $candidates {
    set inst [$block findInst $name]
    lappend swapped [list $name [[$inst getMaster] getName] $target]
    replace_cell [get_cells $name] [lindex [get_lib_cells */$target] 0]
  }
  puts [format "Vt swap: pass %d, %d endpoints under %.1f ps, %d cells swapped to SLVT" $pass [llength $ends] \
    $margin [dict size $candidates]]
}

# Count the level's SLVT share, which its limit holds to 25% of the cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
}

set ::slack_report $::env(REPORTS_DIR)/6_eco_after.rpt
source $::env(SLACK_REPORT_TCL)

set summary [open $::env(REPORTS_DIR)/6_eco.rpt w]
puts $summary "Cells swapped to SLVT  [llength $swapped]"
foreach row $swapped {
  puts $summary "  [join $row { }]"
}
puts $summary [format "SLVT share             %.2f%% of %d core cells" [expr {100.0 * $slvt / $cells}] $cells]
puts $summary [format "Run time               %.1f min" [expr {([clock seconds] - $start) / 60.0}]]
close $summary
puts [exec cat $::env(REPORTS_DIR)/6_eco.rpt]

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
