# Core reset tree, then the release's placement hook
source [file join $::env(LDV_FLOW_DIR) reset_tree.tcl]
source [file join $::env(LDV_FLOW_DIR) global_place_post.tcl]
