# A1 logic ECO on the routed level

set start [clock seconds]
set level $::env(A1_LEVEL)
set source $::env(A1_SOURCE)
set out $::env(A1_OUT)
set plan_file $::env(A1_PLAN)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out

# Read the slow corner and the A0 database
suppress_message STA 1212
set lib_dir $platform/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  foreach pattern {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $pattern $flavour]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_128x64.lib
foreach file [expr {[info exists ::env(A1_EXTRA_LIBS)] ? $::env(A1_EXTRA_LIBS) : ""}] {
  read_liberty $file
}
puts "a1_eco: reading $source/6_final.odb"
read_db $source/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc getdef {dictionary key default} {
  if {[dict exists $dictionary $key]} {
    return [dict get $dictionary $key]
  }
  return $default
}

# Record every instance and the pins of every clock net
proc snapshot {} {
  set result {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set result [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $result
}

proc clock_pins {} {
  set result {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      dict set result [$net getName] [lsort [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    }
  }
  return $result
}

# Read the routing of every net from a DEF file
proc def_routes {file} {
  set channel [open $file]
  set routes {}
  set inside 0
  set name ""
  while {[gets $channel line] >= 0} {
    if {[string match "NETS *" $line]} {
      set inside 1
      continue
    }
    if {!$inside} {
      continue
    }
    if {[string match "END NETS*" $line]} {
      break
    }
    if {[regexp {^\s*-\s+(\S+)} $line -> found]} {
      set name $found
      dict set routes $name ""
    } elseif {$name ne "" && [regexp {^\s*\+?\s*(ROUTED|NEW)\s} $line]} {
      dict append routes $name "[string trim $line]\n"
    }
  }
  close $channel
  return $routes
}

set cells_before [snapshot]
set clocks_before [clock_pins]
write_def $out/a0_routes.def
puts "a1_eco: [dict size $cells_before] instances and [dict size $clocks_before] clock nets recorded"

# Judge the spares as the spare map does: free when every input other than
# CLK, SE and SI is tied or open and the output reaches no load but scan
# inputs
proc tied {net} {
  if {$net eq "NULL"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc scan_only {net depth} {
  if {$depth > 8} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
      return 0
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [string match SDF* [$master getName]]} {
      continue
    }
    if {[$master isBlock] && [string match scan_in* $pin]} {
      continue
    }
    if {[regexp {^(BUF|HB)} [$master getName]]} {
      set output [[$iterm getInst] findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [scan_only [$output getNet] [expr {$depth + 1}]]} {
        continue
      }
    }
    return 0
  }
  return 1
}

set free {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_(\w+)$} [$inst getName] -> kind] || $kind eq "tie"} {
    continue
  }
  set usable 1
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $pin ni {CLK SE SI} && ![tied [$iterm getNet]]} {
      set usable 0
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![scan_only [$iterm getNet] 0]} {
      set usable 0
    }
  }
  if {$usable} {
    set box [$inst getBBox]
    dict lappend free [[$inst getMaster] getName] \
      [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}
set kinds {NAND2xp5 nand2 NOR2xp33 nor2 INVx1 inv AO22x1 ao22 XOR2xp5 xor2 SDFHx1 flop}
set free_by_kind {}
dict for {master entries} $free {
  regexp {^(\w+?)_ASAP7} $master -> cell
  dict set free_by_kind $cell $entries
}
puts "a1_eco: free spares [join [lmap {cell kind} $kinds {format "%s %d" $cell [llength [getdef $free_by_kind $cell {}]]}] {, }]"

# Read the plan
proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "a1_eco: no instance $name"
  }
  return $inst
}

set gates {}
set flops {}
set connects {}
set channel [open $plan_file]
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  switch [lindex $line 0] {
    gate {lappend gates [lrange $line 1 end]}
    flop {lappend flops [lrange $line 1 end]}
    connect {lappend connects [lrange $line 1 end]}
    default {error "a1_eco: unknown plan line $line"}
  }
}
close $channel
set needed {}
foreach gate $gates {
  dict incr needed [lindex $gate 1]
}
dict set needed SDFHx1 [llength $flops]
set short {}
dict for {cell count} $needed {
  set have [llength [getdef $free_by_kind $cell {}]]
  puts "a1_eco: $cell $count needed, $have free"
  if {$count > $have} {
    lappend short "$cell ($count needed, $have free)"
  }
}
if {[llength $short]} {
  puts "a1_eco: the plan needs more spares than the level holds: [join $short {, }]"
  puts "A1 ECO FAIL"
  exit 1
}

