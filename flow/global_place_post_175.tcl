# Core reset tree, then the release's placement hook
source [file join $::env(LDV_FLOW_DIR) reset_tree.tcl]
source [file join $::env(LDV_FLOW_DIR) global_place_post.tcl]

# Timing-driven placement buffers some SRAM nets, which hides their strip
# cells from the release's hook, so every cell still held is let go here.
set held 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
        incr held
    }
}
puts "SRAM strip: $held more cells free for legalization"
