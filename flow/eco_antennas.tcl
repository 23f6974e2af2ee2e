# Antenna rounds of the timing ECO, after a detailed route
#
# repair_antennas puts a diode on a failing net, but on an ECO's rerouted
# nets the router then often joins the diode above the failing layer, so
# the gate still sees the same metal and the next round adds another diode
# (run r21: one net over the rule after each of ten rounds, a whole
# detailed route of about 16 minutes each). Here each gate pin that
# check_antennas reports gets one sg13g2_antennanp beside it, in room freed
# from decap and filler cells on its row. A pin that still fails with its
# diode, a pin of a macro, and a pin whose net already has 8 loads (a diode
# counts as a load against the kit's fanout limit of 8) get a buffer halfway
# along the wire instead, which parts the metal that the gate sees. Only
# the new cells move; their nets are routed again incrementally.
#
# eco_antenna_rounds block route_args rounds
#   returns the number of diodes and buffers placed; stops with FLW 950 if
#   violations are left after the last round.

proc eco_antenna_free_room {block box placed_name} {
    upvar $placed_name placed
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

proc eco_antenna_violations {report} {
    check_antennas -report_file $report
    if {![file readable $report]} {
        utl::error FLW 951 "eco_antennas.tcl: check_antennas wrote no $report"
    }
    set violations {}
    set net ""
    set pin ""
    set channel [open $report]
    foreach line [split [read $channel] \n] {
        if {[regexp {^Net: (\S+)} $line -> net]} {
            set pin ""
        } elseif {[regexp {^\s+Pin:\s+(\S+)/(\S+) } $line -> inst_name pin_name]} {
            set pin [list $net $inst_name $pin_name]
        } elseif {[string match *VIOLATED* $line]} {
            if {$pin eq ""} {
                utl::error FLW 952 "eco_antennas.tcl: a violation without a net and pin in $report"
            }
            if {[lsearch -exact $violations $pin] < 0} {
                lappend violations $pin
            }
        }
    }
    close $channel
    return $violations
}

proc eco_antenna_rounds {block route_args rounds} {
    set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
    set report $::env(REPORTS_DIR)/5_4_eco_antenna_rounds.rpt
    set seen [dict create]
    set diodes 0
    set buffers 0
    # names stay unique over every call of one session, and over the
    # sessions that edit one database
    if {![info exists ::eco_antenna_cells]} {
        set ::eco_antenna_cells 0
    }
    while {[$block findInst eco_antenna_diode_$::eco_antenna_cells] ne "NULL"
           || [$block findInst eco_antenna_buffer_$::eco_antenna_cells] ne "NULL"} {
        incr ::eco_antenna_cells
    }
    for {set round 0} {$round <= $rounds} {incr round} {
        set violations [eco_antenna_violations $report]
        puts "ECO antennas: round $round, [llength $violations] gate pins over the ratio"
        foreach violation $violations {
            puts "ECO antennas:   [join $violation { }]"
        }
        if {![llength $violations]} {
            return [list $diodes $buffers]
        }
        if {$round == $rounds} {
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
                utl::error FLW 953 "eco_antennas.tcl: no $inst_name or $net_name in the database"
            }
            set box [$inst getBBox]
            set sinks 0
            foreach term [$net getITerms] {
                if {![$term isOutputSignal]} {
                    incr sinks
                }
            }
            if {[dict exists $seen $inst_name/$pin_name] || [[$inst getMaster] isBlock] || $sinks >= 8} {
                set driver ""
                foreach term [$net getITerms] {
                    if {[$term isOutputSignal]} {
                        set driver [$term getInst]
                    }
                }
                if {$driver eq ""} {
                    utl::error FLW 954 "eco_antennas.tcl: $net_name has no driving cell"
                }
                set driver_box [$driver getBBox]
                set x [expr {([$driver_box xMin] + [$box xMin]) / 2}]
                set y [expr {([$driver_box yMin] + [$box yMin]) / 2}]
                insert_buffer -load_pins [get_pins $inst_name/$pin_name] -buffer_cell sg13g2_buf_2 \
                    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                    -buffer_name eco_antenna_buffer_$::eco_antenna_cells \
                    -net_name eco_antenna_net_$::eco_antenna_cells
                incr ::eco_antenna_cells
                set buffer_net [[$inst findITerm $pin_name] getNet]
                set buffer ""
                foreach term [$buffer_net getITerms] {
                    if {[$term isOutputSignal]} {
                        set buffer [$term getInst]
                    }
                }
                if {$buffer eq "" || $buffer_net eq $net} {
                    utl::error FLW 955 "eco_antennas.tcl: no buffer in front of $inst_name/$pin_name"
                }
                puts "ECO antennas:   buffer [$buffer getName] in front of $inst_name/$pin_name"
                incr buffers
                lappend nets $net $buffer_net
                set buffer_box [$buffer getBBox]
                eco_antenna_free_room $block [list [$buffer_box xMin] [$buffer_box yMin] \
                    [$buffer_box xMax] [$buffer_box yMax]] placed
                continue
            }
            dict set seen $inst_name/$pin_name 1
            set diode [odb::dbInst_create $block $diode_master eco_antenna_diode_$::eco_antenna_cells]
            if {$diode eq "NULL"} {
                utl::error FLW 956 "eco_antennas.tcl: no diode eco_antenna_diode_$::eco_antenna_cells"
            }
            incr ::eco_antenna_cells
            incr diodes
            [$diode findITerm A] connect $net
            lappend nets $net
            eco_antenna_free_room $block [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] placed
            $diode setLocation [$box xMax] [$box yMin]
            $diode setPlacementStatus PLACED
            puts "ECO antennas:   diode [$diode getName] beside $inst_name/$pin_name"
        }

        # only the new diodes and buffers move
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
        global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_antennas.rpt
        global_connect
        detailed_route {*}$route_args
    }
    utl::error FLW 950 "eco_antennas.tcl: antenna violations are left after $rounds rounds"
}
