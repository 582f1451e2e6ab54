# Top level constraints for the flow

# Hold test_mode at 0. It is static in every mode, and its bypass of the reset
# synchronizers would otherwise put a path into every register that no mode
# times at the clk period.
set_case_analysis 0 [get_ports test_mode]

# ORFS reads a copy of this file, so find the shared constraints by the project
source $::env(PROJECT_DIR)/constraints/ddp_top/ddp_top.sdc

# scan_en stays free, so that the flow also repairs the shift paths for hold.
# It only switches between shift and capture, so bound its setup to one shift
# period as the shift mode does, in place of one clk period.
set_max_delay 10000 -from [get_ports scan_en]

# A scan hop only carries data in shift, at 10 ns, so drop its setup check at
# the clk period and keep its hold check for the repair.
set_false_path -setup -to [get_pins -quiet */SI]

# The partitions' views give their pins no slew limit, so a net between a
# partition's output and another's input was never buffered: a scan hop from
# u_slice0 to u_slice3 reached 1,408 ps at the clock tree stage. Give every
# pin the kit's 320 ps, the limit that sign-off applies.
set_max_transition 320 [current_design]
