# SRAM clock pins off clk_core while the tree is built

# The tree builder would balance the SRAMs against the registers. They are
# clocked ahead of them by a branch of their own after the tree, so their
# clock pins leave the net here.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        [$inst findITerm A_CLK] disconnect
    }
}
