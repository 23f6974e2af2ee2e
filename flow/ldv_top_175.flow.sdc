# Iligan-LDV, 175 MHz grade, flow constraints: functional timing with scan_en free
# The flow copies this file into its results, so the path comes from config.mk.
source [file join $::env(LDV_FLOW_DIR) ldv_top_175.func.sdc]

# Leave scan_en free in the flow, so that the scan shift paths (each flop into
# the next one's scan input) are timed and get hold repair.
unset_case_analysis [get_ports scan_en]

# In shift, scan_en has 40 ns less its 12 ns budget. A clk_core cycle would
# ask for a buffer tree to every scan flop and the scan_out gates within a
# quarter of that, so the flow gives scan_en the shift bound instead.
set_max_delay 28.0 -from [get_ports scan_en]
