# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# parasitics from the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_input.spef
read_spef $::env(RESULTS_DIR)/5_4_eco_input.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# state before the edits
set placed_before [dict create]
foreach inst [$block getInsts] {
    dict set placed_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
    dict set pins_before [$net getName] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

# repairs
# On a routed database the repairs estimate from global routes. The guides
# read back miss pins (RSZ-0074, or signal 11), so the global route is made
# afresh first. Inside an incremental global route the repairs overflowed
# the router (GRT-0228), so the route is simply made again after them.
remove_fillers
source [file join $::env(LDV_FLOW_DIR) global_route_layers.tcl]
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_start.rpt
estimate_parasitics -global_routing
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold

# Only new and resized cells may move, so the rest are locked while the
# legalizer runs.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed_before $name] && [$inst getPlacementStatus] eq "PLACED"
            && [lindex [dict get $placed_before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# changed cells and nets
set changed_insts 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed_before $name]
            || [dict get $placed_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        incr changed_insts
    }
}
set changed_nets 0
foreach net [$block getNets] {
    set name [$net getName]
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] != $pins} {
        incr changed_nets
    }
}
puts "ECO: $changed_insts cells new, resized or moved, $changed_nets nets with new pins"

# Routed again only where the repairs touched, the router could not clear the
# old wires around the new ones (1,733 markers left on a small test block).
# Every signal net is therefore routed afresh inside the new guides.
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# detailed route and antenna repair
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if {![design_is_routed]} {
    utl::error FLW 930 "the ECO left unrouted nets"
}

# fill, supplies and the new database
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
