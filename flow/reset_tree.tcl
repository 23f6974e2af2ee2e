# Core reset tree of the 175 MHz grade
#
# The synchronous core reset leaves u_reset_sync_core.stage2 for about 1,500
# gates in front of 1,755 flip-flops and 85 clock gate enables. Left to
# repair_design it became a chain of seven small buffers (3.6 ns on release
# 1.2). Here it is built once, after global placement: the loads whose cone
# reaches a clock gate enable hang on a short branch of their own, since a
# gate is clocked ahead of its registers, and the rest on a tree of
# clusters of at most seven loads, split by position, so that every leaf
# has a free slot for a load added later.

set ::reset_block [ord::get_db_block]
set ::reset_db [ord::get_db]

proc reset_stop_master {name} {
    return [regexp {^sg13g2_(s?dfrbp|sdf|dll|dlh|s?lgcp)|^RM_IHP} $name]
}

# loads whose fan-out reaches a clock gate enable within a few gates
proc reset_gate_load {term} {
    set frontier [list $term]
    for {set depth 0} {$depth < 6 && [llength $frontier] > 0} {incr depth} {
        set next {}
        foreach load $frontier {
            set inst [$load getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_s?lgcp} $master] && [$load getMTerm] ne "NULL" \
                    && [[$load getMTerm] getName] eq "GATE"} {
                return 1
            }
            if {[reset_stop_master $master]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                    continue
                }
                foreach sink [[$output getNet] getITerms] {
                    if {[$sink isInputSignal]} {
                        lappend next $sink
                    }
                }
            }
        }
        set frontier $next
    }
    return 0
}

proc reset_term_xy {term} {
    set box [[$term getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# groups by alternate median cuts across the longer side
proc reset_split {points parts} {
    if {$parts <= 1 || [llength $points] <= 1} {
        return [list $points]
    }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [reset_split [lrange $sorted 0 [expr {$half - 1}]] [expr {$parts / 2}]] \
                   [reset_split [lrange $sorted $half end] [expr {$parts / 2}]]]
}

proc reset_buffer {name master x y input} {
    set inst [odb::dbInst_create $::reset_block [$::reset_db findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $::reset_block ${name}_net]
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    return $output
}

# Points are {x y term}. A group of one hangs on the net directly, a
# larger one gets a buffer at its centre. Buffers near the root drive the
# longest wires.
proc reset_build {net points prefix level} {
    if {[llength $points] <= 7} {
        foreach point $points {
            [lindex $point 2] connect $net
        }
        return
    }
    set masters {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_2}
    set master [lindex $masters [expr {min($level, [llength $masters] - 1)}]]
    set parts 2
    while {$parts < 8 && $parts * 7 < [llength $points]} {
        set parts [expr {$parts * 2}]
    }
    set index 0
    foreach group [reset_split $points $parts] {
        if {[llength $group] == 1} {
            [lindex $group 0 2] connect $net
            continue
        }
        set x 0
        set y 0
        foreach point $group {
            incr x [lindex $point 0]
            incr y [lindex $point 1]
        }
        set name ${prefix}_$index
        set child [reset_buffer $name $master [expr {$x / [llength $group]}] [expr {$y / [llength $group]}] $net]
        reset_build $child $group $name [expr {$level + 1}]
        incr index
    }
}

set sync ""
foreach inst [$::reset_block getInsts] {
    if {[string match {u_reset_sync_core.stage2*} [$inst getName]]} {
        set sync $inst
    }
}
if {$sync eq ""} {
    error "reset tree: no u_reset_sync_core.stage2 flip-flop"
}
set reset_net [[$sync findITerm Q] getNet]

# Buffers that placement's own repair put on the net go first.
set removed 0
while 1 {
    set buffers {}
    foreach term [$reset_net getITerms] {
        if {[$term isInputSignal] && [string match sg13g2_buf_* [[[$term getInst] getMaster] getName]]} {
            lappend buffers [$term getInst]
        }
    }
    if {[llength $buffers] == 0} {
        break
    }
    foreach buffer $buffers {
        set output [[$buffer findITerm X] getNet]
        set loads {}
        foreach term [$output getITerms] {
            if {[$term isInputSignal]} {
                lappend loads $term
            }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        foreach load $loads {
            $load connect $reset_net
        }
        incr removed
    }
}
puts "reset tree: $removed placement buffers removed"

# The scan path keeps the flop's own output.
set gate_points {}
set flop_points {}
foreach term [$reset_net getITerms] {
    if {![$term isInputSignal]} {
        continue
    }
    set master [[[$term getInst] getMaster] getName]
    if {[reset_stop_master $master] && [[$term getMTerm] getName] eq "SCD"} {
        continue
    }
    $term disconnect
    if {[reset_gate_load $term]} {
        lappend gate_points [concat [reset_term_xy $term] [list $term]]
    } else {
        lappend flop_points [concat [reset_term_xy $term] [list $term]]
    }
}

lassign [reset_term_xy [$sync findITerm Q]] sync_x sync_y
set gate_root [reset_buffer reset_gate_root sg13g2_buf_16 $sync_x $sync_y $reset_net]
reset_build $gate_root $gate_points reset_gate 1
set flop_root [reset_buffer reset_flop_root sg13g2_buf_16 $sync_x $sync_y $reset_net]
reset_build $flop_root $flop_points reset_flop 1

set buffers 0
foreach inst [$::reset_block getInsts] {
    if {[string match reset_gate* [$inst getName]] || [string match reset_flop* [$inst getName]]} {
        incr buffers
    }
}
puts [format "reset tree: %d clock gate enable loads, %d other loads, %d buffers" \
    [llength $gate_points] [llength $flop_points] $buffers]
