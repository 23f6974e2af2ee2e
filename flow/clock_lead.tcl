# SRAM clock lead against the register mean, one corner a session

source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(LEAD_STAGE)] ? $::env(LEAD_STAGE) : "4_cts"}]
load_design $stage.odb $stage.sdc
set block [ord::get_db_block]

proc ldv_flow_sdc {} {
    if {[info exists ::env(LDV_FLOW_SDC)]} {
        return $::env(LDV_FLOW_SDC)
    }
    return [file join $::env(LDV_FLOW_DIR) ldv_top.flow.sdc]
}

set ::clock_tree_built 1
read_sdc [ldv_flow_sdc]
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
    read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
    estimate_parasitics -placement
}
sta::worst_slack_cmd max

# Like the register mean, each pin's arrival is taken midway between its
# early and late rise.
set corner [lindex $::env(CORNERS) 0]
set mean [mean_clock_arrival clk_core]
set count 0
foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} {
        continue
    }
    set vertex [lindex [[get_pins [$sram getName]/A_CLK] vertices] 0]
    set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
    set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
    if {$late eq "NULL" || $early eq "NULL"} {
        utl::error FLW 940 "[$sram getName]/A_CLK has no clock arrival"
    }
    set arrival [sta::time_sta_ui [expr {([$late arrival] + [$early arrival]) / 2}]]
    puts [format "lead %s %-36s %.3f ns (pin %.3f ns, register mean %.3f ns)" \
        $corner [$sram getName] [expr {$mean - $arrival}] $arrival $mean]
    incr count
}
if {$count == 0} {
    utl::error FLW 941 "no SRAM found"
}
