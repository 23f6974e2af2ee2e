# Spread clock leaves split, then the release's hook (SRAM branches, repair)
source [file join $::env(LDV_FLOW_DIR) clock_spread.tcl]
source [file join $::env(LDV_FLOW_DIR) cts_post.tcl]
