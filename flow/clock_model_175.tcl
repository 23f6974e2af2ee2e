# Clock arrivals ahead of the tree
# With ideal clocks every SRAM read misses, since its lead comes with the
# tree, and every clock gate looks as late as its registers. Until the tree
# exists, SRAM clock pins run SRAM_CLOCK_LEAD less 0.1 ns ahead and gates
# 0.5 ns ahead (a gate copy's own tree of two or three buf_16 and the gate).
proc ldv_model_clocks {} {
    set_clock_latency [expr {0.1 - $::env(SRAM_CLOCK_LEAD)}] [get_pins -hierarchical */A_CLK]
    set_clock_latency -0.5 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] -filter "lib_pin_name == CLK"]
}

proc ldv_unmodel_clocks {} {
    unset_clock_latency [get_pins -hierarchical */A_CLK]
    unset_clock_latency [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] -filter "lib_pin_name == CLK"]
}
