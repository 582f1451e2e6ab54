# Completion partition timing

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
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Drivers and loads at the top
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
# Each delay is the usable period less the partition's own share of it.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
# The budgets are delays of the functional cycle. Shift keeps them at its
# 10 ns period, since the logic outside is no slower there. Scaled with the
# period, they left the data pins 225 ps inside a 10 ns cycle, which failed
# shift setup at cmd0_data (run 6).
set usable [expr {833 - 25}]

# Data inputs come straight from top-level registers, so they change no
# earlier than the fastest register's clock to output at the fast corner
# (SDFHx1 in SLVT, 22.9 ps, less the 5% early derate). Hold at these pins is
# the top's to repair against this partition's views, and flat timing checks
# the whole path. Their share of the cycle here is 200 ps, enough for the
# hold buffers that the late port registers still need.
set register_min 20
set data_share 200

# Commands from the slices
# cmd*_valid enables a clock gate, and each cmd*_ready flop also drives the
# FIFO's own logic, so both take more than the data.
set_input_delay {*}$outside -max [expr {$usable - $data_share}] [get_ports {cmd*_data[*]}]
set_input_delay {*}$outside -max [expr {$usable - 250}] [get_ports {cmd*_valid}]
set_input_delay {*}$outside -min $register_min [get_ports {cmd*_valid cmd*_data[*]}]
set_output_delay {*}$outside -max [expr {$usable - 250}] [get_ports {cmd*_ready}]
set_output_delay {*}$outside -min 0 [get_ports {cmd*_ready}]

# Placement commands to the south pins
# The dma_ and cpl_ registers drive the top's south pins. Outside stand the
# pins' own 420 ps and 100 ps for the top wire and pin buffers below u_cmpl.
# The two readies come straight from the pins, whose minimum is 0 against the
# top's mean arrival. This partition's own hold repair covers the spread of
# its registers around its own mean, and the top places that mean within
# 10 ps of its own by advancing the clock pin, so they take -10 ps. With 0 and
# a top tree that clocked u_cmpl late, flat hold missed by 63 ps at dma_ready
# (run 6). A deeper minimum cannot be met here: the port registers spread
# 40 ps around the mean, and the hold buffers that it needs at the fast corner
# broke setup at the slow one.
set pin_min -10
set_output_delay {*}$outside -max 520 [get_ports {dma_valid dma_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {dma_valid dma_data[*]}]
set_input_delay {*}$outside -max 520 [get_ports dma_ready]
set_input_delay {*}$outside -min $pin_min [get_ports dma_ready]

# Completions to the south pins
set_output_delay {*}$outside -max 520 [get_ports {cpl_valid cpl_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cpl_valid cpl_data[*]}]
set_input_delay {*}$outside -max 520 [get_ports cpl_ready]
set_input_delay {*}$outside -min $pin_min [get_ports cpl_ready]

# Evict events to the context hub
set_output_delay {*}$outside -max [expr {$usable - 200}] [get_ports {evt_valid evt_handle[*]}]
set_output_delay {*}$outside -min 0 [get_ports {evt_valid evt_handle[*]}]

# ECC events
set_output_delay {*}$outside -max [expr {$usable - 150}] [get_ports {ecc_fix ecc_err}]
set_output_delay {*}$outside -min 0 [get_ports {ecc_fix ecc_err}]

# Error injection
set_input_delay {*}$outside -max [expr {$usable - $data_share}] [get_ports {inj_arm inj_slice[*] inj_double}]
set_input_delay {*}$outside -min $register_min [get_ports {inj_arm inj_slice[*] inj_double}]

# Core reset, synchronized at the top
# The reset and the test controls have no port register and reach every
# register through the reset bypass and the scan enable tree, so the top
# gets a fixed 300 ps and the partition keeps the rest for those trees.
set_input_delay {*}$outside -max 300 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan
set_input_delay {*}$outside -max 300 [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max 300 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
