# Flat timing of the hierarchy

set project [file normalize [file join [file dirname [info script]] ..]]
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set parasitics [dict get {slow SS fast FF} $corner]
set report_dir $::env(FLAT_REPORTS)
set path_limit 5000
set levels [list \
  ddp_top $::env(FLAT_TOP) \
  ddp_slice $::env(FLAT_SLICE) \
  ddp_cmpl $::env(FLAT_CMPL)]
set partitions {u_slice0 ddp_slice u_slice1 ddp_slice u_slice2 ddp_slice u_slice3 ddp_slice u_cmpl ddp_cmpl}
puts "flat_timing: mode $mode, corner $corner"

# Check the inputs
set sdc $project/constraints/ddp_top/$mode.sdc
set missing {}
foreach file [list $sdc /opt/signoff/sdc.tcl] {
  if {![file exists $file]} { lappend missing $file }
}
foreach {level dir} $levels {
  foreach file [list $dir/layout/final.v $dir/parasitics/$parasitics.spef] {
    if {![file exists $file]} { lappend missing $file }
  }
}
if {[llength $missing]} {
  puts "flat_timing: missing [join $missing {, }]"
  exit 1
}

# Read the corner's Liberty, every threshold flavour and the SRAMs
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

# Link the three netlists flat
foreach {level dir} $levels {
  read_verilog $dir/layout/final.v
}
link_design ddp_top
puts "flat_timing: linked [llength [get_cells -hierarchical *]] instances"

# Read the parasitics, each partition at its instances
read_spef [dict get $levels ddp_top]/parasitics/$parasitics.spef
foreach {instance level} $partitions {
  read_spef -path $instance [dict get $levels $level]/parasitics/$parasitics.spef
}

# Read the top's constraints after the tree. A database from before the
# tree can only be timed with ideal clocks, which the log states.
set ideal [expr {[info exists ::env(FLAT_IDEAL_CLOCKS)] && $::env(FLAT_IDEAL_CLOCKS)}]
set ::clock_tree_built [expr {!$ideal}]
if {!$ideal} {
  set_propagated_clock [all_clocks]
}
source $sdc
if {$ideal} {
  puts "flat_timing: ideal clocks, for a layout without a clock tree"
} else {
  set_propagated_clock [all_clocks]
}

# Restate the specification's 5% OCV. The SRAMs have a typical view only,
# so they take 10% as in the partitions' own constraints, which the top's
# constraints do not carry.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# Read the top's parasitics again, because loads set after them are timed
# without their wires
read_spef [dict get $levels ddp_top]/parasitics/$parasitics.spef

# Check the annotation
set annotation_file $report_dir/${mode}_${corner}_annotation.rpt
sta::redirect_file_begin $annotation_file
report_parasitic_annotation -report_unannotated
sta::redirect_file_end
set channel [open $annotation_file]
set annotation [read $channel]
close $channel
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  puts "flat_timing: the annotation report could not be read"
  exit 1
}
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial

# Count only the drivers that have a load, since an unused input port has
# no wire to annotate
set loaded {}
foreach line [split [lindex [regexp -inline {Found \d+ unannotated drivers\.\n((?: \S+\n)*)} $annotation] 1] \n] {
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } elseif {[get_pins -quiet $name] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } else {
    lappend loaded $name
    continue
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend loaded $name
  }
}
set unannotated [llength $loaded]
puts "flat_timing: [llength $loaded] loaded drivers without parasitics [lrange $loaded 0 4], $partial in part, listed in $annotation_file"

# Summary figures, in ps
proc to_ps {seconds} {
  return [expr {1e12 * $seconds}]
}
set figures {}
foreach {check side} {setup max hold min} {
  set worst [to_ps [sta::worst_slack_cmd $side]]
  set total [to_ps [sta::total_negative_slack_cmd $side]]
  dict set figures $check [list $worst $total]
  puts [format "FLAT %-5s %-4s %-5s WNS %8.1f ps  TNS %11.1f ps  worst slack %8.1f ps" \
    $mode $corner $check [expr {min(0.0, $worst)}] $total $worst]
}

# Worst paths in full
foreach {check side} {setup max hold min} {
  set file $report_dir/${mode}_${corner}_$check.rpt
  sta::redirect_file_begin $file
  report_checks -path_delay $side -group_path_count 10 -fields {slew cap fanout} -digits 1
  sta::redirect_file_end
}

# Name the level of a pin by its partition instance
proc region {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_slice[0-3]|u_cmpl)/} $name -> instance]} {
    return $instance
  }
  if {[string first / $name] < 0} {
    return port
  }
  return top
}

