# A1 overlap trim reserve

set project [file normalize [file join [file dirname [info script]] ..]]
set database $::env(A1_DATABASE)
set spef $::env(A1_SPEF)
set sdc [expr {[info exists ::env(A1_SDC)] ? $::env(A1_SDC) : "$project/constraints/ddp_slice/func.sdc"}]
set extra [expr {[info exists ::env(A1_EXTRA_PS)] ? double($::env(A1_EXTRA_PS)) : 0.0}]
puts "a1_reserve: $database at the slow corner, $extra ps added to every reserve"

# Read the slow corner, the routed slice and its parasitics
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  foreach pattern {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $pattern $flavour]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_128x64.lib
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Wire of one hop to a spare cell, from the platform's signal RC in kohm
# and fF per um
set reach 20.0
set channel [open $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
regexp {set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} [read $channel] -> wire_r wire_c
close $channel
set hop_r [expr {$wire_r * $reach}]
set hop_c [expr {$wire_c * $reach}]

# Take the spares' threshold flavour from the layout
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_(\w+)$} [$inst getName] -> kind]} {
    dict lappend spares $kind $inst
  }
}
if {![dict exists $spares ao22]} {
  puts "a1_reserve: no spare cells in $database"
  exit 1
}
regexp {_ASAP7_75t_(\w+)$} [[[lindex [dict get $spares ao22] 0] getMaster] getName] -> flavour
set vt [dict get {R RVT L LVT SL SLVT} $flavour]

# Read a Liberty group from its opening brace
proc braced {text start} {
  set depth 0
  for {set i [string first "\{" $text $start]} {$i < [string length $text]} {incr i} {
    set c [string index $text $i]
    if {$c eq "\{"} {
      incr depth
    } elseif {$c eq "\}" && [incr depth -1] == 0} {
      return [string range $text $start $i]
    }
  }
  error "a1_reserve: unbalanced Liberty group"
}

proc numbers {text} {
  return [regexp -all -inline {[-+]?[0-9.]+(?:[eE][-+]?[0-9]+)?} $text]
}

# Keep each arc of a spare cell as delay and slew tables, and the largest
# input capacitance
proc read_cell {cell} {
  global lib_dir vt
  foreach group {SIMPLE INVBUF AO SEQ} {
    set file [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_*] 0]
    set text [exec zcat -f $file]
    if {[set start [string first "cell ($cell)" $text]] >= 0} {
      break
    }
  }
  if {$start < 0} {
    error "a1_reserve: no Liberty cell $cell"
  }
  set body [braced $text $start]
  set caps [lmap {line value} [regexp -all -inline {\n\s*capacitance : ([0-9.]+);} $body] {set value}]
  set cap [tcl::mathfunc::max 0.0 {*}$caps]
  set arcs {}
  set at 0
  while {[set at [string first "timing ()" $body $at]] >= 0} {
    set timing [braced $body $at]
    incr at [string length $timing]
    foreach {delay slew} {cell_rise rise_transition cell_fall fall_transition} {
      set pair {}
      foreach kind [list $delay $slew] {
        if {[set start [string first "$kind (" $timing]] < 0} {
          continue
        }
        set table [braced $timing $start]
        regexp {index_1 \("([^"]*)"\)} $table -> index1
        regexp {index_2 \("([^"]*)"\)} $table -> index2
        regexp {values \((.*)\)} $table -> values
        lappend pair [list [numbers $index1] [numbers $index2] [numbers $values]]
      }
      if {[llength $pair] == 2} {
        lappend arcs $pair
      }
    }
  }
  return [list $cap $arcs]
}

# Look up a table by input slew and load, extended linearly past its ends
proc lookup {table slew load} {
  lassign $table index1 index2 values
  foreach axis {1 2} value [list $slew $load] {
    set index [set index$axis]
    set k 0
    while {$k < [llength $index] - 2 && $value > [lindex $index $k+1]} {
      incr k
    }
    set k$axis $k
    set f$axis [expr {($value - [lindex $index $k]) / ([lindex $index $k+1] - [lindex $index $k])}]
  }
  set columns [llength $index2]
  set v00 [lindex $values [expr {$k1 * $columns + $k2}]]
  set v01 [lindex $values [expr {$k1 * $columns + $k2 + 1}]]
  set v10 [lindex $values [expr {($k1 + 1) * $columns + $k2}]]
  set v11 [lindex $values [expr {($k1 + 1) * $columns + $k2 + 1}]]
  set low [expr {$v00 + ($v01 - $v00) * $f2}]
  set high [expr {$v10 + ($v11 - $v10) * $f2}]
  return [expr {$low + ($high - $low) * $f1}]
}

set models {}
foreach cell {NAND2xp5 NOR2xp33 INVx1 AO22x1 XOR2xp5 SDFHx1} {
  dict set models $cell [read_cell ${cell}_ASAP7_75t_$flavour]
}

