# Timing ECO on the routed database, routed again only where it changed
#
# The routed database keeps its wires, decap cells and antenna diodes. The
# parasitics come from a session of its own (eco_extract.tcl, SPEF at each
# corner), so the wires here are never rewritten by extract_parasitics. The
# ECO repairs, opens an incremental global route, destroys the wires of the
# nets that its repairs touched, and the detailed router routes those and
# moves only what it has to around them.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
source [file join $::env(LDV_FLOW_DIR) eco_report.tcl]

foreach corner [sta::scenes] {
    set spef $::env(RESULTS_DIR)/5_4_eco_input_$corner.spef
    if {![file readable $spef]} {
        utl::error FLW 931 "eco.tcl: no parasitics $spef (eco_extract.tcl)"
    }
    read_spef -corner $corner $spef
}
ldv_report "before the repairs, extracted"

# The plain filler of the route stage goes; the decap cells stay, except
# where a new cell needs their room (below).
set fillers 0
foreach inst [$block getInsts] {
    if {[string match FILLER_* [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr fillers
    }
}
puts "ECO: $fillers filler cells removed"

source [file join $::env(LDV_FLOW_DIR) global_route_layers.tcl]
global_route -start_incremental

# state before the edits
set placed_before [dict create]
foreach inst [$block getInsts] {
    dict set placed_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
    set pins {}
    foreach term [$net getITerms] {
        lappend pins [[$term getInst] getName]/[[$term getMTerm] getName]
    }
    foreach term [$net getBTerms] {
        lappend pins [$term getName]
    }
    return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
}

# Residual slew on the extracted layout
# The flow meets the SDC's data transition limit (ECO_SLEW_LIMIT, 1.1 ns
# at 140 MHz) on estimated wires, so a net counts here from ECO_SLEW_CHECK
# (0.95 ns). The SRAM inputs keep their own 0.595 ns Liberty limit and
# count from 0.5 ns.
set slew_limit [expr {[info exists ::env(ECO_SLEW_LIMIT)] ? $::env(ECO_SLEW_LIMIT) : 1.1}]
set slew_check [expr {[info exists ::env(ECO_SLEW_CHECK)] ? $::env(ECO_SLEW_CHECK) : 0.95}]
set_max_transition $slew_check [current_design]
sta::with_output_to_variable slew_report { report_check_types -max_slew -violators }
set_max_transition $slew_limit [current_design]
set slew_pins {}
foreach line [split $slew_report \n] {
    if {[regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> inst_name pin_name]} {
        lappend slew_pins [get_pins $inst_name/$pin_name]
    }
}
set sram_pins 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach term [$inst getITerms] {
        if {![$term isInputSignal] || [$term getNet] eq "NULL"} {
            continue
        }
        set pin [get_pins [$inst getName]/[[$term getMTerm] getName]]
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > 0.5} {
            lappend slew_pins $pin
            incr sram_pins
        }
    }
}
# SRAM outputs over 85% of their capacitance limit (64 fF) get a buffer at
# the pin. Since r11 the read flip-flops are placed in front of their pins.
set_max_capacitance 0.054 [current_design]
sta::with_output_to_variable cap_report { report_check_types -max_capacitance -violators }
set_max_capacitance 100 [current_design]
set sram_outputs {}
foreach line [split $cap_report \n] {
    if {[regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> inst_name pin_name]} {
        set inst [$block findInst $inst_name]
        if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
            lappend sram_outputs [get_pins $inst_name/$pin_name]
        }
    }
}
set cap_buffers 0
foreach pin $sram_outputs {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -net [get_full_name [get_nets -of $pin]] -buffer_cell sg13g2_buf_4 \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_cap_$cap_buffers -net_name eco_cap_net_$cap_buffers
    incr cap_buffers
}
puts "ECO: $cap_buffers buffers at SRAM outputs over 54 fF"
puts "ECO: [llength $slew_pins] pins over the slew margins, $sram_pins of them on SRAMs"
set slew_buffers 0
set slew_nets {}
foreach pin $slew_pins {
    set net_name [get_full_name [get_nets -of $pin]]
    if {[lsearch -exact $slew_nets $net_name] >= 0} {
        continue
    }
    lappend slew_nets $net_name
    set xs {}
    set ys {}
    foreach term [[sta::sta_to_db_net [get_nets -of $pin]] getITerms] {
        lassign [$term getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    if {[get_property $pin direction] eq "input"} {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    } else {
        set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
        set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    }
    insert_buffer -net $net_name -buffer_cell sg13g2_buf_4 \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_slew_$slew_buffers -net_name eco_slew_net_$slew_buffers
    incr slew_buffers
}
puts "ECO: $slew_buffers buffers on long wires"

# No repair_design here: the nets that it creates have no extracted wires,
# so it sized its new buffers for bare pins. A trial ECO on r04 (eco4) put
# an sg13g2_buf_1 on 415 fF of the core reset net, where the router's
# antenna diodes then joined it: -1.56 ns and 2.6 ns of slew.

# Setup and hold against the extracted wires. The touched nets are routed
# again below, which moved single paths by up to 0.15 ns in r05, so the
# repairs keep that margin.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# SRAM inputs behind the ECO's own cells
# A net that the repairs made has no extracted wire, so its slew reads as
# a bare pin's. In r12 a hold cell (sg13g2_dlygate4sd3_1) put in here drove
# u_log.u_log_sram0.u_macro/A_DIN[5] over its wire, and the sign-off read
# 0.568 ns against the SRAM's 0.595 ns limit, after the slew step above
# had run. Every SRAM input whose driver is new gets a buffer of its own in
# front of the pin, so that the new cell drives only that buffer's input.
set sram_input_buffers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {![$term isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "" || [dict exists $placed_before [$driver getName]]} {
            continue
        }
        # just outside the pin halo, on the side the pins face (the core's
        # middle), so that the legalizer keeps it in front of its pin
        lassign [$term getAvgXY] found x y
        set middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
        set step [ord::microns_to_dbu [expr {$::env(SRAM_PIN_HALO) + 3}]]
        set y [expr {$y < $middle ? $y + $step : $y - $step}]
        insert_buffer -load_pins [get_pins [$inst getName]/[[$term getMTerm] getName]] -buffer_cell sg13g2_buf_2 \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name eco_sram_in_$sram_input_buffers -net_name eco_sram_in_net_$sram_input_buffers
        incr sram_input_buffers
    }
}
puts "ECO: $sram_input_buffers buffers in front of SRAM inputs driven by new cells"

# Room for the new and resized cells
# Decap cells under a new or resized cell, or within 2 um of it on its
# row, are taken out, so that it is legalized where the repair put it.
proc box_of {inst margin} {
    set box [$inst getBBox]
    list [expr {[$box xMin] - $margin}] [$box yMin] [expr {[$box xMax] + $margin}] [$box yMax]
}
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed_before $name]
            || [lindex [dict get $placed_before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
set margin [ord::microns_to_dbu 2]
set tile [ord::microns_to_dbu 10]
set decap_tiles [dict create]
foreach inst [$block getInsts] {
    if {[string match DECAP_* [$inst getName]]} {
        set box [$inst getBBox]
        dict lappend decap_tiles [expr {[$box xMin] / $tile}],[expr {[$box yMin] / $tile}] [$inst getName]
    }
}
set freed {}
foreach inst $changed {
    lassign [box_of $inst $margin] x0 y0 x1 y1
    for {set column [expr {$x0 / $tile - 1}]} {$column <= $x1 / $tile} {incr column} {
        for {set row [expr {$y0 / $tile - 1}]} {$row <= $y1 / $tile} {incr row} {
            if {![dict exists $decap_tiles $column,$row]} {
                continue
            }
            foreach decap_name [dict get $decap_tiles $column,$row] {
                set box [[$block findInst $decap_name] getBBox]
                if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                    dict set freed $decap_name 1
                }
            }
        }
    }
}
foreach name [dict keys $freed] {
    odb::dbInst_destroy [$block findInst $name]
    dict unset placed_before $name
}
puts "ECO: [dict size $freed] decap cells removed to make room for [llength $changed] new and resized cells"

# Only new and resized cells may move, so the rest are locked while the
# legalizer runs.
proc legalize_new_cells {block placed_before} {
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
}
set intended [dict create]
foreach inst $changed {
    dict set intended [$inst getName] [$inst getLocation]
}
legalize_new_cells $block $placed_before

# A cell that the legalizer took more than 10 um away found no gap near its
# spot, mostly in the bank, where decaps fill every free site (run r13
# trial: a hold cell moved 108 um). The decaps within 10 um of its spot, on
# its rows and the rows next to them, are taken out, and it is legalized
# again from its spot.
set reach [ord::microns_to_dbu 10]
set far {}
dict for {name location} $intended {
    set inst [$block findInst $name]
    lassign $location x0 y0
    lassign [$inst getLocation] x1 y1
    if {abs($x1 - $x0) + abs($y1 - $y0) > $reach} {
        lappend far $inst
    }
}
if {[llength $far]} {
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set freed_again 0
    foreach inst $far {
        lassign [dict get $intended [$inst getName]] x y
        set x0 [expr {$x - $reach}]
        set x1 [expr {$x + $reach + [[$inst getMaster] getWidth]}]
        set y0 [expr {$y - $row_height}]
        set y1 [expr {$y + [[$inst getMaster] getHeight] + $row_height}]
        for {set column [expr {$x0 / $tile - 1}]} {$column <= $x1 / $tile} {incr column} {
            for {set row [expr {$y0 / $tile - 1}]} {$row <= $y1 / $tile} {incr row} {
                if {![dict exists $decap_tiles $column,$row]} {
                    continue
                }
                foreach decap_name [dict get $decap_tiles $column,$row] {
                    if {[dict exists $freed $decap_name]} {
                        continue
                    }
                    set decap [$block findInst $decap_name]
                    set box [$decap getBBox]
                    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                        dict set freed $decap_name 1
                        dict unset placed_before $decap_name
                        odb::dbInst_destroy $decap
                        incr freed_again
                    }
                }
            }
        }
        $inst setLocation $x $y
    }
    puts "ECO: [llength $far] cells legalized over 10 um away, $freed_again more decap cells removed around their spots"
    legalize_new_cells $block $placed_before
}
# how far the legalizer moved the new and resized cells, by kind
set moved [dict create]
dict for {name location} $intended {
    set inst [$block findInst $name]
    lassign $location x0 y0
    lassign [$inst getLocation] x1 y1
    set distance [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
    regsub {_?[0-9]+$} $name {} kind
    if {![dict exists $moved $kind] || $distance > [lindex [dict get $moved $kind] 0]} {
        dict set moved $kind [list $distance $name]
    }
}
dict for {kind worst} $moved {
    puts [format "ECO: legalized %-16s furthest %6.1f um (%s)" $kind {*}$worst]
}

# repairs by kind, and the nets that they touched
# A net is routed again when its pins changed (a pin swap keeps their
# count) or when one of its cells is new, resized or moved.
set tally [dict create]
set touched_nets [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $placed_before $name]
            || [dict get $placed_before $name] ne [list $master [$inst getLocation]]} {
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched_nets [$net getName] $net
            }
        }
    }
    if {[string match DECAP_* $name] || [string match FILLER_* $name]} {
        continue
    }
    if {![dict exists $placed_before $name]} {
        if {[string match eco_cap_* $name]} {
            dict incr tally "SRAM output buffers"
        } elseif {[string match eco_slew_* $name]} {
            dict incr tally "slew buffers"
        } elseif {[string match eco_sram_in_* $name]} {
            dict incr tally "SRAM input buffers"
        } elseif {[string match sg13g2_dlygate* $master] || [string match hold* $name]} {
            dict incr tally "hold cells"
        } else {
            dict incr tally "setup buffers and other new cells"
        }
    } elseif {[lindex [dict get $placed_before $name] 0] ne $master} {
        dict incr tally "resized cells"
    } elseif {[lindex [dict get $placed_before $name] 1] ne [$inst getLocation]} {
        dict incr tally "moved cells"
    }
}
set changed_nets 0
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        incr changed_nets
        if {![$net isSpecial]} {
            dict set touched_nets $name $net
        }
    }
}
dict set tally "nets with new pins" $changed_nets
dict set tally "decap cells removed" [dict size $freed]
foreach kind {"SRAM output buffers" "slew buffers" "setup buffers and other new cells" "hold cells"
              "SRAM input buffers" "resized cells" "moved cells" "nets with new pins" "decap cells removed"} {
    puts [format "ECO repairs: %-34s %6d" $kind [expr {[dict exists $tally $kind] ? [dict get $tally $kind] : 0}]]
}

