# Clock leaves of the routed database that pass the clock slew limit
#
# The tree builder can give a leaf buffer a far sink: in run r22 the leaf
# clknet_5_2_0_clk_core_regs ran about 950 um from its sg13g2_buf_16 to
# u_capture.sram_enable[0] beside CAP0, whose clock pin then saw 163 ps at
# the typical corner against the limit of 150 ps (signoff, clocks). Here
# every clock pin whose slew at the typical corner, on the
# nominal extraction of the ECO's database (ECO_CLOCK_SPEF), is over
# ECO_CLOCK_SLEW goes behind a new clock buffer at the midpoint between its
# leaf driver and the far pins, with the pins within 100 um of them. Only
# the new buffers move; the two nets of each leaf are routed again and the
# antenna rounds of eco_antennas.tcl follow. With no pin over the limit the
# database is written unchanged.
#
# Run by the flow's Makefile in the ECO variant with CORNERS=typ, and
# ECO_CLOCK_DB (the ECO's database in its results), ECO_CLOCK_SPEF (its
# nominal SPEF there) and ECO_CLOCK_SLEW (ns) in the environment. Writes
# 6_1_fill.odb and 6_1_fill.sdc.

source $::env(SCRIPTS_DIR)/load.tcl
foreach name {ECO_CLOCK_DB ECO_CLOCK_SPEF ECO_CLOCK_SLEW} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        utl::error FLW 970 "eco_clock.tcl: $name is not set"
    }
}
set spef_path $::env(RESULTS_DIR)/$::env(ECO_CLOCK_SPEF)
if {![file readable $spef_path]} {
    utl::error FLW 971 "eco_clock.tcl: cannot read $spef_path"
}
load_design $::env(ECO_CLOCK_DB) [file rootname $::env(ECO_CLOCK_DB)].sdc
if {[sta::scenes] ne "typ"} {
    utl::error FLW 977 "eco_clock.tcl: the session must have the typical corner alone (CORNERS=typ), not [sta::scenes]"
}
set_propagated_clock [all_clocks]
read_spef $spef_path
set block [ord::get_db_block]
set limit $::env(ECO_CLOCK_SLEW)
source [file join $::env(LDV_FLOW_DIR) eco_antennas.tcl]

# clock pins over the limit (CLK of every flip-flop, latch and clock
# gate of the kit), by leaf net
set over [dict create]
set checked 0
foreach pin [get_pins -hierarchical */CLK] {
    incr checked
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $limit} {
        set net [get_full_name [get_nets -of_objects $pin]]
        dict lappend over $net [get_full_name $pin]
        puts [format "ECO clock: %-60s %.3f ns on %s" [get_full_name $pin] $slew $net]
    }
}
if {$checked == 0} {
    utl::error FLW 972 "eco_clock.tcl: no clock pin was found"
}
puts "ECO clock: $checked clock pins read, [dict size $over] leaves with pins over $limit ns"

if {[dict size $over]} {
    # the plain filler goes, as in eco.tcl, and comes back at the end
    foreach inst [$block getInsts] {
        if {[string match FILLER_* [$inst getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    set placed [dict create]
    foreach inst [$block getInsts] {
        dict set placed [$inst getName] 1
    }
    source [file join $::env(LDV_FLOW_DIR) global_route_layers.tcl]
    global_route -start_incremental
    set nets {}
    set index 0
    dict for {net_name far_pins} $over {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            utl::error FLW 973 "eco_clock.tcl: no net $net_name in the database"
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq ""} {
            utl::error FLW 974 "eco_clock.tcl: $net_name has no driving cell"
        }
        # the far pins and the loads near them
        set far_points {}
        foreach term [$net getITerms] {
            # the database escapes brackets in names, the timer does not
            set name [string map {\\ ""} [[$term getInst] getName]]/[[$term getMTerm] getName]
            if {[lsearch -exact $far_pins $name] >= 0} {
                lappend far_points [lrange [$term getAvgXY] 1 2]
            }
        }
        set moved {}
        set sum_x 0
        set sum_y 0
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                continue
            }
            lassign [$term getAvgXY] found x y
            foreach point $far_points {
                lassign $point far_x far_y
                if {abs($x - $far_x) + abs($y - $far_y) <= [ord::microns_to_dbu 100]} {
                    lappend moved $term
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    break
                }
            }
        }
        if {[llength $far_points] != [llength $far_pins] || ![llength $moved]} {
            utl::error FLW 978 "eco_clock.tcl: the pins $far_pins were not all found on $net_name"
        }
        lassign [$driver getAvgXY] found driver_x driver_y
        set x [expr {($driver_x + $sum_x / [llength $moved]) / 2}]
        set y [expr {($driver_y + $sum_y / [llength $moved]) / 2}]
        set pins [lmap term $moved {
            get_pins [[$term getInst] getName]/[[$term getMTerm] getName]
        }]
        insert_buffer -load_pins $pins -buffer_cell sg13g2_buf_8 \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name eco_clock_buf_$index -net_name eco_clock_net_$index
        set new_net [[lindex $moved 0] getNet]
        if {$new_net eq "NULL" || $new_net eq $net} {
            utl::error FLW 975 "eco_clock.tcl: $net_name was not split"
        }
        $new_net setSigType CLOCK
        set buffer ""
        foreach term [$new_net getITerms] {
            if {[$term isOutputSignal]} {
                set buffer [$term getInst]
            }
        }
        set box [$buffer getBBox]
        eco_antenna_free_room $block [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] placed
        lappend nets $net $new_net
        puts "ECO clock: [llength $moved] loads of $net_name behind [$buffer getName] at\
            ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) on [$new_net getName]"
        incr index
    }

    # only the new buffers move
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
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_clock.rpt
    global_connect
    set route_args [list -output_drc $::env(REPORTS_DIR)/5_5_eco_clock_drc.rpt -verbose 1]
    detailed_route {*}$route_args
    set antenna_cells [eco_antenna_rounds $block $route_args $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)]
    puts "ECO clock: $index clock buffers, [lindex $antenna_cells 0] antenna diodes,\
        [lindex $antenna_cells 1] antenna buffers"
    if {![design_is_routed]} {
        utl::error FLW 976 "eco_clock.tcl: unrouted nets are left"
    }
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
