# Release 1.2 functional ECO on the release 1.1 database
#
# The cones come from scripts/eco_cones.py (ECO1_CONES): the new registers
# and the data cones of the changed ones, copied from the patched netlist.
# Every start cell keeps its place. The cones' cells go into room freed
# from filler and decap cells next to the logic they join, and only the
# nets whose pins changed are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_start.odb 5_0_start.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set max_fanout 8

proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}
proc master {name} {
    set found [$::db findMaster $name]
    if {$found eq "NULL"} {
        utl::error FLW 970 "eco1_patch.tcl: no cell $name"
    }
    return $found
}
proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Fillers go; decaps stay until a new cell needs their room.
set fillers 0
foreach inst [$block getInsts] {
    if {[string match FILLER_* [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr fillers
    }
}
puts "ECO1: $fillers filler cells removed"

source [file join $::env(LDV_FLOW_DIR) global_route_layers.tcl]
global_route -start_incremental

# state before the patch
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

# Cones
# Flip-flops become their scan twins. A changed register keeps its clock,
# reset and scan pins and gets its new data cone only.
set scan_twin [dict create sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2]
set new_cells {}
set new_registers {}
set changed_registers [dict create]
set new_nets [dict create]
set net_index 0
set register_clock_sinks {}

proc eco_register {kind name cell} {
    global block scan_twin new_cells new_registers changed_registers
    set name [db_name $name]
    if {$kind eq "changed"} {
        if {[$block findInst $name] eq "NULL"} {
            utl::error FLW 971 "eco1_patch.tcl: changed register $name is not in the database"
        }
        dict set changed_registers $name 1
        return
    }
    if {[dict exists $scan_twin $cell]} {
        set cell [dict get $scan_twin $cell]
    }
    lappend new_cells [odb::dbInst_create $block [master $cell] $name]
    lappend new_registers $name
}
proc eco_cell {name cell} {
    global block new_cells
    lappend new_cells [odb::dbInst_create $block [master $cell] $name]
}
proc new_net {} {
    global block net_index
    set net [odb::dbNet_create $block eco1_net_$net_index]
    incr net_index
    return $net
}
proc eco_connect {name pin kind args} {
    global block changed_registers new_nets
    set name [db_name $name]
    if {[dict exists $changed_registers $name] && $pin ne "D"} {
        return
    }
    set term [[$block findInst $name] findITerm $pin]
    if {$term eq "NULL"} {
        utl::error FLW 972 "eco1_patch.tcl: no pin $name/$pin"
    }
    switch $kind {
        new {
            set key [lindex $args 0]
            if {![dict exists $new_nets $key]} {
                regexp {^(.*)/([^/]+)$} $key -> driver_name driver_pin
                set net [new_net]
                [[$block findInst [db_name $driver_name]] findITerm $driver_pin] connect $net
                dict set new_nets $key $net
            }
            set net [dict get $new_nets $key]
        }
        leaf {
            lassign $args leaf_name leaf_pin
            set leaf [$block findInst [db_name $leaf_name]]
            if {$leaf eq "NULL"} {
                utl::error FLW 973 "eco1_patch.tcl: leaf $leaf_name is not in the database"
            }
            set leaf_term [$leaf findITerm $leaf_pin]
            set net [$leaf_term getNet]
            if {$net eq "NULL"} {
                set net [new_net]
                $leaf_term connect $net
            }
        }
        port {
            set port_name [lindex $args 0]
            if {$port_name eq "clk_core" && [$term getMTerm] ne "NULL"
                    && ![string match *gcp* [[[$term getInst] getMaster] getName]]} {
                # a flop on the ungated clock joins a register leaf once placed
                global register_clock_sinks
                lappend register_clock_sinks $term
                return
            } elseif {$port_name eq "clk_core"} {
                # the counters' gate sits where the presenting register's gate does
                set net [[[$block findInst u_output.u_gate_present.u_gate] findITerm CLK] getNet]
            } elseif {$port_name eq "scan_en"} {
                set net [[[$block findInst u_output.u_gate_present.u_gate] findITerm SCE] getNet]
            } else {
                set net [[$block findBTerm $port_name] getNet]
            }
        }
        default {
            utl::error FLW 974 "eco1_patch.tcl: connection $kind not handled"
        }
    }
    if {[$term getNet] ne "NULL"} {
        $term disconnect
    }
    $term connect $net
}
source $::env(ECO1_CONES)
puts "ECO1: [llength $new_registers] new registers, [dict size $changed_registers] changed, [llength $new_cells] cells from the cones"

# Dead gates
# A start cell none of whose outputs reaches a load any more is removed, and
# so on back through its cone. Antenna diodes on a dead net go with it.
proc live_output {inst} {
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
            continue
        }
        set net [$term getNet]
        if {[llength [$net getBTerms]]} {
            return 1
        }
        foreach other [$net getITerms] {
            if {$other ne $term && ![string match sg13g2_antenna* [[[$other getInst] getMaster] getName]]} {
                return 1
            }
        }
    }
    return 0
}
set swept {}
set work {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set loads 0
    set driver ""
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver [$term getInst]
        } elseif {![string match sg13g2_antenna* [[[$term getInst] getMaster] getName]]} {
            incr loads
        }
    }
    if {$driver ne "" && !$loads && ![llength [$net getBTerms]]} {
        lappend work [$driver getName]
    }
}
while {[llength $work]} {
    set inst [$block findInst [lindex $work end]]
    set work [lrange $work 0 end-1]
    if {$inst eq "NULL"} {
        continue
    }
    set master_name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match sg13g2_s?df* $master_name] || [string match sg13g2_df* $master_name]
            || [string match *gcp* $master_name] || [string match sg13g2_dl* $master_name] && ![string match sg13g2_dlygate* $master_name]
            || [string match sg13g2_antenna* $master_name] || [string match sg13g2_decap* $master_name]
            || [string match sg13g2_fill* $master_name] || ![dict exists $placed_before [$inst getName]]
            || [live_output $inst]} {
        continue
    }
    set inputs {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$term isOutputSignal]} {
            foreach other [$net getITerms] {
                if {$other ne $term} {
                    lappend swept [[$other getInst] getName]
                    odb::dbInst_destroy [$other getInst]
                }
            }
        } else {
            lappend inputs $net
        }
    }
    lappend swept [$inst getName]
    odb::dbInst_destroy $inst
    foreach net $inputs {
        set driver ""
        set loads 0
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            } elseif {![string match sg13g2_antenna* [[[$term getInst] getMaster] getName]]} {
                incr loads
            }
        }
        if {$driver ne "" && !$loads && ![llength [$net getBTerms]]} {
            lappend work [$driver getName]
        }
    }
}
set swept_file [open $::env(RESULTS_DIR)/5_0_swept.txt w]
puts $swept_file [join [lsort $swept] \n]
close $swept_file
puts "ECO1: [llength $swept] dead start cells removed, listed in 5_0_swept.txt"

