# Layout figures of the integration notes, read from the final database
# openroad -exit scripts/integration_layout.tcl, with ODB in the environment.
# Every figure is printed as 'FIG key values' for integration_figures.tcl.

proc fail {text} {
    puts "FIGURES FAIL: $text"
    exit 1
}

proc figure {args} {
    puts "FIG $args"
}

proc um {dbu} {
    return [format %.3f [expr {$dbu / double($::dbu_per_um)}]]
}

if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
    fail "cannot read the final database [expr {[info exists ::env(ODB)] ? $::env(ODB) : {(ODB not set)}}]"
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu_per_um [$block getDbUnitsPerMicron]
set die [$block getDieArea]
figure die [um [$die dx]] [um [$die dy]]

# SRAMs
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        figure macro [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
    }
}

# signal pins
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$port getName]
    set boxes {}
    foreach pin [$port getBPins] {
        lappend boxes {*}[$pin getBoxes]
    }
    if {[llength $boxes] != 1} {
        fail "$name has [llength $boxes] pin shapes, not one"
    }
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    set across_x [um [expr {[$box xMax] - [$box xMin]}]]
    set across_y [um [expr {[$box yMax] - [$box yMin]}]]
    set centre_x [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
    set centre_y [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    if {[$box xMin] == [$die xMin]} {
        figure pin $name west $layer $centre_y $across_y $across_x
    } elseif {[$box xMax] == [$die xMax]} {
        figure pin $name east $layer $centre_y $across_y $across_x
    } elseif {[$box yMin] == [$die yMin]} {
        figure pin $name south $layer $centre_x $across_x $across_y
    } elseif {[$box yMax] == [$die yMax]} {
        figure pin $name north $layer $centre_x $across_x $across_y
    } else {
        fail "$name lies on no edge of the die"
    }
}

# supply straps
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        fail "the database has no net $net_name"
    }
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} {
                continue
            }
            figure strap $net_name [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] \
                [um [expr {[$box xMax] - [$box xMin]}]] [um [$box yMin]] [um [$box yMax]]
        }
    }
}

# flip-flops and decap cells
set flops 0
set scan_flops 0
set decap_area 0.0
set decap_count [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match DECAP_* [$inst getName]]} {
        dict incr decap_count [$master getName]
        set decap_area [expr {$decap_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    if {[$master isBlock] || ![$master isSequential] || [$master findMTerm Q] eq "NULL"} {
        continue
    }
    incr flops
    if {[$master findMTerm SCD] ne "NULL"} {
        incr scan_flops
    }
}
figure flops $flops $scan_flops
dict for {master count} $decap_count {
    figure decap $master $count
}
figure decap_area [format %.3f $decap_area]

# scan chains
proc driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return ""
}

proc inputs {inst} {
    set names {}
    foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
            lappend names [[$term getMTerm] getName]
        }
    }
    return $names
}

# The clock port of a register, back through the tree's buffers, inverters
# and clock gates. Nets already traced are remembered.
set clock_of_net [dict create]
proc clock_port {net} {
    global clock_of_net
    set start [$net getName]
    if {[dict exists $clock_of_net $start]} {
        return [dict get $clock_of_net $start]
    }
    set port ""
    while {$port eq ""} {
        foreach bterm [$net getBTerms] {
            set port [$bterm getName]
        }
        if {$port ne ""} {
            break
        }
        set term [driver $net]
        if {$term eq ""} {
            break
        }
        set inst [$term getInst]
        set pins [inputs $inst]
        if {[[$term getMTerm] getName] eq "GCLK"} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {$pins eq {A}} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    dict set clock_of_net $start $port
    return $port
}

# Each chain is walked back from its scan_out port through buffers,
# inverters and the scan_en gate (its A input, as the scan shift check
# does), then from flop to flop by SCD, until it reaches a scan_in port.
for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL"} {
        fail "the database has no port scan_out\[$chain\]"
    }
    set net [$port getNet]
    set length 0
    set inversions 0
    set clocks {}
    set visited [dict create]
    set start ""
    while {$start eq ""} {
        if {[dict exists $visited [$net getName]]} {
            fail "scan chain $chain loops at net [$net getName]"
        }
        dict set visited [$net getName] 1
        set term [driver $net]
        if {$term eq ""} {
            foreach bterm [$net getBTerms] {
                set start [$bterm getName]
            }
            if {$start eq ""} {
                fail "scan chain $chain ends at the undriven net [$net getName]"
            }
            break
        }
        set inst [$term getInst]
        set pin [[$term getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "Q" && [$inst findITerm SCD] ne "NULL"} {
            incr length
            set clock [clock_port [[$inst findITerm CLK] getNet]]
            if {$clock eq ""} {
                fail "the clock of [$inst getName] in scan chain $chain is not traced to a port"
            }
            if {$clock ni $clocks} {
                lappend clocks $clock
            }
            set net [[$inst findITerm SCD] getNet]
        } elseif {[inputs $inst] eq {A}} {
            incr inversions [expr {$pin eq "Y"}]
            set net [[$inst findITerm A] getNet]
        } elseif {$length == 0 && [string match sg13g2_and2_* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            fail "scan chain $chain ends at $master [$inst getName]"
        }
    }
    if {$start ne "scan_in\[$chain\]"} {
        fail "scan chain $chain starts at $start"
    }
    if {$inversions % 2} {
        fail "scan chain $chain inverts the data"
    }
    if {[llength $clocks] != 1} {
        fail "scan chain $chain has the clocks {$clocks}"
    }
    figure chain $chain $start [$port getName] [lindex $clocks 0] $length
}
figure done layout