# Delay of a chain of spare gates with the 5% late derate. Each stage is a
# cell and the pins that it drives through one hop, which are inputs of
# the next stage's cell, or flop inputs after the last stage.
proc chain_delay {stages slew} {
  global models hop_r hop_c
  set total 0.0
  foreach stage $stages next [lrange $stages 1 end] {
    lassign $stage cell fanout
    set pin_cap [lindex [dict get $models [expr {$next eq "" ? "SDFHx1" : [lindex $next 0]}]] 0]
    set load [expr {$hop_c + $fanout * $pin_cap}]
    set delay 0.0
    foreach arc [lindex [dict get $models $cell] 1] {
      lassign $arc delay_table slew_table
      if {[set value [lookup $delay_table $slew $load]] > $delay} {
        set delay $value
        set out_slew [lookup $slew_table $slew $load]
      }
    }
    set wire [expr {$hop_r * ($hop_c / 2.0 + $fanout * $pin_cap)}]
    set total [expr {$total + 1.05 * ($delay + $wire)}]
    set slew $out_slew
  }
  return $total
}

# Collect the D pins of the endpoints whose cones the trim changes
proc flops {pattern {filter .}} {
  set pins {}
  foreach cell [get_cells -quiet $pattern] {
    if {[regexp $filter [get_full_name $cell]]} {
      lappend pins {*}[get_pins -of_objects $cell -filter "lib_pin_name == D"]
    }
  }
  return $pins
}

# The list word holds rcv_nxt in bits 15:0, then a 31-bit slot per hole
# with its valid bit first
set holes [expr {([llength [get_cells entry0_list*]] - 16) / 31}]
set list_bits [list {([0-9]|1[0-5])}]
for {set i 0} {$i < $holes} {incr i} {
  lappend list_bits [expr {16 + 31 * $i}]
}
set select [flops entry0_list* "^entry0_list\\\[([join $list_bits |])\\\]"]
lappend select {*}[flops s5_code* {^s5_code\[[01]\]}]
foreach pattern {s5_in_order* entry0_writeback* entry0_valid*} {
  lappend select {*}[flops $pattern]
}
set start [concat [flops s5_first*] [flops s5_final*]]
set check [concat [flops cancel_q*] [flops exc_valid*] [flops exc_code*] [flops ecc_fix*] \
             [flops u_split.g_entry* {\.entry\[(1|88|89|165)\]}]]
puts [format "a1_reserve: %d endpoints of the in-order select, %d of the placement start, %d of the S5 check" \
        [llength $select] [llength $start] [llength $check]]

proc arrival {pin} {
  set path [sta::vertex_worst_arrival_path [lindex [sta::Pin_vertices $pin] 0] max]
  return [expr {[$path arrival] * 1e12}]
}

proc worst_path {pins {through {}}} {
  set options [expr {$through eq {} ? {} : [list -through $through]}]
  set end [lindex [find_timing_paths {*}$options -to $pins -group_path_count 1] 0]
  if {$end eq ""} {
    return {}
  }
  return [list [get_property $end slack] [get_property [lindex [get_property $end points] end] arrival] \
            [get_property $end points]]
}

# Find the merge's in-order select, the driver behind the buffers in front
# of s5_in_order
set net [sta::sta_to_db_net [get_nets -of_objects [flops s5_in_order*]]]
while {1} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    }
  }
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    break
  }
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      set net [$term getNet]
    }
  }
}
set select_pin [get_pins [$inst getName]/[[$driver getMTerm] getName]]
set select_arrival [arrival $select_pin]

# The trim ORs the start-below-rcv_nxt compare into the select. Its
# arrival is taken as the latest of every net in the fan-in of s5_code
# whose only sources are the first offset, rcv_nxt of both candidate lists
# and the list choice.
proc sources {net} {
  global source_memo
  set name [$net getName]
  if {[dict exists $source_memo $name]} {
    return [dict get $source_memo $name]
  }
  dict set source_memo $name {}
  set found [expr {[llength [$net getBTerms]] ? {port} : {}}]
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      set inst_name [string map {\\ ""} [$inst getName]]
      set group [regsub {(\[\d+\])?\$.*$} $inst_name ""]
      if {[regexp {^(s4_list|entry0_list)\[(\d+)\]} $inst_name -> word bit]} {
        set group $word.[expr {$bit < 16 ? "rcv_nxt" : "slots"}]
      }
      lappend found $group
    } else {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend found {*}[sources [$input getNet]]
        }
      }
    }
  }
  set found [lsort -unique $found]
  dict set source_memo $name $found
  return $found
}