# Places
# Each new cell starts at the mean of the placed pins that it connects to,
# new cells included once placed, over a few rounds. Nets of more than 16
# pins (reset, scan enable, ties) do not pull, unless a cell has no other.
set placed_new [dict create]
for {set round 0} {$round < 13} {incr round} {
    set pin_limit [expr {$round < 12 ? 16 : 1000000}]
    foreach inst $new_cells {
        if {$round == 12 && [dict exists $placed_new [$inst getName]]} {
            continue
        }
        set xs 0
        set ys 0
        set count 0
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $pin_limit} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} {
                    continue
                }
                if {[dict exists $placed_before [$other_inst getName]] || [dict exists $placed_new [$other_inst getName]]} {
                    lassign [location $other_inst] x y
                    set xs [expr {$xs + $x}]
                    set ys [expr {$ys + $y}]
                    incr count
                }
            }
        }
        if {$count} {
            $inst setLocation [expr {$xs / $count}] [expr {$ys / $count}]
            $inst setPlacementStatus PLACED
            dict set placed_new [$inst getName] 1
        }
    }
}
foreach inst $new_cells {
    if {![dict exists $placed_new [$inst getName]]} {
        utl::error FLW 975 "eco1_patch.tcl: [$inst getName] has no placed neighbour"
    }
}

