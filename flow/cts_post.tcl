# SRAM clock lead, then timing repair on the built tree

set block [ord::get_db_block]

# A grade's flow names its own constraints.
proc ldv_flow_sdc {} {
    if {[info exists ::env(LDV_FLOW_SDC)]} {
        return $::env(LDV_FLOW_SDC)
    }
    return [file join $::env(LDV_FLOW_DIR) ldv_top.flow.sdc]
}

proc late_arrival {pin_name} {
    sta::worst_slack_cmd max
    set vertex [lindex [[get_pins $pin_name] vertices] 0]
    return [sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]]
}
proc add_stage {master name x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    return $inst
}

# clock fanout
# On a small gated tree the builder hangs 16 leaf buffers on the root, twice
# the kit's fanout limit. Such loads are split west to east among new buffers
# of the root's size, which keeps the tree balanced.
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver [$term getInst]
        } else {
            lappend loads [list [lindex [[$term getInst] getLocation] 0] $term]
        }
    }
    if {$driver eq "" || [llength $loads] <= 8 || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        continue
    }
    set loads [lsort -integer -index 0 $loads]
    set groups [expr {([llength $loads] + 7) / 8}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set x 0
        set y 0
        foreach member $members {
            lassign [[[lindex $member 1] getInst] getLocation] member_x member_y
            incr x $member_x
            incr y $member_y
        }
        set split [add_stage [[$driver getMaster] getName] [$driver getName]_split_$group \
            [expr {$x / [llength $members]}] [expr {$y / [llength $members]}] $net]
        foreach member $members {
            [lindex $member 1] disconnect
            [lindex $member 1] connect [[$split findITerm X] getNet]
        }
    }
    puts "clock fanout: [$net getName] split into $groups groups"
}

# Port budgets count from the tree's mean arrival, so the constraints are
# read again now that it exists.
set ::clock_tree_built 1
read_sdc [ldv_flow_sdc]
estimate_parasitics -placement

# SRAM clock branches
# Each SRAM clock pin hangs on a buffer chain of its own from the clk_core
# port, in place of the register tree, so that it is clocked SRAM_CLOCK_LEAD
# ns ahead of the register mean at the slow corner. A chain runs north from
# the port, then along the SRAM row's pin side outside the halo, with a
# repeater every 250 um. Delay cells at the SRAM end then make up the rest.
set port [$block findBTerm clk_core]
set port_box [$port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {[[$block getCoreArea] yMin] + [$block micronsToDbu 5]}]
set spacing [$block micronsToDbu 250]
set pin_halo [$block micronsToDbu [expr {$::env(SRAM_PIN_HALO) + 2}]]
set root [add_stage sg13g2_buf_16 sram_clock_root $port_x $port_y [$port getNet]]

set mean [mean_clock_arrival clk_core slow]
set target [expr {$mean - $::env(SRAM_CLOCK_LEAD)}]
foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} {
        continue
    }
    set clock_pin [$sram findITerm A_CLK]
    set pin_box [$clock_pin getBBox]
    set end_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {[$sram getOrient] eq "R0"} {
        set end_y [expr {[[$sram getBBox] yMin] - $pin_halo}]
    } else {
        set end_y [expr {[[$sram getBBox] yMax] + $pin_halo}]
    }
    set prefix sram_clock_[string map {. _} [$sram getName]]

    # repeaters along the path, the last one at the SRAM
    set length [expr {abs($end_y - $port_y) + abs($end_x - $port_x)}]
    set stages [expr {max(1, ($length + $spacing - 1) / $spacing)}]
    set net [[$root findITerm X] getNet]
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set run [expr {$length * $stage / $stages}]
        if {$run <= abs($end_y - $port_y)} {
            set x $port_x
            set y [expr {$port_y + ($end_y > $port_y ? $run : -$run)}]
        } else {
            set x [expr {$port_x + ($end_x > $port_x ? 1 : -1) * ($run - abs($end_y - $port_y))}]
            set y $end_y
        }
        set last [add_stage sg13g2_buf_8 ${prefix}_$stage $x $y $net]
        set net [[$last findITerm X] getNet]
    }
    $clock_pin connect $net
    estimate_parasitics -placement
    set arrival [late_arrival [$sram getName]/A_CLK]

    # Delay cells go in ahead of the last repeater until the lead is met.
    # Where the longest delay cell would overshoot, the next shorter one is
    # tried, down to a small buffer.
    set delays 0
    set steps {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1}
    while {$arrival < $target - 0.05 && $delays < 8 && [llength $steps] > 0} {
        set input [$last findITerm A]
        set feed [$input getNet]
        $input disconnect
        set delay [add_stage [lindex $steps 0] ${prefix}_delay_$delays \
            [lindex [$last getLocation] 0] [lindex [$last getLocation] 1] $feed]
        $input connect [[$delay findITerm X] getNet]
        estimate_parasitics -placement
        set padded [late_arrival [$sram getName]/A_CLK]
        if {$padded > $target + 0.05} {
            set output [[$delay findITerm X] getNet]
            $input disconnect
            odb::dbInst_destroy $delay
            odb::dbNet_destroy $output
            $input connect $feed
            set steps [lrange $steps 1 end]
        } else {
            set arrival $padded
            incr delays
        }
    }
    estimate_parasitics -placement
    puts [format "SRAM clock: %s, %d repeaters and %d delay cells, lead %.3f ns (pin %.3f ns, register mean %.3f ns)" \
        [$sram getName] $stages $delays [expr {$mean - $arrival}] $arrival $mean]
}

# slew, capacitance and timing repair against the tree, with the branches in place
read_sdc [ldv_flow_sdc]
estimate_parasitics -placement
repair_design_helper
estimate_parasitics -placement
repair_timing_helper
detailed_placement
source [file join $::env(LDV_FLOW_DIR) connect_supplies.tcl]
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