set source_memo {}
set compare_sources {cancel_q entry0_list.rcv_nxt s4_first s4_list.rcv_nxt s4_recent_match}
set compare_arrival $select_arrival
set compare_nets 0
set visit [lmap pin [flops s5_code*] {sta::sta_to_db_net [get_nets -of_objects $pin]}]
set seen {}
while {[llength $visit]} {
  set visit [lassign $visit net]
  if {[dict exists $seen [$net getName]] || [$net isSpecial]} {
    continue
  }
  dict set seen [$net getName] 1
  set found [sources $net]
  if {$found eq $compare_sources} {
    incr compare_nets
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set time [arrival [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]]
        set compare_arrival [expr {max($compare_arrival, $time)}]
      }
    }
  }
  if {[llength [lsearch -all -inline -exact $found s4_first]] == 0} {
    continue
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] && ![[[$term getInst] getMaster] isSequential]} {
      foreach input [[$term getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend visit [$input getNet]
        }
      }
    }
  }
}
set lag [expr {$compare_arrival - $select_arrival}]
puts [format "a1_reserve: in-order select %s at %.1f ps, latest of %d rcv_nxt compare nets at %.1f ps" \
        [get_full_name $select_pin] $select_arrival $compare_nets $compare_arrival]

# Spare chains. The new select is a NAND2 of the old select's complement
# and the inverted compare, and an INVx1 gives its complement to the
# other loads. The start takes that complement into an AO22 per bit. The
# S5 check compares the last offset with the start in XOR2 and four AO22
# levels, ORs in a used-up window with NOR2, and joins the existing logic
# through one AO22.
set slew 40.0
set select_chain [chain_delay {{INVx1 1} {NAND2xp5 8} {INVx1 9}} $slew]
set start_chain [chain_delay {{INVx1 1} {NAND2xp5 8} {INVx1 9} {AO22x1 1}} $slew]
set compare_chain [chain_delay {{XOR2xp5 2} {AO22x1 1} {AO22x1 1} {AO22x1 1} {AO22x1 1} {NOR2xp33 5}} $slew]
set join_chain [chain_delay {{AO22x1 1}} $slew]
puts [format "a1_reserve: spare chains %.1f ps select, %.1f ps start, %.1f ps compare, %.1f ps join" \
        $select_chain $start_chain $compare_chain $join_chain]

# Compare each endpoint's slack with its reserve
set shortest inf
proc verdict {pin slack reserve how} {
  global failures extra shortest
  set reserve [expr {$reserve + $extra}]
  set ok [expr {$slack >= $reserve}]
  if {!$ok} {
    incr failures
  }
  set shortest [expr {min($shortest, $slack - $reserve)}]
  puts [format "  %-4s %-40s slack %7.1f ps  reserve %6.1f ps  %s" [expr {$ok ? "PASS" : "FAIL"}] \
          [get_full_name $pin] $slack $reserve $how]
}

set failures 0
puts "a1_reserve: merge cycle, paths through the in-order select"
foreach pin $select {
  set path [worst_path $pin $select_pin]
  if {$path eq {}} {
    set path [worst_path $pin]
  }
  verdict $pin [lindex $path 0] [expr {$select_chain + max(0.0, $lag)}] "select chain and compare lag"
}

puts "a1_reserve: merge cycle, placement start from the select"
foreach pin $start {
  lassign [worst_path $pin] slack time
  set required [expr {$time + $slack}]
  verdict $pin [expr {$required - $select_arrival}] [expr {$start_chain + max(0.0, $lag)}] \
    "required less select arrival"
}

# The compare starts at the start and last-offset flops. Its result joins
# the page check's logic, and the two cells in front of each endpoint are
# kept after the join.
set launch 0.0
foreach pin [concat [flops s5_first*] [flops s4_last*]] {
  set cell [get_cells -of_objects $pin]
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    set launch [expr {max($launch, [arrival $output])}]
  }
}
set covered [expr {$launch + $compare_chain}]
set earliest inf
foreach pin $check {
  lassign [worst_path $pin] slack time
  set earliest [expr {min($earliest, $time + $slack)}]
}
puts [format "a1_reserve: S5 check, compare result at %.1f ps, endpoints required from %.1f ps" $covered $earliest]
foreach pin $check {
  lassign [worst_path $pin] slack time points
  set rest [expr {$time - [get_property [lindex $points end-4] arrival]}]
  set late [expr {$covered + $join_chain + $rest - $time}]
  verdict $pin $slack [expr {max($join_chain, $late)}] "join, or compare result and the last two cells"
}

# Count the spare gates within reach of the changed flops
set centers {}
foreach pin [concat $select $start $check] {
  set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
  lappend centers [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set counts {}
dict for {kind insts} $spares {
  set count 0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    foreach center $centers {
      if {abs($x - [lindex $center 0]) + abs($y - [lindex $center 1]) <= $reach} {
        incr count
        break
      }
    }
  }
  lappend counts "$count $kind"
}
puts "a1_reserve: spares within $reach um of a changed flop: [join $counts {, }]"

puts [format "a1_reserve: least margin %.1f ps, %d endpoints short" $shortest $failures]
if {$failures} {
  puts "A1 RESERVE FAIL"
  exit 1
}
puts "A1 RESERVE PASS"
