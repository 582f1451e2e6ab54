# Placement checks

# Stop on overlaps and on cells off their rows or sites
check_placement -verbose

# Trace each supply net from its pins to every placed instance
foreach net {VDD VSS} {
  puts "Checking the supply of every instance on $net"
  check_power_grid -net $net
}

# Report the slow corner's worst setup endpoints, then their paths
set report $::env(REPORTS_DIR)/3_setup_slow.rpt
puts "Writing the slow corner's setup paths to $report"
report_checks -path_delay max -corner slow -group_path_count 100 -endpoint_path_count 1 \
  -sort_by_slack -format end > $report
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -sort_by_slack -fields {slew cap fanout} -digits 1 >> $report
report_worst_slack -max
report_tns

# Count the cells by threshold voltage
set total 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr total
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "SLVT cells: %d of %d (%.1f%%)" $slvt $total [expr {100.0 * $slvt / $total}]]
