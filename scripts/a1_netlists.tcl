# Netlists for the A1 logic ECO

yosys -import

set level $::env(A1_LEVEL)
set tree $::env(A1_TREE)
set out $::env(A1_OUT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Read the cells and macros as black boxes
proc read_cells {} {
  global lib_dir
  foreach file [glob $lib_dir/asap7sc7p5t_*_SS_nldm_*.lib*] {
    if {[string match *SRAM* $file] || [string match *DFFHQN*X_* $file]} {
      continue
    }
    read_liberty -lib -ignore_miss_func $file
  }
  read_liberty -lib $lib_dir/fakeram_256x64.lib
  read_liberty -lib $lib_dir/fakeram7_128x64.lib
  if {[info exists ::env(A1_ABSTRACTS)]} {
    foreach file $::env(A1_ABSTRACTS) {
      read_liberty -lib $file
    }
  }
}

# Synthesize the patched level to simple gates, flat. Enables and
# synchronous resets are unmapped, so that each flop's D input carries its
# whole next state, and the state machines are encoded as the flow encodes
# them. The top keeps its partitions as the abstracts' black boxes.
puts "a1_netlists: synthesizing $level from $tree/rtl"
read_cells
set shared [concat [glob $tree/rtl/ddp_secded_*.v $tree/rtl/ddp_sram_*.v] \
              $tree/rtl/ddp_clock_gate.v $tree/rtl/ddp_sync.v $tree/rtl/ddp_reset_sync.v]
if {$level eq "ddp_top"} {
  set own [glob $tree/rtl/ddp_top*.v]
} else {
  set own [glob $tree/rtl/${level}*.v]
}
foreach file [lsort -unique [concat $own $shared]] {
  read_verilog -defer -sv $file
}
hierarchy -check -top $level
synth -flatten -top $level -noabc
dffunmap
opt_clean
write_json $out/a1_generic.json

# Read the routed A0 netlist
design -reset
puts "a1_netlists: reading $::env(A1_A0_NETLIST)"
read_cells

# Rename each net that shares its name with a cell, which yosys refuses.
# The plan names nets by their driver pins, so the net names do not matter.
set channel [open $::env(A1_A0_NETLIST)]
set text [read $channel]
close $channel
set wires [regexp -all -inline -line {^\s*wire\s+([A-Za-z_][\w$]*)\s*;} $text]
set cells [regexp -all -inline -line {^\s*[A-Za-z_]\w*\s+([A-Za-z_][\w$]*)\s*\(} $text]
set cell_names {}
foreach {line name} $cells {
  dict set cell_names $name 1
}
set renamed 0
foreach {line name} $wires {
  if {[dict exists $cell_names $name]} {
    set text [regsub -all "(\[\\s(\{,\])${name}(\[\\s),;\}\])" $text "\\1${name}_net\\2"]
    set text [regsub -line "^(\\s*\[A-Za-z_\]\\w*\\s+)${name}_net(\\s*\\()" $text "\\1${name}\\2"]
    incr renamed
  }
}
set copy $out/a0_routed.v
set channel [open $copy w]
puts -nonewline $channel $text
close $channel
puts "a1_netlists: $renamed nets renamed apart from cells of the same name"
read_verilog $copy
hierarchy -top $level
write_json $out/a0_routed.json
puts "a1_netlists: wrote $out/a1_generic.json and $out/a0_routed.json"