# Place each new gate where its fixed pins are, then settle the gates that
# only meet other new gates at the mean of their neighbours
proc pin_place {reference} {
  lassign $reference kind a b
  switch $kind {
    pin {
      set box [[find_inst $a] getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
    }
    port {
      set box [[[ord::get_db_block] findBTerm $a] getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
    }
  }
  return {}
}

set fixed {}
set neighbours {}
foreach gate $gates {
  set name [lindex $gate 0]
  foreach {pin reference} [lrange $gate 2 end] {
    set place [pin_place $reference]
    if {$place ne {}} {
      dict lappend fixed $name $place
    } elseif {[lindex $reference 0] eq "new"} {
      dict lappend users [lindex $reference 1] $name
    }
  }
}
foreach gate $gates {
  foreach {pin reference} [lrange $gate 2 end] {
    if {[lindex $reference 0] eq "new" && $pin eq "Y"} {
      dict set source_of [lindex $reference 1] [lindex $gate 0]
    }
  }
}
foreach connect $connects {
  lassign $connect target pin reference
  if {[lindex $reference 0] eq "new" && [dict exists $source_of [lindex $reference 1]]} {
    dict lappend fixed [dict get $source_of [lindex $reference 1]] [pin_place [list pin $target]]
  }
}
dict for {net sinks} [expr {[info exists users] ? $users : {}}] {
  if {[dict exists $source_of $net]} {
    foreach sink $sinks {
      dict lappend neighbours $sink [dict get $source_of $net]
      dict lappend neighbours [dict get $source_of $net] $sink
    }
  }
}
set where {}
foreach gate $gates {
  set name [lindex $gate 0]
  set points [getdef $fixed $name {}]
  if {[llength $points]} {
    dict set where $name [list [tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] [tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] [llength $points]]
  }
}
for {set round 0} {$round < 20} {incr round} {
  set next {}
  foreach gate $gates {
    set name [lindex $gate 0]
    set points [lmap p [getdef $fixed $name {}] {list {*}$p 1}]
    foreach other [getdef $neighbours $name {}] {
      if {[dict exists $where $other]} {
        lassign [dict get $where $other] x y n
        lappend points [list [expr {$x / $n}] [expr {$y / $n}] 1]
      }
    }
    if {[llength $points]} {
      dict set next $name [list [tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] \
                                [tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] [llength $points]]
    }
  }
  set where $next
}

# Bind each gate to the nearest free spare of its type, the gates with
# the most fixed pins first
proc take_spare {cell x y} {
  upvar free_by_kind free_by_kind
  set best -1
  set best_distance inf
  set index 0
  foreach entry [dict get $free_by_kind $cell] {
    lassign $entry inst sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set entry [lindex [dict get $free_by_kind $cell] $best]
  dict set free_by_kind $cell [lreplace [dict get $free_by_kind $cell] $best $best]
  return [list [lindex $entry 0] $best_distance]
}

set bound {}
set order [lsort -integer -decreasing -index 1 [lmap gate $gates {list [lindex $gate 0] [llength [getdef $fixed [lindex $gate 0] {}]]}]]
array set gate_of {}
foreach gate $gates {
  set gate_of([lindex $gate 0]) $gate
}
foreach item $order {
  set name [lindex $item 0]
  set cell [lindex $gate_of($name) 1]
  lassign [getdef $where $name {0 0 0}] x y n
  if {$n == 0} {
    set x 0
    set y 0
    set n 1
  }
  lassign [take_spare $cell [expr {$x / $n}] [expr {$y / $n}]] inst distance
  dict set bound $name $inst
  puts [format "a1_eco: %-12s %-9s takes %-18s %6.1f um from its pins' centre" $name $cell [$inst getName] $distance]
}

# Take a spare flop for each new register, nearest the logic that reads it
set flop_of {}
foreach flop $flops {
  set register [lindex $flop 0]
  set points {}
  foreach gate $gates {
    if {[string first "flop \{$register\}" $gate] >= 0 || [string first "flop $register" $gate] >= 0} {
      set inst [dict get $bound [lindex $gate 0]]
      set box [$inst getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
  set x [expr {[llength $points] ? [tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points] : 0}]
  set y [expr {[llength $points] ? [tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points] : 0}]
  lassign [take_spare SDFHx1 $x $y] inst distance
  dict set flop_of $register $inst
  puts [format "a1_eco: %-24s takes %-18s %6.1f um from its readers' centre" $register [$inst getName] $distance]
}

# Open the routing, then move the spares' inputs from their ties and
# reconnect the changed registers
set top_layer $::env(A1_TOP_LAYER)
set_global_routing_layer_adjustment M2-$top_layer 0.25
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
global_route -start_incremental

set new_nets {}
proc resolve {reference} {
  upvar new_nets new_nets flop_of flop_of
  set block [ord::get_db_block]
  lassign $reference kind a b
  switch $kind {
    new {
      set net [$block findNet $a]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $a]
        lappend new_nets $a
      }
      return $net
    }
    pin {
      set net [[find_inst $a] findITerm $b]
      return [$net getNet]
    }
    port {
      return [[$block findBTerm $a] getNet]
    }
    flop {
      set iterm [[dict get $flop_of $a] findITerm QN]
      if {[$iterm getNet] eq "NULL"} {
        set net [odb::dbNet_create $block a1_[string map {. _ [ _ ] _} $a]]
        $iterm connect $net
        lappend new_nets [$net getName]
      }
      return [$iterm getNet]
    }
  }
  error "a1_eco: cannot resolve $reference"
}

proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL" && [$old isDoNotTouch]} {
    $old setDoNotTouch false
    set keep $old
  }
  $iterm disconnect
  $iterm connect $net
  if {[info exists keep]} {
    $keep setDoNotTouch true
  }
}

# A pin held low takes the nearest spare tie. A spare gate's own input is
# tied already and stays as it is.
set tie_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_tie$} [$inst getName]]} {
    set box [$inst getBBox]
    lappend tie_cells [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}

proc nearest_tie {inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  set best_distance inf
  foreach entry $::tie_cells {
    lassign $entry tie tx ty
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$distance < $best_distance} {
      set best $tie
      set best_distance $distance
    }
  }
  return [[$best findITerm L] getNet]
}

