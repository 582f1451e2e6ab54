# Top level functional mode

# Test controls are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] ddp_top.sdc]

# Scan data of the top's own scan flops
# With scan_en held at 0 above, every scan flop takes D and never SI: each SE
# pin is driven from scan_en through the scan enable buffers, and the spare
# flops' SE is tied low. The kit's scan flops time SI against the clock
# whatever SE is, so without this a scan hop across the die (u_slice3's
# scan_out to the north band, 500 um) reads as a functional miss. The
# sign-off equivalence check holds scan_en at 0 and proves that every register
# then behaves as without the chains, and the shift mode times every hop,
# setup and hold, at the shift period.
# The chains are stitched at placement: the synthesized netlist has no scan
# flops, and the exception is left out there.
set scan_data_pins [get_pins -quiet */SI]
if {[llength $scan_data_pins] > 0} {
  set_false_path -to $scan_data_pins
}
