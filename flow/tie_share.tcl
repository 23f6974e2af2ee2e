# Shared tie cells, at most eight loads each

# Synthesis leaves one tiehi and one tielo for the whole design, and every
# flop's RESET_B is on the tiehi net. The stock repair gives each load its own
# tie, about a fifth of all cells. Here the loads are taken in name order and
# dealt out eight to a tie, so one tie serves neighbouring bits of a register.
# An SRAM pin keeps a tie of its own, because eight pins along a macro edge
# gave the weak tie a 0.7 ns slew.
set block [ord::get_db_block]
set tie_fanout 8

foreach {master_name output_name} [concat $::env(TIEHI_CELL_AND_PORT) $::env(TIELO_CELL_AND_PORT)] {
    set master [[ord::get_db] findMaster $master_name]
    set prefix [string map {sg13g2_ {}} $master_name]

    # loads of every existing tie of this kind
    set loads {}
    set old_ties 0
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $master} {
            continue
        }
        set net [[$inst findITerm $output_name] getNet]
        if {$net ne "NULL"} {
            foreach term [$net getITerms] {
                if {[$term getInst] ne $inst} {
                    lappend loads [list "[[$term getInst] getName]/[[$term getMTerm] getName]" $term \
                        [[[$term getInst] getMaster] isBlock]]
                }
            }
            foreach port [$net getBTerms] {
                lappend loads [list [$port getName] $port 0]
            }
            foreach {term} [$net getITerms] {
                $term disconnect
            }
            foreach port [$net getBTerms] {
                $port disconnect
            }
            odb::dbNet_destroy $net
        }
        odb::dbInst_destroy $inst
        incr old_ties
    }
    set loads [lsort -dictionary -index 0 $loads]
    set groups {}
    set group {}
    foreach load $loads {
        if {[lindex $load 2]} {
            lappend groups [list $load]
            continue
        }
        lappend group $load
        if {[llength $group] == $tie_fanout} {
            lappend groups $group
            set group {}
        }
    }
    if {[llength $group] > 0} {
        lappend groups $group
    }

    # new ties
    set new_ties 0
    foreach group $groups {
        # Instance and net need names of their own, since Verilog gives
        # both one name space.
        set name ${prefix}_$new_ties
        while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_out] ne "NULL"} {
            append name _
        }
        set tie [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block ${name}_out]
        [$tie findITerm $output_name] connect $net
        foreach load $group {
            [lindex $load 1] connect $net
        }
        incr new_ties
    }
    puts "$master_name: [llength $loads] loads, $old_ties ties before, $new_ties after"
}