# new routes for the touched nets only
set destroyed 0
dict for {name net} $touched_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr destroyed
}
puts [format "ECO repairs: %-34s %6d" "nets routed again (touched)" $destroyed]
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# detailed route and antenna repair
# The route stage put diodes on every net within ANTENNA_RATIO_MARGIN
# percent of the ratio; here only real violations of the new routes get
# more (eco_antennas.tcl), as each round is another detailed route. The
# first route is kept as 5_4_eco_routed.odb, a build product from which
# the antenna rounds can be studied without routing again.
source [file join $::env(LDV_FLOW_DIR) eco_antennas.tcl]
check_placement -verbose
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_routed.odb
set antenna_cells [eco_antenna_rounds $block $route_args $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)]

source [file join $::env(LDV_FLOW_DIR) eco_fanout.tcl]
if {$split_nets ne ""} {
    detailed_route {*}$route_args
    set more [eco_antenna_rounds $block $route_args $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)]
    set antenna_cells [list [expr {[lindex $antenna_cells 0] + [lindex $more 0]}] \
        [expr {[lindex $antenna_cells 1] + [lindex $more 1]}]]
}
puts [format "ECO repairs: %-34s %6d" "antenna diodes" [lindex $antenna_cells 0]]
puts [format "ECO repairs: %-34s %6d" "antenna buffers" [lindex $antenna_cells 1]]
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