# Worst slack between each pair of levels over the worst endpoints
foreach {check side} {setup max hold min} {
  set paths [find_timing_paths -path_delay $side -group_path_count $path_limit -endpoint_path_count 1 -sort_by_slack]
  set pairs {}
  foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set key [list [region $start] [region $end]]
    set slack [to_ps [sta::time_ui_sta [get_property $path slack]]]
    if {![dict exists $pairs $key] || $slack < [lindex [dict get $pairs $key] 0]} {
      dict set pairs $key [list $slack [get_full_name $start] [get_full_name $end]]
    }
  }
  puts "Worst $check slack from level to level, over the $path_limit worst endpoints ([llength $paths] found)"
  foreach key [lsort [dict keys $pairs]] {
    lassign $key from to
    lassign [dict get $pairs $key] slack start end
    set kind [expr {$from eq $to ? "inside" : "crossing"}]
    puts [format "  %-8s -> %-8s %-8s %9.1f ps  %s to %s" $from $to $kind $slack $start $end]
    dict set flat_pairs $check $from $to $slack
  }
}

# Compare each level's own figure, where its run has one. The top's own run
# times every path that starts or ends outside the partitions.
puts "Each level alone against flat"
puts "  (flat: paths inside the level, or for the top every path through its own logic or ports; alone: the level's own sign-off worst, ports included)"
foreach {instance level} [concat {top ddp_top} $partitions] {
  set report [dict get $levels $level]/report.json
  foreach check {setup hold} {
    set flat ""
    if {[info exists flat_pairs] && [dict exists $flat_pairs $check]} {
      dict for {from ends} [dict get $flat_pairs $check] {
        dict for {to slack} $ends {
          if {($instance eq "top" && ($from in {top port} || $to in {top port})) || ($from eq $instance && $to eq $instance)} {
            if {$flat eq "" || $slack < $flat} {
              set flat $slack
            }
          }
        }
      }
    }
    set flat [expr {$flat eq "" ? "none in the worst $path_limit" : [format "%.1f ps" $flat]}]
    set own "not reported"
    if {[file exists $report]} {
      set channel [open $report]
      set text [read $channel]
      close $channel
      if {[regexp "\"${check}_slack_${mode}_${process}_ns\":\\s*(-?\[0-9.eE+-\]+)" $text -> value]} {
        set own [format "%.1f ps" [expr {1000.0 * $value}]]
      }
    }
    puts [format "  %-9s %-5s flat %-24s alone %s" $instance $check $flat $own]
  }
}

# Skew of the top's port registers, wherever they sit, against the mean
# clock arrival that the port budgets count from in this flat session. The
# kit's bound is 5% of the period or 30 ps, and the lower of the two is held.
set skew_misses 0
if {!$ideal} {
  set edges {dsc west dma south cpl south ctx north apb north}
  set registers {}
  foreach {direction option ends} {input -from endpoint output -to startpoint} {
    set ports {}
    foreach port [get_ports -filter "direction == $direction" {dsc* dma_* cpl_* ctx_* apb_*}] {
      lappend ports $port
    }
    foreach path [find_timing_paths $option $ports -path_delay max -group_path_count 200000 \
                    -endpoint_path_count [expr {$direction eq "input" ? 1 : 64}] -unique_paths_to_endpoint] {
      set pin [get_full_name [get_property $path $ends]]
      set port [get_full_name [get_property $path [expr {$ends eq "endpoint" ? "startpoint" : "endpoint"}]]]
      set slash [string last / $pin]
      if {$slash > 0 && [regexp {^(dsc|dma|cpl|ctx|apb)} $port -> group]} {
        dict set registers [string range $pin 0 [expr {$slash - 1}]] [dict get $edges $group]
      }
    }
  }
  puts "Skew at the top's port registers, flat"
  dict for {clock pins} [::clock_arrival::latencies] {
    set period [expr {1e12 * [sta::time_ui_sta [get_property [get_clocks $clock] period]]}]
    set bound [expr {min(0.05 * $period, 30.0)}]
    set all {}
    set by_edge {}
    dict for {pin corners} $pins {
      set arrival [expr {1e12 * [lindex [dict values $corners] 0]}]
      lappend all $arrival
      set instance [get_full_name [$pin instance]]
      if {[dict exists $registers $instance]} {
        dict lappend by_edge [dict get $registers $instance] [list $arrival $instance]
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    dict for {edge entries} $by_edge {
      set worst 0.0
      set worst_name ""
      set values {}
      foreach entry $entries {
        lassign $entry arrival instance
        lappend values $arrival
        if {abs($arrival - $mean) >= abs($worst)} {
          set worst [expr {$arrival - $mean}]
          set worst_name $instance
        }
      }
      set ok [expr {abs($worst) <= $bound}]
      if {!$ok} {
        incr skew_misses
      }
      puts [format "  %-4s %s %s edge: %d port registers from %.1f to %.1f ps (mean %.1f), mean of all %d registers %.1f ps, worst %+.1f ps at %s, bound %.1f ps" \
        [expr {$ok ? "PASS" : "FAIL"}] $clock $edge [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $all] $mean $worst $worst_name $bound]
    }
  }
}

# Verdict of this session
set failed 0
foreach check {setup hold} {
  if {[lindex [dict get $figures $check] 0] < 0} {
    set failed 1
  }
}
if {$unannotated > 0} {
  puts "flat_timing: $unannotated drivers have no parasitics"
  set failed 1
}
if {$skew_misses > 0} {
  set failed 1
}
puts [format "FLAT SESSION %s %s %s" $mode $corner [expr {$failed ? "FAIL" : "PASS"}]]
exit $failed
