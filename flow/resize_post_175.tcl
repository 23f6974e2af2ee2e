# Setup repair on the placed design, clocks still ideal
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp
report_worst_slack -max
report_tns
