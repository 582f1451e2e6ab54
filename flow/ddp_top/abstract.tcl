# Partition abstract

# Read one corner only. With two corners loaded, write_timing_model gives the
# fast view the slow clock-to-output and hides hold misses at the top.
foreach library $::env(ABSTRACT_LIBS) {
  read_liberty $library
}
read_db $::env(ABSTRACT_ODB)
set block [ord::get_db_block]
set cell [$block getName]
puts "abstract: $cell at the $::env(ABSTRACT_CORNER) corner from $::env(ABSTRACT_ODB)"

# Read the partition's constraints without their input drivers, because
# write_timing_model counts the clock port's driving cell into every arc and
# makes the top's hold look better. set_drive 0 after reading them left the
# clock tree arcs 10 ps longer and the hold constraints 7 ps shorter.
set copies $::env(ABSTRACT_DIR)/sdc_${cell}_$::env(ABSTRACT_CORNER)
file mkdir $copies
foreach sdc $::env(ABSTRACT_SDC) {
  foreach file [glob [file dirname $sdc]/*.sdc] {
    set channel [open $file]
    set text [read $channel]
    close $channel
    regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text
    set channel [open $copies/[file tail $file] w]
    puts -nonewline $channel $text
    close $channel
  }
  read_sdc $copies/[file tail $sdc]
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Take routed parasitics where they exist
if {[info exists ::env(ABSTRACT_SPEF)] && [file exists $::env(ABSTRACT_SPEF)]} {
  read_spef $::env(ABSTRACT_SPEF)
} else {
  estimate_parasitics -placement
}

# Use the built tree's latency, if any
set tree 0
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[string match "BUF*" [[[$iterm getInst] getMaster] getName]]} { set tree 1 }
}
if {$tree} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# Write the views
file mkdir $::env(ABSTRACT_DIR)
set library_name "${cell}_$::env(ABSTRACT_CORNER)"
write_timing_model -library_name $library_name -cell_name $cell $::env(ABSTRACT_DIR)/$library_name.lib

# Give each output that a tie cell drives its constant value. The model has
# no arc for such a pin, so the top would take whatever it drives for an
# unconstrained endpoint, while flat timing sees the tie cell.
set constants {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal] && [regexp {^TIE(HI|LO)} [$master getName] -> level]} {
      dict set constants [$bterm getName] [expr {$level eq "HI" ? 1 : 0}]
    }
  }
}
set path $::env(ABSTRACT_DIR)/$library_name.lib
set file [open $path]
set liberty [read $file]
close $file
dict for {pin value} $constants {
  set start [string first "pin(\"$pin\")" $liberty]
  set direction [string first "direction : output;" $liberty $start]
  set end [expr {$direction + [string length "direction : output;"] - 1}]
  set liberty [string replace $liberty $end $end ";\n      function : \"$value\";"]
}

# Before the partition has its tree, its clock net is one unbuffered wire,
# and the model would hand the top two or three nanoseconds of clock tree
# path. Drop those arcs, so that the partition is clocked ideally like the top.
if {!$tree} {
  set dropped 0
  while {[regexp -indices {_clock_tree_path;} $liberty found]} {
    set start [string last "timing() \{" $liberty [lindex $found 0]]
    set depth 0
    for {set index [string first "\{" $liberty $start]} {$index < [string length $liberty]} {incr index} {
      switch -- [string index $liberty $index] {
        "\{" { incr depth }
        "\}" { if {[incr depth -1] == 0} { break } }
      }
    }
    set start [expr {[string last "\n" $liberty $start] + 1}]
    set liberty [string replace $liberty $start [expr {$index + 1}]]
    incr dropped
  }
  puts "abstract: dropped $dropped clock tree path arcs of the unbuffered clock"

  # Give each clock pin the input capacitance of the kit's clock buffer. The
  # unbuffered clock net loads the pin with up to 2 pF, and the top's tree
  # builder would then delay every top register by nanoseconds to match the
  # partitions.
  set buffer_pin [lindex [get_lib_pins */BUFx12_ASAP7_75t_L/A] 0]
  set buffer_capacitance [format "%.4f" [get_property $buffer_pin capacitance]]
  set clock_pins [regsub -all {(clock : true;\s*capacitance : )[0-9.]+} $liberty "\\1$buffer_capacitance" liberty]
  puts "abstract: gave $clock_pins clock pins $buffer_capacitance fF"
}
set file [open $path w]
puts -nonewline $file $liberty
close $file
puts "abstract: wrote $path with [dict size $constants] constant outputs"
# Write the LEF once, with the slow view
if {$::env(ABSTRACT_CORNER) eq "slow"} {
  set lef_path $::env(ABSTRACT_DIR)/$cell.lef
  write_abstract_lef -bloat_occupied_layers $lef_path

  # Widen each obstruction to the whole outline. The bloated obstruction stops
  # at the outermost shapes and leaves strips of the core margin open, where
  # the top's router would take tracks inside the partition.
  set die [$block getDieArea]
  set outline "RECT  0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]] ;"
  set file [open $lef_path]
  set lef [read $file]
  close $file
  set start [string first "  OBS\n" $lef]
  set end [string first "  END\n" $lef $start]
  regsub -all {RECT +[-0-9.]+ [-0-9.]+ [-0-9.]+ [-0-9.]+ ;} [string range $lef $start $end] $outline obstructions
  set lef [string replace $lef $start $end $obstructions]
  set file [open $lef_path w]
  puts -nonewline $file $lef
  close $file
  puts "abstract: wrote $lef_path"
}
