# Setup repair on the placed design, with the tree's main offsets modelled
source [file join $::env(LDV_FLOW_DIR) clock_model_175.tcl]
ldv_model_clocks
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp
report_worst_slack -max
report_tns
ldv_unmodel_clocks
