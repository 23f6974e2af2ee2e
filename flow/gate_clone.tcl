# Clock gate clones near their registers
#
# The tree builder hangs a gate's registers on a binary tree below it, so a
# gate whose registers spread over the die is clocked up to 1.2 ns ahead of
# them (release 1.2: u_log.u_record_gate, seven buf_16 below the gate), and
# its enable has that much less of the cycle. Each gate's registers are
# split by position into groups of at most GATE_GROUP_SIZE within
# GATE_GROUP_SPAN um, and every group past the first gets a copy of the
# gate at its centre, with the same clock, enable and test enable.

set ::clone_block [ord::get_db_block]
set ::clone_size [expr {[info exists ::env(GATE_GROUP_SIZE)] ? $::env(GATE_GROUP_SIZE) : 64}]
set ::clone_span [ord::microns_to_dbu [expr {[info exists ::env(GATE_GROUP_SPAN)] ? $::env(GATE_GROUP_SPAN) : 300}]]

proc clone_split {points} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $points] <= $::clone_size && $width + $height <= $::clone_span} {
        return [list $points]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [clone_split [lrange $sorted 0 [expr {$half - 1}]]] [clone_split [lrange $sorted $half end]]]
}

set gates 0
set clones 0
foreach gate [$::clone_block getInsts] {
    if {![string match sg13g2_slgcp_* [[$gate getMaster] getName]]} {
        continue
    }
    set gated [[$gate findITerm GCLK] getNet]
    set points {}
    foreach term [$gated getITerms] {
        if {[$term isInputSignal]} {
            set box [[$term getInst] getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $term]
        }
    }
    if {[llength $points] < 2} {
        continue
    }
    set groups [clone_split $points]
    if {[llength $groups] == 1} {
        continue
    }
    incr gates

    # The gate keeps the group nearest to it.
    lassign [$gate getLocation] gate_x gate_y
    set nearest 0
    set best -1
    for {set index 0} {$index < [llength $groups]} {incr index} {
        set x 0
        set y 0
        foreach point [lindex $groups $index] {
            incr x [lindex $point 0]
            incr y [lindex $point 1]
        }
        set count [llength [lindex $groups $index]]
        set distance [expr {abs($x / $count - $gate_x) + abs($y / $count - $gate_y)}]
        if {$best < 0 || $distance < $best} {
            set best $distance
            set nearest $index
        }
    }

    set copy 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
        if {$index == $nearest} {
            continue
        }
        set group [lindex $groups $index]
        set x 0
        set y 0
        foreach point $group {
            incr x [lindex $point 0]
            incr y [lindex $point 1]
        }
        set name [$gate getName]_copy$copy
        set clone [odb::dbInst_create $::clone_block [$gate getMaster] $name]
        $clone setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $clone setPlacementStatus PLACED
        foreach pin {CLK GATE SCE} {
            [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set output [odb::dbNet_create $::clone_block ${name}_gclk]
        $output setSigType CLOCK
        [$clone findITerm GCLK] connect $output
        foreach point $group {
            [lindex $point 2] disconnect
            [lindex $point 2] connect $output
        }
        incr copy
        incr clones
    }
}
puts "clock gates: $gates gates split, $clones copies added"
