# Top level timing

set_units -time ps -capacitance fF

# Clocks
if {![info exists clk_period]} {
  set clk_period 833
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set clk_mean [at_mean_arrival clk]
set pclk_mean [at_mean_arrival pclk]

# West edge descriptors
set dsc_inputs [get_ports {dsc0_valid dsc0_data[*] dsc1_valid dsc1_data[*]}]
set dsc_outputs [get_ports {dsc0_ready dsc1_ready}]
set_input_delay {*}$clk_mean -max 330 $dsc_inputs
set_input_delay {*}$clk_mean -min 0 $dsc_inputs
set_output_delay {*}$clk_mean -max 330 $dsc_outputs
set_output_delay {*}$clk_mean -min 0 $dsc_outputs

# West edge test controls
# They take the descriptor budget of their edge. The flow leaves scan_en and
# test_mode free, so that it also repairs the shift paths.
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$clk_mean -max 330 $test_inputs
set_input_delay {*}$clk_mean -min 0 $test_inputs

# West edge scan ports
# Each port counts from the mean arrival of its own chain's clock, with the
# descriptor budget of its edge.

# Time chains 0 to 14 against clk
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend clk_scan_in "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}
set clk_scan_inputs [get_ports $clk_scan_in]
set clk_scan_outputs [get_ports $clk_scan_out]
set_input_delay {*}$clk_mean -max 330 $clk_scan_inputs
set_input_delay {*}$clk_mean -min 0 $clk_scan_inputs
set_output_delay {*}$clk_mean -max 330 $clk_scan_outputs
set_output_delay {*}$clk_mean -min 0 $clk_scan_outputs

# Relax them at the functional period alone
set shift_period 10000
set shift_cycles [expr {int($shift_period / $clk_period)}]
# The chains are stitched at placement, so before it the scan inputs reach
# no pin and the relaxation is left out.
set stitched [llength [get_pins -quiet -of_objects [get_nets -quiet {scan_in[*]}]]]
if {$shift_cycles > 1 && $stitched > 0} {
  # Give these ports one shift period (twelve clk cycles) and keep their hold
  # checks on the launch edge. They carry data only while scan_en is high,
  # which is shift at 100 MHz. With scan_en at 0 no flop takes SI and nothing
  # outside samples scan_out, but the timer checks both.
  set_multicycle_path -setup $shift_cycles -from $clk_scan_inputs
  set_multicycle_path -hold [expr {$shift_cycles - 1}] -from $clk_scan_inputs
  set_multicycle_path -setup $shift_cycles -to $clk_scan_outputs
  set_multicycle_path -hold [expr {$shift_cycles - 1}] -to $clk_scan_outputs
}

# Time chain 15, which holds the pclk flops alone, against pclk
set pclk_scan_inputs [get_ports {scan_in[15]}]
set pclk_scan_outputs [get_ports {scan_out[15]}]
set_input_delay {*}$pclk_mean -max 330 $pclk_scan_inputs
set_input_delay {*}$pclk_mean -min 0 $pclk_scan_inputs
set_output_delay {*}$pclk_mean -max 330 $pclk_scan_outputs
set_output_delay {*}$pclk_mean -min 0 $pclk_scan_outputs

# South edge placement commands and completions
set south_inputs [get_ports {dma_ready cpl_ready}]
set south_outputs [get_ports {dma_valid dma_data[*] cpl_valid cpl_data[*]}]
set_input_delay {*}$clk_mean -max 420 $south_inputs
set_input_delay {*}$clk_mean -min 0 $south_inputs
set_output_delay {*}$clk_mean -max 420 $south_outputs
set_output_delay {*}$clk_mean -min 0 $south_outputs

# North edge context port
set ctx_inputs [get_ports {ctx_req_valid ctx_req_data[*] ctx_rsp_ready}]
set ctx_outputs [get_ports {ctx_req_ready ctx_rsp_valid ctx_rsp_data[*]}]
set_input_delay {*}$clk_mean -max 375 $ctx_inputs
set_input_delay {*}$clk_mean -min 0 $ctx_inputs
set_output_delay {*}$clk_mean -max 375 $ctx_outputs
set_output_delay {*}$clk_mean -min 0 $ctx_outputs

# North edge APB3
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$pclk_mean -max 4500 $apb_inputs
set_input_delay {*}$pclk_mean -min 0 $apb_inputs
set_output_delay {*}$pclk_mean -max 4500 $apb_outputs
set_output_delay {*}$pclk_mean -min 0 $apb_outputs

# North edge resets
# rst_n and presetn assert asynchronously and are released through the reset
# synchronizers. The input delays only give each one the clock of its domain,
# and the bound below replaces their timing. They name the clock alone: from
# the mean arrival at the port registers, 744 ps at the slow corner, the bound
# of one period would have left 89 ps from the pin to the synchronizers.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]

# Bound both resets to one clk period and drop their hold checks, which the
# synchronizers make meaningless.
set reset_inputs [get_ports {rst_n presetn}]
set_max_delay $clk_period -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Crossings between clk and pclk
# The APB bridge and the registers hand over a request and an acknowledge
# through two-flop synchronizers, with address, data and read data held
# stable meanwhile. Bound every crossing to one clk period, which is less than
# the two cycles that a synchronizer takes, and drop its hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
