# Core reset tree arrivals on a layout, slow corner
# openroad -exit scripts/reset_arrival.tcl, with ODB, SDC and SPEF in the
# environment. For the gate enable branch and the flip-flop branch of the
# reset tree it prints the load count and the latest arrival at a load,
# counted from the clock edge at u_reset_sync_core.stage2. Exits 1 when it
# cannot measure.
foreach name {ODB SDC SPEF} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "RESET ARRIVAL FAIL: $name is not set or not readable"
        exit 1
    }
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram_lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)
sta::worst_slack_cmd max

proc late {pin {edges {rise fall}}} {
    set vertex [lindex [$pin vertices] 0]
    set worst ""
    foreach edge $edges {
        set path [sta::vertex_worst_arrival_path_rf $vertex $edge max]
        if {$path ne "NULL"} {
            set arrival [sta::time_sta_ui [$path arrival]]
            if {$worst eq "" || $arrival > $worst} {
                set worst $arrival
            }
        }
    }
    return $worst
}

set sync [get_cells {u_reset_sync_core.stage2*}]
if {[llength $sync] != 1} {
    puts "RESET ARRIVAL FAIL: no single u_reset_sync_core.stage2"
    exit 1
}
set edge [late [get_pins [get_full_name $sync]/CLK] rise]
set block [ord::get_db_block]
foreach branch {reset_gate_root reset_flop_root} {
    set root [$block findInst $branch]
    if {$root eq "NULL"} {
        puts "RESET ARRIVAL FAIL: no $branch"
        exit 1
    }
    set frontier [list [[$root findITerm X] getNet]]
    set loads 0
    set worst ""
    set worst_pin ""
    while {[llength $frontier] > 0} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_antenna* $master]} {
                if {[string match sg13g2_buf_* $master]} {
                    lappend frontier [[$inst findITerm X] getNet]
                }
                continue
            }
            set name [$inst getName]/[[$term getMTerm] getName]
            set arrival [late [get_pins $name]]
            if {$arrival eq ""} {
                puts "RESET ARRIVAL FAIL: no arrival at $name"
                exit 1
            }
            incr loads
            if {$worst eq "" || $arrival > $worst} {
                set worst $arrival
                set worst_pin $name
            }
        }
    }
    puts [format "reset %-16s %5d loads, latest %.3f ns after the stage2 clock edge (%s)" \
        $branch $loads [expr {$worst - $edge}] $worst_pin]
}
