# Clock leaves spread over the die
#
# Registers that no gate clocks are few and far apart in places, and the
# tree builder hung seven of them, 1,200 um apart, on one leaf (r16:
# 222 ps of clock slew at the typical corner, against 150). A leaf, a
# net into flip-flops alone (the tree builder's dummy loads aside), whose
# sinks span more than CLOCK_LEAF_SPAN um gets a buffer at the centre of
# each group of sinks that stays within it.

set ::spread_block [ord::get_db_block]
set ::spread_span [ord::microns_to_dbu $::env(CLOCK_LEAF_SPAN)]

proc spread_split {points} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $points] == 1 || $width + $height <= $::spread_span} {
        return [list $points]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [spread_split [lrange $sorted 0 [expr {$half - 1}]]] [spread_split [lrange $sorted $half end]]]
}

set leaves 0
set buffers 0
foreach net [$::spread_block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set points {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver [$term getInst]
        } elseif {[$term isInputSignal]} {
            # The tree builder's dummy loads (clkload*) balance a leaf's
            # delay and stay on the leaf's own net: r18 left a 437 x 132 um
            # leaf whole because its clkload5 was taken for a logic load.
            if {[string match clkload* [[$term getInst] getName]]} {
                continue
            }
            if {![regexp {^sg13g2_(s?dfrbp|dll|dlh)} [[[$term getInst] getMaster] getName]]} {
                set points {}
                break
            }
            set box [[$term getInst] getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $term]
        }
    }
    if {$driver eq "" || [llength $points] < 2 || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        continue
    }
    set groups [spread_split $points]
    if {[llength $groups] == 1} {
        continue
    }
    incr leaves
    set index 0
    foreach group $groups {
        set x 0
        set y 0
        foreach point $group {
            incr x [lindex $point 0]
            incr y [lindex $point 1]
        }
        set name [$driver getName]_spread_$index
        set buffer [odb::dbInst_create $::spread_block [[ord::get_db] findMaster sg13g2_buf_8] $name]
        $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $::spread_block ${name}_net]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        foreach point $group {
            [lindex $point 2] disconnect
            [lindex $point 2] connect $output
        }
        incr index
        incr buffers
    }
}
puts "clock leaves: $leaves spread leaves split, $buffers buffers"