# A spot inside an SRAM or its halo moves to the halo's nearest edge, since
# the legalizer would otherwise take the cell wherever the rows have room.
set halo [ord::microns_to_dbu [expr {$::env(SRAM_PIN_HALO) + 1}]]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                                  [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
proc outside_macros {x y} {
    global macro_boxes
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set options [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                              [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
            lassign [lindex [lsort -integer -index 0 $options] 0] - x y
        }
    }
    list $x $y
}
set clamped 0
foreach inst $new_cells {
    lassign [location $inst] x y
    lassign [outside_macros $x $y] nx ny
    if {$nx != $x || $ny != $y} {
        lassign [$inst getLocation] lx ly
        $inst setLocation [expr {$lx + $nx - $x}] [expr {$ly + $ny - $y}]
        incr clamped
    }
}
puts "ECO1: $clamped new cells moved out of SRAM halos"

# Buffered copies of a leaf
# A new load takes the nearest net of its leaf's buffer tree that has room
# (the core reset reaches every corner through one).
proc buffer_tree {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach term [[lindex $nets $index] getITerms] {
            set inst [$term getInst]
            if {[$term isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            }
        }
    }
    return $nets
}
proc sinks {net} {
    set count 0
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} {
            incr count
        }
    }
    return $count
}
proc driver_location {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [location [$term getInst]]
        }
    }
    foreach port [$net getBTerms] {
        lassign [$port getFirstPinLocation] found x y
        return [list $x $y]
    }
    return ""
}
set moved_loads 0
foreach inst $new_cells {
    if {![string match eco1_cone_* [$inst getName]]} {
        continue
    }
    lassign [location $inst] x y
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {![$term isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set tree [buffer_tree $net]
        if {[llength $tree] < 2} {
            continue
        }
        set best $net
        set best_distance ""
        foreach candidate $tree {
            if {[sinks $candidate] >= $max_fanout && $candidate ne $net} {
                continue
            }
            lassign [driver_location $candidate] cx cy
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $candidate
                set best_distance $distance
            }
        }
        if {$best ne $net} {
            $term disconnect
            $term connect $best
            incr moved_loads
        }
    }
}
puts "ECO1: $moved_loads new loads moved onto buffered copies of their leaf"

