# Floorplan, pin, scan, layer and supply targets on the placed design

foreach name {PLACED_ODB FLOORPLAN_ODB DIE_AREA MIN_ROUTING_LAYER MAX_ROUTING_LAYER SRAM_PIN_HALO SRAM_HALO} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "check_floorplan: $name is not set"
        exit 2
    }
}
foreach name {PLACED_ODB FLOORPLAN_ODB} {
    if {![file readable $::env($name)]} {
        puts "check_floorplan: cannot read $::env($name)"
        exit 2
    }
}

set misses 0
proc miss {message} {
    global misses
    puts "MISS  $message"
    incr misses
}
proc pass {message} {
    puts "ok    $message"
}
proc um {dbu} {
    return [format %.2f [ord::dbu_to_microns $dbu]]
}

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# legal placement
# Keep-outs and rail connections mean something only once every cell sits on
# a row site, so a globally placed database fails here.
set rows {}
foreach row [$block getRows] {
    dict set rows [lindex [$row getOrigin] 1] [list [lindex [$row getOrigin] 0] [[$row getSite] getWidth]]
}
set off_row 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    lassign [$inst getLocation] x y
    if {![dict exists $rows $y] || ($x - [lindex [dict get $rows $y] 0]) % [lindex [dict get $rows $y] 1] != 0} {
        incr off_row
    }
}
set grid_options {}
if {$off_row > 0} {
    miss "$off_row cells are off the row sites, so keep-outs and rails are judged on an illegal placement"
    set grid_options -floorplanning
} else {
    pass "every cell on a row site"
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect - 2.0) > 0.04} {
    miss [format "die is %s x %s um, aspect %.3f, not 2.0 within 2%%" [um [$die dx]] [um [$die dy]] $aspect]
} else {
    pass [format "die %s x %s um, aspect %.3f" [um [$die dx]] [um [$die dy]] $aspect]
}
lassign $::env(DIE_AREA) config_left config_bottom config_right config_top
set config_aspect [expr {double($config_right - $config_left) / ($config_top - $config_bottom)}]
if {abs($config_aspect - 2.0) > 0.04} {
    miss [format "DIE_AREA {%s} has aspect %.3f, not 2.0 within 2%%" $::env(DIE_AREA) $config_aspect]
}

