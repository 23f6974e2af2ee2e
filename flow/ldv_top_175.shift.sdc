# Iligan-LDV, 175 MHz grade (release 2.0), scan shift at 25 MHz
# Differs from ldv_top.shift.sdc only in the data transition limit, which is
# 15% of the functional clk_core period.
source /opt/signoff/sdc.tcl

set core_period 40.0
set reg_period 40.0

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 1.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_reg
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
set_clock_uncertainty -setup 1.2 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_reg]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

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

# clk_core ports: samples, velocity, length, core reset and chains 0 to 6
set core_inputs [get_ports {adc_data* rst_core_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {vel_* len_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 12.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 12.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# clk_reg ports: register port, its reset and chain 7
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* rst_reg_n scan_in[7]}]
set reg_outputs [get_ports {reg_ack reg_rdata* scan_out[7]}]
set_input_delay {*}$reg_outside -max 12.0 $reg_inputs
set_input_delay {*}$reg_outside -min 0.0 $reg_inputs
set_output_delay {*}$reg_outside -max 12.0 $reg_outputs
set_output_delay {*}$reg_outside -min 0.0 $reg_outputs

# scan_en reaches the registers of both clocks
set_input_delay {*}$core_outside -max 12.0 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
set_input_delay {*}$reg_outside -max 12.0 -add_delay [get_ports scan_en]
set_input_delay {*}$reg_outside -min 0.0 -add_delay [get_ports scan_en]

# clk_reg to clk_core: the request level enters a two-flop synchronizer, and the
# held address, write flag and data are read only once that level has arrived.
# The clocks stay asynchronous in shift, so each path keeps a bound of one
# clk_core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# No hold check between asynchronous clocks; the bound above stays.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# clk_core to clk_reg: the acknowledge level enters the port's synchronizer, and
# the held response word is read once the acknowledge has arrived.
set_max_delay $reg_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# No hold check between asynchronous clocks; the bound above stays.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