# Flops on the ungated clock
# Each joins the nearest leaf of the register tree (clknet_*_clk_core_regs)
# that still has room under the fanout limit.
set register_leaves {}
foreach net [$block getNets] {
    if {[string match clknet_*_clk_core_regs [$net getName]]} {
        lappend register_leaves $net
    }
}
foreach term $register_clock_sinks {
    lassign [location [$term getInst]] x y
    set best ""
    foreach net $register_leaves {
        if {[sinks $net] >= $max_fanout} {
            continue
        }
        lassign [driver_location $net] nx ny
        set distance [expr {abs($nx - $x) + abs($ny - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    if {$best eq ""} {
        utl::error FLW 979 "eco1_patch.tcl: no register clock leaf has room"
    }
    $term connect [lindex $best 1]
    puts [format "ECO1: %s on %s, %.1f um from its buffer" [[$term getInst] getName] [[lindex $best 1] getName] \
        [ord::dbu_to_microns [lindex $best 0]]]
}

# Clock of the new registers
# The counters' gate drives a root and leaf buffers as the tree builder
# built them for the presenting register's gate: sg13g2_buf_16, at most
# eight sinks a leaf.
set gate [$block findInst u_output.u_gate_count.u_gate]
set gated_net [[$gate findITerm GCLK] getNet]
set clock_sinks {}
foreach term [$gated_net getITerms] {
    if {![$term isOutputSignal]} {
        lappend clock_sinks $term
    }
}
set leaf_count [expr {([llength $clock_sinks] + $max_fanout - 1) / $max_fanout}]
set root [odb::dbInst_create $block [master sg13g2_buf_16] eco1_clkbuf_count_root]
set root_net [odb::dbNet_create $block eco1_clknet_count_root]
$root_net setSigType CLOCK
[$root findITerm A] connect $gated_net
[$root findITerm X] connect $root_net
$gated_net setSigType CLOCK
lassign [location $gate] gx gy
$root setLocation $gx $gy
$root setPlacementStatus PLACED
lappend new_cells $root
# leaves: the sinks in x order, dealt out evenly
set ordered [lsort -integer -index 0 [lmap term $clock_sinks {
    lassign [location [$term getInst]] x y
    list $x $term
}]]
set per_leaf [expr {([llength $ordered] + $leaf_count - 1) / $leaf_count}]
for {set leaf 0} {$leaf < $leaf_count} {incr leaf} {
    set group [lrange $ordered [expr {$leaf * $per_leaf}] [expr {($leaf + 1) * $per_leaf - 1}]]
    set buffer [odb::dbInst_create $block [master sg13g2_buf_16] eco1_clkbuf_count_$leaf]
    set net [odb::dbNet_create $block eco1_clknet_count_$leaf]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm X] connect $net
    set xs 0
    set ys 0
    foreach entry $group {
        set term [lindex $entry 1]
        $term disconnect
        $term connect $net
        lassign [location [$term getInst]] x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
    }
    $buffer setLocation [expr {$xs / [llength $group]}] [expr {$ys / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend new_cells $buffer
}
puts "ECO1: [llength $clock_sinks] new clock sinks on $leaf_count leaf buffers under eco1_clkbuf_count_root"

# Scan
# The new flops go, in a nearest-neighbour order, in front of the closest
# flop of a clk_core chain (chain 7 is clk_reg). They take that flop's scan
# enable net.
proc chain_flops {chain} {
    global block
    set flops {}
    set term [[$block findInst scan_out_gate_$chain] findITerm A]
    while 1 {
        set net [$term getNet]
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        if {[$driver findITerm SCD] ne "NULL"} {
            lappend flops $driver
            set term [$driver findITerm SCD]
        } else {
            set term ""
            foreach other [$driver getITerms] {
                if {[$other isInputSignal] && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
                    set term $other
                    break
                }
            }
            if {$term eq ""} {
                break
            }
        }
    }
    return $flops
}
set new_flops {}
foreach name $new_registers {
    set inst [$block findInst $name]
    if {[$inst findITerm SCD] ne "NULL"} {
        lappend new_flops $inst
    }
}
set xs 0
set ys 0
foreach inst $new_flops {
    lassign [location $inst] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
}
set cx [expr {$xs / [llength $new_flops]}]
set cy [expr {$ys / [llength $new_flops]}]
set best ""
for {set chain 0} {$chain < 7} {incr chain} {
    foreach flop [chain_flops $chain] {
        lassign [location $flop] x y
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $chain $flop]
        }
    }
}
lassign $best - scan_chain next_flop
# order: nearest neighbour from the far end back to the chain flop
set order {}
set left $new_flops
set here [location $next_flop]
while {[llength $left]} {
    set nearest ""
    foreach inst $left {
        lassign [location $inst] x y
        set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $inst]
        }
    }
    set inst [lindex $nearest 1]
    set order [linsert $order 0 $inst]
    set left [lsearch -all -inline -not -exact $left $inst]
    set here [location $inst]
}
set into [$next_flop findITerm SCD]
set previous_net [$into getNet]
$into disconnect
set enable_net [[$next_flop findITerm SCE] getNet]
foreach inst $order {
    [$inst findITerm SCD] connect $previous_net
    [$inst findITerm SCE] connect $enable_net
    set previous_net [[$inst findITerm Q] getNet]
}
$into connect $previous_net
puts "ECO1: [llength $order] flops put into chain $scan_chain, in front of [$next_flop getName]"
for {set chain 0} {$chain < 8} {incr chain} {
    puts "ECO1: scan chain $chain length [llength [chain_flops $chain]]"
}

# Fanout
# A net that the patch took over the kit's limit of 8 moves its farthest
# loads behind a buffer at their centre, again on the buffer's net where
# needed. Tie nets get one tie cell for every eight loads.
set fanout_buffers 0
proc split_net {net} {
    global block max_fanout fanout_buffers new_cells
    set driver ""
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver $term
        } else {
            lappend loads $term
        }
    }
    if {[llength $loads] <= $max_fanout || $driver eq ""} {
        return
    }
    set driver_master [[$driver getInst] getMaster]
    if {[string match sg13g2_tie* [$driver_master getName]]} {
        set output [[$driver getMTerm] getName]
        for {set start $max_fanout} {$start < [llength $loads]} {incr start $max_fanout} {
            set group [lrange $loads $start [expr {$start + $max_fanout - 1}]]
            set tie [odb::dbInst_create $block $driver_master eco1_tie_$fanout_buffers]
            set tie_net [odb::dbNet_create $block eco1_tie_net_$fanout_buffers]
            incr fanout_buffers
            [$tie findITerm $output] connect $tie_net
            foreach term $group {
                $term disconnect
                $term connect $tie_net
            }
            lassign [location [[lindex $group 0] getInst]] x y
            $tie setLocation $x $y
            $tie setPlacementStatus PLACED
            lappend new_cells $tie
        }
        return
    }
    lassign [location [$driver getInst]] dx dy
    set ranked [lmap entry [lsort -integer -index 0 [lmap term $loads {
        lassign [location [$term getInst]] x y
        list [expr {abs($x - $dx) + abs($y - $dy)}] $term
    }]] { lindex $entry 1 }]
    set count [llength $loads]
    set buffers [expr {($count - $max_fanout + $max_fanout - 2) / ($max_fanout - 1)}]
    set kept [expr {max(0, $max_fanout - $buffers)}]
    if {!$kept} {
        set buffers [expr {($count + $max_fanout - 1) / $max_fanout}]
    }
    set far [lrange $ranked $kept end]
    set far [lmap entry [lsort -integer -index 0 [lmap term $far {
        lassign [location [$term getInst]] x y
        list $x $term
    }]] { lindex $entry 1 }]
    set size [expr {([llength $far] + $buffers - 1) / $buffers}]
    for {set start 0} {$start < [llength $far]} {incr start $size} {
        set group [lrange $far $start [expr {$start + $size - 1}]]
        set buffer [odb::dbInst_create $block [master sg13g2_buf_4] eco1_fanout_$fanout_buffers]
        set buffer_net [odb::dbNet_create $block eco1_fanout_net_$fanout_buffers]
        incr fanout_buffers
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $buffer_net
        set xs 0
        set ys 0
        foreach term $group {
            $term disconnect
            $term connect $buffer_net
            lassign [location [$term getInst]] x y
            set xs [expr {$xs + $x}]
            set ys [expr {$ys + $y}]
        }
        $buffer setLocation [expr {$xs / [llength $group]}] [expr {$ys / [llength $group]}]
        $buffer setPlacementStatus PLACED
        lappend new_cells $buffer
        split_net $buffer_net
    }
    split_net $net
}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        split_net $net
    }
}
puts "ECO1: $fanout_buffers fanout buffers and ties"

