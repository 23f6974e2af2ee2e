# Scan replacement with the held words' bound lifted around it
# scan_replace builds the flops anew, which leaves the bound of
# ldv_top_175.func.sdc with an empty -from list, so it is taken off first
# and the constraints are read again after.
unset_path_exceptions -from [get_cells {u_host_port.request_address* u_host_port.request_write* u_host_port.request_data*}] \
    -to [get_clocks clk_core]
source [file join $::env(LDV_FLOW_DIR) scan_replace.tcl]
read_sdc $::env(LDV_FLOW_SDC)
