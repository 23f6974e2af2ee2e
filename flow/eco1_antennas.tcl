# Antenna diodes of the release 1.2 ECO, after the timing ECO
#
# repair_antennas crashed on this database (signal 11 in
# RepairAntennas::setDiodeLoc), in the ECO sessions and in a fresh one that
# only loaded it, so the timing ECO runs here with
# MAX_REPAIR_ANTENNAS_ITER_DRT = 0 and the diodes are placed by hand: one
# sg13g2_antennanp beside each gate pin that check_antennas reports, in room
# freed from filler and decap cells, and the nets are routed again. A pin
# that still fails with its diode (the router joined the diode above the
# failing layer) gets a buffer halfway along its wire instead, which halves
# the metal that its gate sees.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set report $::env(REPORTS_DIR)/5_7_eco1_antennas.rpt
set diodes 0
set buffers 0
set seen [dict create]

proc free_room {block box} {
    upvar placed placed
    set x0 [expr {[lindex $box 0] - [ord::microns_to_dbu 6]}]
    set x1 [expr {[lindex $box 2] + [ord::microns_to_dbu 6]}]
    foreach other [$block getInsts] {
        set name [$other getName]
        if {![string match FILLER_* $name] && ![string match DECAP_* $name]} {
            continue
        }
        set other_box [$other getBBox]
        if {[$other_box yMin] == [lindex $box 1] && [$other_box xMax] > $x0 && [$other_box xMin] < $x1} {
            dict unset placed $name
            odb::dbInst_destroy $other
        }
    }
}

for {set round 0} {$round < 4} {incr round} {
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
        set box [$inst getBBox]
        if {[dict exists $seen $inst_name/$pin_name]} {
            # halfway between the net's driver and the gate
            set driver ""
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} {
                    set driver [$term getInst]
                }
            }
            set driver_box [$driver getBBox]
            set x [expr {([$driver_box xMin] + [$box xMin]) / 2}]
            set y [expr {([$driver_box yMin] + [$box yMin]) / 2}]
            insert_buffer -load_pins [get_pins $inst_name/$pin_name] -buffer_cell sg13g2_buf_2 \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name eco1_antenna_buffer_$buffers -net_name eco1_antenna_net_$buffers
            set buffer_net [[$inst findITerm $pin_name] getNet]
            set buffer ""
            foreach term [$buffer_net getITerms] {
                if {[$term isOutputSignal]} {
                    set buffer [$term getInst]
                }
            }
            if {$buffer eq "" || $buffer_net eq $net} {
                utl::error FLW 984 "eco1_antennas.tcl: no buffer in front of $inst_name/$pin_name"
            }
            incr buffers
            lappend nets $net $buffer_net
            set buffer_box [$buffer getBBox]
            free_room $block [list [$buffer_box xMin] [$buffer_box yMin] [$buffer_box xMax] [$buffer_box yMax]]
            continue
        }
        dict set seen $inst_name/$pin_name 1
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
        free_room $block [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        $diode setLocation [$box xMax] [$box yMin]
        $diode setPlacementStatus PLACED
    }

    # only the diodes and buffers move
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
    utl::error FLW 981 "eco1_antennas.tcl: antenna violations are left after 4 rounds"
}
if {![design_is_routed]} {
    utl::error FLW 982 "eco1_antennas.tcl: unrouted nets are left"
}
puts "ECO1 antennas: $diodes diodes and $buffers buffers placed"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