set touched {}
foreach gate $gates {
  set inst [dict get $bound [lindex $gate 0]]
  $inst setDoNotTouch false
  foreach {pin reference} [lrange $gate 2 end] {
    if {$reference eq "const 0"} {
      continue
    }
    set net [resolve $reference]
    rewire $inst $pin $net
    lappend touched [$net getName]
  }
}
foreach flop $flops {
  lassign $flop register pin reference
  set inst [dict get $flop_of $register]
  set net [resolve $reference]
  rewire $inst D $net
  lappend touched [$net getName] [[[$inst findITerm QN] getNet] getName]
}
foreach connect $connects {
  lassign $connect name pin reference
  set inst [find_inst $name]
  set old [[$inst findITerm $pin] getNet]
  if {$reference eq "const 0"} {
    set net [nearest_tie $inst]
  } else {
    set net [resolve $reference]
  }
  rewire $inst $pin $net
  lappend touched [$old getName] [$net getName]
}
set touched [lsort -unique $touched]
puts "a1_eco: [llength $gates] gates and [llength $flops] flops taken, [llength $connects] pins reconnected, [llength $new_nets] new nets, [llength $touched] nets changed"

# Route the changed nets
global_route -end_incremental -congestion_report_file $out/congestion_a1.rpt
set drc_report $out/a1_drc.rpt
file delete $drc_report
set iterations [expr {[info exists ::env(A1_DRT_END_ITER)] ? [list -droute_end_iter $::env(A1_DRT_END_ITER)] : {}}]
if {[catch {detailed_route -output_drc $drc_report -verbose 1 {*}$iterations} message]} {
  puts "a1_eco: detailed routing stopped: $message"
  puts "A1 ECO FAIL"
  exit 1
}
set violations 0
if {[file exists $drc_report]} {
  set violations [regexp -all -line {^\s*violation type:} [exec cat $drc_report]]
}