# Drive strength of the new logic
# The patched netlist comes from synthesis without buffers, as the release
# flow's did, so the new nets get repair_design and a setup repair here, on
# placement estimates, before the timing ECO repairs on extracted wires.
# The start cells, and the start nets whose pins did not change, are
# dont_touch: only new cells are sized and only new or changed nets buffered.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set start_cells {}
foreach cell [get_cells *] {
    if {[dict exists $placed_before [[sta::sta_to_db_inst $cell] getName]]} {
        lappend start_cells $cell
    }
}
set start_nets {}
foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    set name [$db_net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $db_net]} {
        lappend start_nets $net
    }
}
puts "ECO1: [llength $start_cells] start cells and [llength $start_nets] unchanged nets held dont_touch"
set_dont_touch $start_cells
set_dont_touch $start_nets
set cells_before [llength [$block getInsts]]
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin [expr {2 * $::env(SETUP_SLACK_MARGIN)}] -skip_pin_swap
unset_dont_touch $start_cells
unset_dont_touch $start_nets
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed_before $name] && [lindex [dict get $placed_before $name] 0] ne [[$inst getMaster] getName]} {
        utl::error FLW 978 "eco1_patch.tcl: start cell $name was resized"
    }
}
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $placed_before [$inst getName]]} {
        lappend new_cells $inst
    }
}
puts "ECO1: [expr {[llength [$block getInsts]] - $cells_before}] cells from repair_design and repair_timing on the new logic"

