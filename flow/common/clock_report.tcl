# Clock tree report

# Write the insertion delay and the skew of every clock at each corner. The
# latency report gives the shortest and longest insertion delay to any
# register or SRAM clock pin.
set file [open $::clock_report w]
close $file
foreach corner [sta::scenes] {
  set file [open $::clock_report a]
  puts $file "Insertion delay and skew at the $corner corner"
  close $file
  report_clock_latency -scenes $corner -digits 1 >> $::clock_report
  report_clock_skew -setup -scenes $corner -digits 1 >> $::clock_report
  report_clock_skew -hold -scenes $corner -digits 1 >> $::clock_report
}
puts "Clock tree report, written to $::clock_report"
puts [string trimright [exec cat $::clock_report]]