# starting utilization, from the floorplan database
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_ODB)
set floorplan_block [[$floorplan_db getChip] getBlock]
set cell_area 0.0
set macro_area 0.0
foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set floorplan_core [$floorplan_block getCoreArea]
set core_area [expr {double([$floorplan_core dx]) * [$floorplan_core dy]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set dbu_area [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set summary [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" $utilization \
    [expr {$cell_area / $dbu_area}] [expr {$macro_area / $dbu_area}] [expr {$core_area / $dbu_area}]]
# The outline was sized for 53%. A grade built in the same outline sets its
# own figure in its flow settings (START_UTILIZATION, in percent).
set target_utilization 53
if {[info exists ::env(START_UTILIZATION)] && $::env(START_UTILIZATION) ne ""} {
    set target_utilization $::env(START_UTILIZATION)
}
if {![string is double -strict $target_utilization] || $target_utilization <= 0 || $target_utilization >= 100} {
    puts "check_floorplan: START_UTILIZATION '$target_utilization' is not a percentage"
    exit 2
}
if {abs($utilization - $target_utilization) > 2.0} {
    miss "starting utilization $summary, not $target_utilization% within 2 points"
} else {
    pass "starting utilization $summary"
}
odb::dbDatabase_destroy $floorplan_db

# SRAM rows, orientations and corners
set capture_master RM_IHPSG13_1P_256x32_c2_bm_bist
set log_master RM_IHPSG13_1P_256x64_c2_bm_bist
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set north {}
set south {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box yMin] > $core_middle} {
        lappend north [list [$box xMin] $inst]
    } else {
        lappend south [list [$box xMin] $inst]
    }
}
set north [lmap item [lsort -integer -index 0 $north] {lindex $item 1}]
set south [lmap item [lsort -integer -index 0 $south] {lindex $item 1}]
set row_masters [list $capture_master $capture_master $log_master]
set north_names [lmap inst $north {[$inst getMaster] getName}]
set south_names [lmap inst $south {[$inst getMaster] getName}]
if {$north_names ne $row_masters || $south_names ne $row_masters} {
    miss "SRAM rows west to east are {$north_names} north and {$south_names} south, expected two capture SRAMs then a log SRAM in each"
    exit 1
}
lassign $north cap0 cap1 log0
lassign $south cap2 cap3 log1
set before $misses
foreach inst $north {
    if {[$inst getOrient] ne "R0"} {
        miss "[$inst getName] in the north row is [$inst getOrient], expected R0"
    }
}
foreach inst $south {
    if {[$inst getOrient] ne "MX"} {
        miss "[$inst getName] in the south row is [$inst getOrient], expected MX"
    }
}

# Each corner SRAM touches its two core edges, within a micron.
set tolerance [$block micronsToDbu 1.0]
foreach {inst x_edge y_edge corner} [list \
    $cap0 xMin yMax north-west $cap2 xMin yMin south-west \
    $log0 xMax yMax north-east $log1 xMax yMin south-east] {
    set box [$inst getBBox]
    if {abs([$box $x_edge] - [$core $x_edge]) > $tolerance || abs([$box $y_edge] - [$core $y_edge]) > $tolerance} {
        miss "[$inst getName] is not in the $corner corner of the core (at [um [$box xMin]] [um [$box yMin]])"
    }
}
foreach {inst neighbour} [list $cap1 $cap0 $cap3 $cap2] {
    if {[[$inst getBBox] yMin] != [[$neighbour getBBox] yMin]} {
        miss "[$inst getName] is not level with [$neighbour getName]"
    }
}
if {$misses == $before} {
    pass "SRAMs in their corners, north row R0, south row MX"
}

# keep-outs
# Every SRAM keeps SRAM_PIN_HALO um free on its pin side and SRAM_HALO um on
# the others, and the channel between a side-by-side pair holds no cells.
set pin_halo [$block micronsToDbu $::env(SRAM_PIN_HALO)]
set halo [$block micronsToDbu $::env(SRAM_HALO)]
set keepouts {}
foreach inst $macros {
    set box [$inst getBBox]
    set left [expr {[$box xMin] - $halo}]
    set right [expr {[$box xMax] + $halo}]
    if {$inst in $north} {
        set bottom [expr {[$box yMin] - $pin_halo}]
        set top [expr {[$box yMax] + $halo}]
    } else {
        set bottom [expr {[$box yMin] - $halo}]
        set top [expr {[$box yMax] + $pin_halo}]
    }
    lappend keepouts [list "halo of [$inst getName]" $left $bottom $right $top]
}
foreach {west east} [list $cap0 $cap1 $cap2 $cap3] {
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    lappend keepouts [list "channel between [$west getName] and [$east getName]" \
        [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]]
}
set intruders {}
set cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    incr cells
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout name left bottom right top
        if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
            dict lappend intruders $name [$inst getName]
        }
    }
}
dict for {name insts} $intruders {
    miss "[llength $insts] cells inside the $name, first [lindex $insts 0]"
}
if {[dict size $intruders] == 0} {
    pass "no cell of $cells in the [llength $keepouts] SRAM halos and channels"
}

# pins: edge, layer and gap
set north_gap [list [[$cap1 getBBox] xMax] [[$log0 getBBox] xMin]]
set south_gap [list [[$cap3 getBBox] xMax] [[$log1 getBBox] xMin]]
set pin_rules [list \
    {adc_*} west {Metal3} {} \
    {vel_*} east {Metal3} {} \
    {len_*} east {Metal3} {} \
    {reg_*} north {Metal2 Metal4} $north_gap \
    {clk_*} south {Metal2 Metal4} $south_gap \
    {rst_*} south {Metal2 Metal4} $south_gap \
    {scan_*} south {Metal2 Metal4} $south_gap]