# Room
# Decaps are removed around each 10 um tile that new cells want, nearest
# first, until the tile has half as much room again as its new cells take.
set tile [ord::microns_to_dbu 10]
set demand [dict create]
foreach inst $new_cells {
    lassign [location $inst] x y
    set key [expr {$x / $tile}],[expr {$y / $tile}]
    dict set demand $key [expr {([dict exists $demand $key] ? [dict get $demand $key] : 0)
                                + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
}
set decap_tiles [dict create]
foreach inst [$block getInsts] {
    if {[string match DECAP_* [$inst getName]]} {
        lassign [location $inst] x y
        dict lappend decap_tiles [expr {$x / $tile}],[expr {$y / $tile}] $inst
    }
}
set freed 0
set freed_names {}
dict for {key area} $demand {
    lassign [split $key ,] column row
    set room 0
    set want [expr {1.5 * $area}]
    for {set reach 0} {$reach <= 3 && $room < $want} {incr reach} {
        for {set i [expr {$column - $reach}]} {$i <= $column + $reach && $room < $want} {incr i} {
            for {set j [expr {$row - $reach}]} {$j <= $row + $reach && $room < $want} {incr j} {
                if {max(abs($i - $column), abs($j - $row)) != $reach || ![dict exists $decap_tiles $i,$j]} {
                    continue
                }
                set kept {}
                foreach decap [dict get $decap_tiles $i,$j] {
                    if {$room >= $want} {
                        lappend kept $decap
                        continue
                    }
                    set room [expr {$room + [[$decap getMaster] getWidth] * [[$decap getMaster] getHeight]}]
                    lappend freed_names [$decap getName]
                    odb::dbInst_destroy $decap
                    incr freed
                }
                dict set decap_tiles $i,$j $kept
            }
        }
    }
}
foreach name $freed_names {
    dict unset placed_before $name
}
puts "ECO1: $freed decap cells removed to make room for [llength $new_cells] new cells"

# Legalization with every start cell locked
proc legalize_new_cells {} {
    global block placed_before
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $placed_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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
foreach inst $new_cells {
    dict set intended [$inst getName] [$inst getLocation]
}
legalize_new_cells
proc report_distances {new_cells intended} {
    set distances {}
    foreach inst $new_cells {
        lassign [dict get $intended [$inst getName]] x0 y0
        lassign [$inst getLocation] x1 y1
        lappend distances [list [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]] [$inst getName]]
    }
    set distances [lsort -real -index 0 $distances]
    puts [format "ECO1: legalized %d new cells, median %.1f um, furthest %.1f um (%s)" [llength $distances] \
        [lindex $distances [expr {[llength $distances] / 2}] 0] {*}[lindex $distances end]]
    return $distances
}
set distances [report_distances $new_cells $intended]

# A cell taken more than 20 um away is legalized again from its spot, with
# the decaps within 20 um of it, on its rows and two more each side, removed.
set reach [ord::microns_to_dbu 20]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set far 0
foreach entry $distances {
    lassign $entry distance name
    if {$distance <= 20} {
        continue
    }
    incr far
    set inst [$block findInst $name]
    lassign [dict get $intended $name] x y
    set x0 [expr {$x - $reach}]
    set x1 [expr {$x + $reach + [[$inst getMaster] getWidth]}]
    set y0 [expr {$y - 2 * $row_height}]
    set y1 [expr {$y + [[$inst getMaster] getHeight] + 2 * $row_height}]
    for {set column [expr {$x0 / $tile - 1}]} {$column <= $x1 / $tile} {incr column} {
        for {set row [expr {$y0 / $tile - 1}]} {$row <= $y1 / $tile} {incr row} {
            if {![dict exists $decap_tiles $column,$row]} {
                continue
            }
            set kept {}
            foreach decap [dict get $decap_tiles $column,$row] {
                set box [$decap getBBox]
                if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                    dict unset placed_before [$decap getName]
                    odb::dbInst_destroy $decap
                    incr freed
                } else {
                    lappend kept $decap
                }
            }
            dict set decap_tiles $column,$row $kept
        }
    }
    $inst setLocation $x $y
}
if {$far} {
    puts "ECO1: $far cells legalized over 20 um away, $freed decap cells removed in all"
    legalize_new_cells
    report_distances $new_cells $intended
}
foreach entry [lrange [lsort -real -decreasing -index 0 [lmap inst $new_cells {
    lassign [dict get $intended [$inst getName]] x0 y0
    lassign [$inst getLocation] x1 y1
    list [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]] [$inst getName] \
        [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]
}]] 0 9] {
    puts [format "ECO1: moved %6.1f um  %s  from %.1f %.1f to %.1f %.1f" {*}$entry]
}

# start cells in place
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed_before $name] && [lindex [dict get $placed_before $name] 1] ne [$inst getLocation]} {
        incr moved
    }
}
if {$moved} {
    utl::error FLW 976 "eco1_patch.tcl: $moved start cells moved"
}

# Routing of the changed nets
set touched [dict create]
foreach inst $new_cells {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
        dict set touched $name $net
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO1: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco1.rpt
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_0_placed.odb

# Antenna violations of the new routes are left to the timing ECO's router
# loop: repair_antennas in this session, after the sweep, crashed in
# RepairAntennas::setDiodeLoc (signal 11).
detailed_route -output_drc $::env(REPORTS_DIR)/5_0_eco1_drc.rpt -verbose 1
if {![design_is_routed]} {
    utl::error FLW 977 "eco1_patch.tcl: unrouted nets are left"
}

# The nets that the sweep emptied go only now: the incremental global route
# keeps their handles, and ending it with them destroyed crashed in
# GlobalRouter::updateDirtyRoutes.
set empty_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
        incr empty_nets
    }
}
puts "ECO1: $empty_nets empty nets removed"
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
