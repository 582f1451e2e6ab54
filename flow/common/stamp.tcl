# Stage stamp

set stage $::env(STAMP_STAGE)
set work [string trimright $::env(WORK_HOME) /]

# Take the settings that ORFS lists for this stage or for every stage, and
# those it knows without a stage. One of our stages can cover several of
# ORFS's (global and detailed routing). The caller adds settings of its own.
set names $::env(STAMP_VARIABLES)
set listed 0
set variables [open $::env(SCRIPTS_DIR)/variables.yaml]
while {[gets $variables line] >= 0} {
  if {[regexp {^([A-Za-z0-9_]+):\s*$} $line -> name]} {
    lappend names $name
    set listed 0
  } elseif {[regexp {^  stages:} $line]} {
    set names [lrange $names 0 end-1]
    set listed 1
  } elseif {$listed && [regexp {^    - (.+)$} $line -> used]} {
    if {$used in $stage || $used eq "All stages"} {
      lappend names $name
    }
  } elseif {![string match "    *" $line]} {
    set listed 0
  }
}
close $variables
set names [lsort -unique $names]

# Write each setting with paths made relative, and the content of each file
# that it names. Files in the build folder are the stages' own results.
proc relative {text} {
  return [string map [list $::env(PROJECT_DIR) <project> $::env(FLOW_HOME) <orfs>] $text]
}
set inputs [list "stage $stage" "openroad [ord::openroad_version]"]
if {$stage eq "synth"} {
  lappend inputs "yosys [exec $::env(YOSYS_EXE) -V]"
}
foreach name $names {
  if {![info exists ::env($name)] || [string first $work $::env($name)] == 0} {
    continue
  }
  set value $::env($name)
  lappend inputs "$name = [relative $value]"
  foreach word $value {
    if {[file isfile $word] && ![string match $work/* $word]} {
      lappend inputs "  [lindex [exec sha256sum $word] 0] [relative $word]"
    }
  }
}
if {$::env(STAMP_PREVIOUS) ne ""} {
  set previous [open $::env(STAMP_PREVIOUS)]
  lappend inputs "previous [string trim [read $previous]]"
  close $previous
}

# Keep the list beside the key so that a rerun can be explained
set listing [open $::env(STAMP_KEY).inputs w]
puts $listing [join $inputs \n]
close $listing
set key [open $::env(STAMP_KEY) w]
puts $key [lindex [exec sha256sum $::env(STAMP_KEY).inputs] 0]
close $key
puts "Stamp of $stage: [llength $names] settings checked"
