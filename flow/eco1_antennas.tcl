# Antenna diodes of the release 1.2 ECO, after the timing ECO
#
# repair_antennas crashed on this database (signal 11 in
# RepairAntennas::setDiodeLoc), in the ECO sessions and in a fresh one that
# only loaded it, so the timing ECO runs here with
# MAX_REPAIR_ANTENNAS_ITER_DRT = 0 and the diodes are placed by hand: one
# sg13g2_antennanp beside each gate pin that check_antennas reports, in room
# freed from filler and decap cells, and the nets are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set report $::env(REPORTS_DIR)/5_7_eco1_antennas.rpt
set diodes 0

for {set round 0} {$round < 3} {incr round} {
    check_antennas -report_file $report
    set violations {}
    set net ""
    set pin ""
    set channel [open $report]
    foreach line [split [read $channel] \n] {
        if {[regexp {^Net: (\S+)} $line -> net]} {
            set pin ""
        } elseif {[regexp {^\s+Pin:\s+(\S+)/(\S+) } $line -> inst_name pin_name]} {
            set pin [list $net $inst_name $pin_name]
        } elseif {[string match *VIOLATED* $line] && $pin ne "" && [lsearch -exact $violations $pin] < 0} {
            lappend violations $pin
        }
    }
    close $channel
    puts "ECO1 antennas: round $round, [llength $violations] gate pins over the ratio"
    if {![llength $violations]} {
        break
    }

    set placed [dict create]
    foreach inst [$block getInsts] {
        dict set placed [$inst getName] 1
    }
    global_route -start_incremental
    set nets {}
    foreach violation $violations {
        lassign $violation net_name inst_name pin_name
        set inst [$block findInst $inst_name]
        set net [$block findNet $net_name]
        if {$inst eq "NULL" || $net eq "NULL"} {
            utl::error FLW 980 "eco1_antennas.tcl: no $inst_name or $net_name in the database"
        }
        set sinks 0
        foreach term [$net getITerms] {
            if {![$term isOutputSignal]} {
                incr sinks
            }
        }
        if {$sinks >= 8} {
            utl::error FLW 983 "eco1_antennas.tcl: $net_name has $sinks sinks, a diode would pass the fanout limit"
        }
        set diode [odb::dbInst_create $block $diode_master eco1_diode_$diodes]
        incr diodes
        [$diode findITerm A] connect $net
        lappend nets $net

        # room: fill and decap cells within 6 um on the gate's row
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - [ord::microns_to_dbu 6]}]
        set x1 [expr {[$box xMax] + [ord::microns_to_dbu 6]}]
        foreach other [$block getInsts] {
            set name [$other getName]
            if {![string match FILLER_* $name] && ![string match DECAP_* $name]} {
                continue
            }
            set other_box [$other getBBox]
            if {[$other_box yMin] == [$box yMin] && [$other_box xMax] > $x0 && [$other_box xMin] < $x1} {
                dict unset placed $name
                odb::dbInst_destroy $other
            }
        }
        $diode setLocation [$box xMax] [$box yMin]
        $diode setPlacementStatus PLACED
    }

    # only the diodes move
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $placed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach net [lsort -unique $nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco1_antennas.rpt
    detailed_route -output_drc $::env(REPORTS_DIR)/5_7_eco1_antennas_drc.rpt -verbose 1
}
if {[check_antennas]} {
    utl::error FLW 981 "eco1_antennas.tcl: antenna violations are left after 3 rounds"
}
if {![design_is_routed]} {
    utl::error FLW 982 "eco1_antennas.tcl: unrouted nets are left"
}
puts "ECO1 antennas: $diodes diodes placed"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
