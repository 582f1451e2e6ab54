# Top level scan shift mode

# Shift runs with scan enable and test mode held high at 100 MHz. The reset
# synchronizers are then bypassed and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

set clk_period 10000
source [file join [file dirname [info script]] ddp_top.sdc]