set pin_count 0
set before $misses
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$port getName]
    set rule {}
    foreach {pattern edge layers gap} $pin_rules {
        if {[string match $pattern $name]} {
            set rule [list $edge $layers $gap]
            break
        }
    }
    if {$rule eq {}} {
        miss "port $name belongs to no edge"
        continue
    }
    lassign $rule edge layers gap
    set pins [$port getBPins]
    if {[llength $pins] == 0} {
        miss "port $name has no pin"
        continue
    }
    foreach pin $pins {
        if {[$pin getPlacementStatus] eq "NONE"} {
            miss "port $name is not placed"
            continue
        }
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set on_edge [dict get {west {xMin xMin} east {xMax xMax} north {yMax yMax} south {yMin yMin}} $edge]
            if {[$box [lindex $on_edge 0]] != [$die [lindex $on_edge 1]]} {
                miss "port $name is not on the $edge edge (at [um [$box xMin]] [um [$box yMin]])"
            }
            if {$layer ni $layers} {
                miss "port $name is on $layer, expected [join $layers { or }]"
            }
            if {$gap ne {} && ([$box xMin] < [lindex $gap 0] || [$box xMax] > [lindex $gap 1])} {
                miss "port $name at x [um [$box xMin]] is outside the $edge gap [um [lindex $gap 0]] to [um [lindex $gap 1]]"
            }
        }
    }
    incr pin_count
}
if {$misses == $before} {
    pass "$pin_count signal ports on their edges, layers and gaps"
}

# scan chains
# Repair and hold buffers may sit anywhere on the scan nets.
proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    return ""
}
proc through_buffers {net} {
    while 1 {
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                return $net
            }
        }
        set driver [driver_of $net]
        if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

# A clock pin is traced back through buffers, inverters and clock gates to
# its port. Nets already traced are kept, since the clock nets are shared.
set clock_of_net [dict create]
proc clock_source {net} {
    global clock_of_net
    set path {}
    set source ""
    while {$source eq ""} {
        if {[dict exists $clock_of_net $net]} {
            set source [dict get $clock_of_net $net]
            break
        }
        lappend path $net
        if {[llength [$net getBTerms]] > 0} {
            set source [[lindex [$net getBTerms] 0] getName]
            break
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            set source "undriven [$net getName]"
            break
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            set source "[[$driver getMaster] getName] [$driver getName]"
            break
        }
        set net [$input getNet]
    }
    foreach traced $path {
        dict set clock_of_net $traced $source
    }
    return $source
}

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
    miss "no scan_en port"
    exit 1
}
set scan_enable_net [$scan_enable getNet]
set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        miss "scan_out\[$chain\] is missing or unconnected"
        continue
    }
    set gate [driver_of [through_buffers [$port getNet]]]
    if {$gate eq "" || ![string match sg13g2_and2_* [[$gate getMaster] getName]]} {
        miss "scan_out\[$chain\] is not driven by an AND gate"
        continue
    }
    if {[through_buffers [[$gate findITerm B] getNet]] ne $scan_enable_net} {
        miss "scan_out\[$chain\] gate [$gate getName] is not enabled by scan_en"
        continue
    }

    # walk from the gate back to scan_in, through repair buffers
    set flops {}
    set net [[$gate findITerm A] getNet]
    set head ""
    while {$net ne "NULL"} {
        set net [through_buffers $net]
        set ports [lmap term [$net getBTerms] {$term getName}]
        if {[llength $ports] > 0} {
            set head [lindex $ports 0]
            break
        }
        set driver [driver_of $net]
        if {$driver eq "" || [$driver findITerm SCD] eq "NULL"} {
            break
        }
        lappend flops $driver
        set net [[$driver findITerm SCD] getNet]
        if {[llength $flops] > 100000} {
            break
        }
    }
    if {$head ne "scan_in\[$chain\]"} {
        miss "chain $chain from scan_out\[$chain\] does not reach scan_in\[$chain\] ([llength $flops] flops, stops at [expr {$head eq {} ? {a gate} : $head}])"
        continue
    }
    if {[llength $flops] == 0} {
        miss "chain $chain holds no flops"
        continue
    }
    set clocks [lsort -unique [lmap flop $flops {clock_source [[$flop findITerm CLK] getNet]}]]
    if {[llength $clocks] != 1} {
        miss "chain $chain mixes clocks: $clocks"
    }
    # The constraints time scan_in[7] and scan_out[7] on clk_reg.
    set expected [expr {$chain == 7 ? "clk_reg" : "clk_core"}]
    if {$clocks ne $expected} {
        miss "chain $chain is clocked by {$clocks}, expected $expected"
    }
    set tail [lindex $flops 0]
    if {[regexp {stage1\M} [$tail getName]]} {
        miss "chain $chain ends on the synchronizer first stage [$tail getName]"
    }
    set chained [expr {$chained + [llength $flops]}]
    puts "      chain $chain: [llength $flops] flops on $clocks, last [$tail getName]"
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        incr scan_flops
    }
}
if {$chained != $scan_flops} {
    miss "$chained flops on the chains, but the design has $scan_flops scan flops"
} else {
    pass "$scan_flops scan flops on 8 chains"
}

