# Wire parasitics for the flow's estimates (LAYER_PARASITICS_FILE)
#
# The platform's estimate (its setRC.tcl) is read as it stands, with two
# changes that bring it towards the sign-off extraction:
#
# - Each via takes the cut resistance of the kit's technology LEF (Via1 to
#   Via4 20 ohm, TopVia1 4, TopVia2 2.2) in place of the platform's 2, 0.4
#   and 0.22 ohm.
# - Capacitance is scaled by corner as the sign-off's corners scale the
#   nominal extraction: 1.12 at the slow corner (max RC) and 0.88 at the
#   fast one (min RC), read from the C_UNIT of the slow and fast SPEF of
#   the run r06 sign-off.
#
# In run r06 the ECO timed the routed layout with the nominal extraction at
# every corner and read +0.48 ns of setup slack where the sign-off read
# -0.10 ns; the two paths were weak gates driving 700 to 1,000 um of wire.
# Every set_layer_rc and set_wire_rc call of the platform's file is caught
# and issued again for each corner that this session has, with the changes.

set ::ldv_cap_scale [dict create slow 1.12 fast 0.88 typ 1.0]
set ::ldv_via_kohm [dict create Via1 20.0e-3 Via2 20.0e-3 Via3 20.0e-3 Via4 20.0e-3 \
                        TopVia1 4.0e-3 TopVia2 2.2e-3]

proc ldv_session_corners {} {
    # OpenSTA names its corners scenes; the list holds their names.
    return [sta::scenes]
}

rename set_layer_rc ::ldv_platform_set_layer_rc
rename set_wire_rc ::ldv_platform_set_wire_rc

proc ldv_rc_again {command arguments} {
    foreach corner [ldv_session_corners] {
        if {![dict exists $::ldv_cap_scale $corner]} {
            utl::error FLW 931 "layer_rc.tcl: no capacitance scale for corner $corner"
        }
        set scale [dict get $::ldv_cap_scale $corner]
        set out {}
        set via ""
        for {set i 0} {$i < [llength $arguments]} {incr i} {
            set word [lindex $arguments $i]
            switch -- $word {
                -via {
                    set via [lindex $arguments [incr i]]
                    lappend out -via $via
                }
                -capacitance - -h_capacitance - -v_capacitance {
                    lappend out $word [expr {[lindex $arguments [incr i]] * $scale}]
                }
                -resistance {
                    set value [lindex $arguments [incr i]]
                    if {$via ne "" && [dict exists $::ldv_via_kohm $via]} {
                        set value [dict get $::ldv_via_kohm $via]
                    }
                    lappend out -resistance $value
                }
                -corner {
                    utl::error FLW 932 "layer_rc.tcl: the platform's file names a corner"
                }
                default {
                    lappend out $word
                }
            }
        }
        $command {*}$out -corner $corner
    }
}

proc set_layer_rc {args} {
    ldv_rc_again ::ldv_platform_set_layer_rc $args
}

proc set_wire_rc {args} {
    ldv_rc_again ::ldv_platform_set_wire_rc $args
}

if {[catch {source $::env(PLATFORM_DIR)/setRC.tcl} message]} {
    rename set_layer_rc {}
    rename set_wire_rc {}
    rename ::ldv_platform_set_layer_rc set_layer_rc
    rename ::ldv_platform_set_wire_rc set_wire_rc
    utl::error FLW 933 "layer_rc.tcl: $message"
}

rename set_layer_rc {}
rename set_wire_rc {}
rename ::ldv_platform_set_layer_rc set_layer_rc
rename ::ldv_platform_set_wire_rc set_wire_rc

foreach corner [ldv_session_corners] {
    puts "layer_rc: corner $corner, capacitance x[dict get $::ldv_cap_scale $corner], kit via resistance"
}
