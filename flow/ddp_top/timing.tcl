# Placed timing

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TIMING_DATABASE)

# Time the functional mode as sign-off does, with the test controls held
read_sdc $::env(PROJECT_DIR)/constraints/ddp_top/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

proc worst {args} {
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $paths]} {
    return "none"
  }
  return [format "%.1f" [get_property [lindex $paths 0] slack]]
}

# Summarize by interface
set report [open $::env(TIMING_REPORT) w]
puts $report "Setup at the slow corner, functional mode, placement parasitics (ps)"
puts $report [format "%-44s %s" "worst slack" [worst]]
puts $report [format "%-44s %s" "descriptor inputs to registers" [worst -from [get_ports {dsc*_valid dsc*_data*}]]]
puts $report [format "%-44s %s" "registers to descriptor outputs" [worst -to [get_ports dsc*_ready]]]
puts $report [format "%-44s %s" "context inputs to registers" [worst -from [get_ports {ctx_req_valid ctx_req_data* ctx_rsp_ready}]]]
puts $report [format "%-44s %s" "registers to context outputs" [worst -to [get_ports {ctx_req_ready ctx_rsp_*}]]]
puts $report [format "%-44s %s" "APB inputs" [worst -from [get_ports apb_*]]]
puts $report [format "%-44s %s" "APB outputs" [worst -to [get_ports apb_*]]]
puts $report [format "%-44s %s" "south inputs" [worst -from [get_ports {dma_ready cpl_ready}]]]
puts $report [format "%-44s %s" "south outputs" [worst -to [get_ports {dma_* cpl_*}]]]
foreach cell [get_cells -filter "ref_name =~ ddp_*"] {
  set partition [get_full_name $cell]
  puts $report [format "%-44s %s" "into $partition" [worst -to [get_pins $partition/*]]]
  puts $report [format "%-44s %s" "out of $partition" [worst -from [get_pins $partition/*]]]
}
close $report

# Add the worst endpoints and the worst paths in full
report_checks -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1 \
  -format end >> $::env(TIMING_REPORT)
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} \
  -digits 1 >> $::env(TIMING_REPORT)
puts "Wrote $::env(TIMING_REPORT)"
puts "worst slack [worst]"
report_tns
