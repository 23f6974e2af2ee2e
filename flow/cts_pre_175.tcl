# Clock gate copies near their registers, then the release's SRAM clock detach
source [file join $::env(LDV_FLOW_DIR) gate_clone.tcl]
source [file join $::env(LDV_FLOW_DIR) cts_sram_detach.tcl]