# Check that no cell was added, removed, resized, moved or turned, and that
# the clock nets keep their pins
set failures {}
set cells_after [snapshot]
set differ 0
dict for {name record} $cells_before {
  if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $record} {
    incr differ
    if {$differ <= 10} {
      puts "a1_eco: instance $name was $record, is [getdef $cells_after $name {missing}]"
    }
  }
}
if {$differ || [dict size $cells_after] != [dict size $cells_before]} {
  lappend failures "$differ instances changed or removed, [dict size $cells_after] against [dict size $cells_before]"
}
if {[clock_pins] ne $clocks_before} {
  lappend failures "the clock nets changed"
}
puts "a1_eco: instances unchanged [expr {$differ == 0}], clock nets unchanged [expr {[clock_pins] eq $clocks_before}]"

# Compare the routing of the nets that the plan did not touch
write_def $out/a1_routes.def
set before [def_routes $out/a0_routes.def]
set after [def_routes $out/a1_routes.def]
set disturbed {}
dict for {name route} $before {
  set plain [string map {\\ ""} $name]
  if {[lsearch -exact $touched $plain] >= 0 || [lsearch -exact $touched $name] >= 0} {
    continue
  }
  if {[getdef $after $name ""] ne $route} {
    lappend disturbed $plain
  }
}
puts "a1_eco: [llength $disturbed] untouched nets rerouted by the detailed router"
foreach name [lrange $disturbed 0 19] {
  puts "a1_eco:   rerouted $name"
}

# Report the spares taken and the new nets' routed length
puts "a1_eco: spares taken"
dict for {name inst} $bound {
  set box [$inst getBBox]
  puts [format "  %-12s %-22s %-22s (%.2f, %.2f)" $name [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
dict for {register inst} $flop_of {
  set box [$inst getBBox]
  puts [format "  %-12s %-22s %-22s (%.2f, %.2f)" $register [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
puts "a1_eco: routed length of the new and reconnected nets"
report_wire_length -net [lmap net $touched {string map {[ \\[ ] \\]} $net}] -detailed_route -file $out/a1_wire_length.csv
catch {puts [exec cat $out/a1_wire_length.csv]}

# Write the A1 database, netlist, parasitics and DEF
write_db $out/6_final.odb
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP|FILL)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog $out/6_final.v -remove_cells $physical
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_final.spef
write_def $out/6_final.def

# Time the new paths at the slow corner with the extracted parasitics
read_spef $out/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(A1_SDC)
set_propagated_clock [all_clocks]

# Time a connect on a gate input at the register inputs behind it
set endpoints {}
foreach connect $connects {
  lassign $connect name pin
  set target [get_pins "[string map {[ \\[ ] \\]} $name]/$pin"]
  if {[[[find_inst $name] getMaster] isSequential]} {
    lappend endpoints $target
  } else {
    lappend endpoints {*}[get_fanout -from $target -endpoints_only -flat]
  }
}
dict for {register inst} $flop_of {
  lappend endpoints [get_pins [$inst getName]/D]
}
set endpoints [lsort -unique $endpoints]
set report [open $out/a1_timing.rpt w]
puts $report "# Generated by flow/common/a1_eco.tcl: A1 new paths at the slow corner"
puts $report [format "%-48s %10s" endpoint "slack (ps)"]
set worst {}
foreach pin $endpoints {
  set slack [get_property $pin slack_max]
  lappend worst [list [get_full_name $pin] $slack]
}
foreach item [lsort -real -index 1 $worst] {
  puts $report [format "%-48s %10.1f" {*}$item]
}
close $report
puts [exec cat $out/a1_timing.rpt]
foreach item [lrange [lsort -real -index 1 $worst] 0 4] {
  report_checks -path_delay max -to [get_pins [string map {[ \\[ ] \\]} [lindex $item 0]]] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $out/a1_paths.rpt
}
report_checks -path_delay max -to [lrange $endpoints 0 end] -group_path_count 5 -digits 1

# Record the counts and the verdict
set minutes [expr {([clock seconds] - $start) / 60.0}]
puts [format "a1_eco: %d router violations, %d untouched nets rerouted, %.1f min" $violations [llength $disturbed] $minutes]
if {$violations > 0} {
  lappend failures "$violations routing violations, listed in $drc_report"
}
if {![design_is_routed]} {
  lappend failures "nets left unrouted"
}
if {[llength $failures]} {
  puts "a1_eco: [join $failures {; }]"
  puts "A1 ECO FAIL"
  exit 1
}
puts "A1 ECO PASS"
