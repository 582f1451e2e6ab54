# Slice timing

# Core clock
if {![info exists clk_period]} {
    set clk_period 833
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they take 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# Drivers and loads at the top
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set port_stage 150
set budget [expr {$clk_period - 25 - $port_stage}]

# The reset and the test controls have no port register and fan out to
# every register, so the partition keeps the larger share for their trees.
set control_budget 300

# Requests from the hubs
set_input_delay {*}$outside -max $budget [get_ports {req_valid req_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {req_valid req_data[*]}]
set_output_delay {*}$outside -max $budget [get_ports req_ready]
set_output_delay {*}$outside -min 0 [get_ports req_ready]

# Commands to the completion partition
set_output_delay {*}$outside -max $budget [get_ports {cmd_valid cmd_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cmd_valid cmd_data[*]}]
set_input_delay {*}$outside -max $budget [get_ports cmd_ready]
set_input_delay {*}$outside -min 0 [get_ports cmd_ready]

# Responses to the context hub
set_output_delay {*}$outside -max $budget [get_ports {rsp_valid rsp_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {rsp_valid rsp_data[*]}]
set_input_delay {*}$outside -max $budget [get_ports rsp_ready]
set_input_delay {*}$outside -min 0 [get_ports rsp_ready]

# Exceptions, ECC events and error injection
set_output_delay {*}$outside -max $budget [get_ports {exc_valid exc_code[*] ecc_fix}]
set_output_delay {*}$outside -min 0 [get_ports {exc_valid exc_code[*] ecc_fix}]
set_input_delay {*}$outside -max $budget [get_ports {inj_arm inj_group[*] inj_double}]
set_input_delay {*}$outside -min 0 [get_ports {inj_arm inj_group[*] inj_double}]

# Core reset, synchronized at the top
set_input_delay {*}$outside -max $control_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan
set_input_delay {*}$outside -max $control_budget [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max $control_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
