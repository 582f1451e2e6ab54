# Failing endpoints of the routed top with its extracted parasitics: setup at
# the slow corner and hold at the fast corner, functional constraints, each
# endpoint's worst path, marked 'port' where a top port starts or ends it.
# Port endpoints are listed but not judged: these constraints take the raw
# clock arrivals, not the sign-off's port budgets. This is a probe of the
# flow, not a sign-off check.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PATHS_DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/ddp_top/func.sdc
set_propagated_clock [all_clocks]
foreach {delay corner} {max slow min fast} {
  set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 400 -endpoint_path_count 1 -slack_max 0.0]
  set count 0
  set tns 0.0
  foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set slack [get_property $path slack]
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    set kind "reg"
    if {[string first / $start_name] < 0 || [string first / $end_name] < 0} { set kind "port" }
    puts [format "PATH %s %s %-4s %8.1f %s -> %s" $delay $corner $kind $slack $start_name $end_name]
    if {$kind eq "reg"} { incr count; set tns [expr {$tns + $slack}] }
  }
  puts [format "PATH %s %s register endpoints failing %d TNS %.1f" $delay $corner $count $tns]
  if {[llength $paths] >= 400} {
    utl::error FLW 960 "paths: 400 or more failing endpoints at $corner ($delay); the list is cut off"
  }
}