# routing layers
if {$::env(MIN_ROUTING_LAYER) ne "Metal2" || $::env(MAX_ROUTING_LAYER) ne "Metal5"} {
    miss "routing layers are $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), expected Metal2 to Metal5"
}
set top_level [[$tech findLayer Metal5] getRoutingLevel]
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                miss "port [$port getName] has a pin on [[$box getTechLayer] getName]"
            }
        }
    }
}
set high_nets {}
set decoder [odb::new_dbWireDecoder]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            if {[[$decoder getLayer] getRoutingLevel] > $top_level} {
                lappend high_nets [$net getName]
                break
            }
        }
    }
}
odb::delete_dbWireDecoder $decoder
if {[llength $high_nets] > 0} {
    miss "[llength $high_nets] signal nets are wired above Metal5, first [lindex $high_nets 0]"
}

# power grid layers
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![$net isSpecial]} {
        miss "no special net $name"
        continue
    }
    set layers [dict create]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [[$box getBlockVia] getTechVia]
                }
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set layer [[$via getTopLayer] getName]
                set kind via
            } else {
                set layer [[$box getTechLayer] getName]
                set kind [$box getWireShapeType]
            }
            dict incr layers "$kind $layer"
            if {$layer eq "TopMetal2"} {
                miss "$name has a $kind on TopMetal2"
            }
            if {$kind eq "STRIPE" && $layer ni {Metal5 TopMetal1}} {
                miss "$name has a strap on $layer"
            }
            if {$kind eq "FOLLOWPIN" && $layer ne "Metal1"} {
                miss "$name has a rail on $layer"
            }
        }
    }
    puts "      $name shapes: [lsort [dict keys $layers]]"
}

# supply connections
set unconnected {}
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
            lappend unconnected "[$inst getName]/[[$term getMTerm] getName]"
        }
    }
}
if {[llength $unconnected] > 0} {
    miss "[llength $unconnected] supply pins are on no net, first [lindex $unconnected 0]"
} else {
    pass "every supply pin is on a net"
}

foreach name {VDD VSS} {
    if {[catch {check_power_grid -net $name {*}$grid_options} connected] || !$connected} {
        miss "check_power_grid fails on $name"
    } else {
        pass "check_power_grid $name"
    }
}

if {$misses > 0} {
    puts "check_floorplan: $misses misses"
    exit 1
}
puts "check_floorplan: all targets met"
exit 0
