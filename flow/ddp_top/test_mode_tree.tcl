# Buffer tree of test_mode

# Lift the case analysis. The flow holds test_mode at 0, so neither the port
# buffers nor repair_design touch its net, which runs from the west edge to
# the five partitions and the reset bypass (1,838 ps of slew at the clock tree
# stage).
set port [get_ports test_mode]
unset_case_analysis $port

# Build the tree from the port before the pin buffer goes in. repair_design
# walks a list of drivers that the timing-driven placement leaves cached, and
# insert_buffer does not renew it, so a pin buffer put in first is never
# repaired (run 6 kept 1.54 ns of slew at sign-off).
repair_design

# Put a buffer at the pin, ahead of the tree
set box [[lindex [[[ord::get_db_block] findBTerm test_mode] getBPins] 0] getBBox]
insert_buffer -buffer_cell $::env(SCAN_PORT_BUFFER) -net test_mode \
  -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
  -buffer_name test_mode_buffer -net_name test_mode_buffered

# Repair the pin buffer's net. The buffers of the first repair renewed the
# list, so this pass sees the pin buffer.
estimate_parasitics -placement
repair_design

# Hold the pin at 0 again
set_case_analysis 0 $port
puts "test_mode: tree built with the case analysis lifted, then buffered at the pin"
