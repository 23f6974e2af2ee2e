# Iligan-LDV, 175 MHz grade (release 2.0), functional mode
# Differs from ldv_top.func.sdc in the clk_core period, the data transition
# limit at 15% of it, and the bound on the held request words (doc/plan.rst,
# The 175 MHz grade).
source /opt/signoff/sdc.tcl

set core_period 5.714
set reg_period 40.0

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.21 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_reg
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
set_clock_uncertainty -setup 1.2 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_reg]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan shift is off in this mode, which also holds every clock gate's test
# enable low, so the gates pass the clock only on their functional enable.
set_case_analysis 0 [get_ports scan_en]

# drivers, loads and derates
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Data transitions stay under 15% of the clk_core period. The SRAM inputs
# keep their own, lower Liberty limit.
set_max_transition 0.857 [current_design]

set core_outside [at_mean_arrival clk_core]
set reg_outside [at_mean_arrival clk_reg]

# west edge, ADC samples
set_input_delay {*}$core_outside -max 2.9 [get_ports adc_data*]
set_input_delay {*}$core_outside -min 0.0 [get_ports adc_data*]

# east edge, velocity word and length pulses
set_output_delay {*}$core_outside -max 3.6 [get_ports {vel_* len_*}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {vel_* len_*}]

# north edge, register port
set_input_delay {*}$reg_outside -max 18.0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$reg_outside -min 0.0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$reg_outside -max 18.0 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {reg_ack reg_rdata*}]

# south edge, scan ports; chain 7 is the clk_reg chain, chains 0 to 6 are clk_core
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 2.9 $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max 3.6 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$reg_outside -max 2.9 [get_ports {scan_in[7]}]
set_input_delay {*}$reg_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$reg_outside -max 3.6 [get_ports {scan_out[7]}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {scan_out[7]}]

# scan_en reaches the registers of both clocks
set_input_delay {*}$core_outside -max 2.9 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
set_input_delay {*}$reg_outside -max 2.9 -add_delay [get_ports scan_en]
set_input_delay {*}$reg_outside -min 0.0 -add_delay [get_ports scan_en]

# clk_reg to clk_core: the request level enters a two-flop synchronizer, and the
# held address, write flag and data are read only once that level has arrived.
# Each path is bounded by one clk_core period instead of being timed against an
# unrelated clk_reg edge.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# No hold check between asynchronous clocks; the bound above stays.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# The held words themselves (address, write flag, data) change at the
# clk_reg edge that raises the request level, and are cleared one clk_reg
# edge after a port reset drops it. u_regs reads them while the
# synchronized request is pending, from the second clk_core edge after the
# synchronizer's first stage took the level, and at a capture or log read's
# read_done, at most 9 clk_core periods after that, while a clear comes 14
# periods after it at this ratio. Counted from the launch edge, every read
# leaves two clk_core periods whatever the level's own path
# (formal/handshake.sby, clk_reg at 5 to 8 clk_core periods).
set held_words [get_cells {u_host_port.request_address* u_host_port.request_write* u_host_port.request_data*}]
set_max_delay [expr {2 * $core_period}] -ignore_clock_latency -from $held_words -to [get_clocks clk_core]

# clk_core to clk_reg: the acknowledge level enters the port's synchronizer, and
# the held response word is read once the acknowledge has arrived, so each path
# is bounded by one clk_reg period.
set_max_delay $reg_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# No hold check between asynchronous clocks; the bound above stays.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# The resets are asynchronous at their pins and enter two-flop reset
# synchronizers, so each is bounded by one period of its own clock.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
# An asynchronous input has no hold check; the bound above stays.
set_false_path -hold -from [get_ports rst_core_n]
# Same bound for the register port reset, in clk_reg.
set_max_delay $reg_period -ignore_clock_latency -from [get_ports rst_reg_n]
# An asynchronous input has no hold check; the bound above stays.
set_false_path -hold -from [get_ports rst_reg_n]
