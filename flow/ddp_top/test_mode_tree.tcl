# Buffer tree of test_mode
#
# The flow holds test_mode at 0, so neither the port buffers nor
# repair_design touch its net, which runs from the west edge to the five
# partitions and the reset bypass: 1,838 ps of slew at the clock tree stage.
# Lift the case analysis, put a buffer at the pin, let repair_design build
# the tree, and hold the pin at 0 again.

set port [get_ports test_mode]
set box [[lindex [[[ord::get_db_block] findBTerm test_mode] getBPins] 0] getBBox]
unset_case_analysis $port
insert_buffer -buffer_cell $::env(SCAN_PORT_BUFFER) -net test_mode \
  -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
  -buffer_name test_mode_buffer -net_name test_mode_buffered
estimate_parasitics -placement
repair_design
set_case_analysis 0 $port
puts "test_mode: buffered at its pin and repaired with the case analysis lifted"
