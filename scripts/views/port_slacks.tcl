# Worst setup and hold slack at the ports of ldv_top, through one or more SDCs
# openroad -exit scripts/views/port_slacks.tcl, with ODB, CORNER (slow, typ or
# fast), SPEF, MODE and SDCS ("label=path ...") in the environment. Each SDC
# is read in a session of its own (this script runs once per SDC when given
# several, see below), with the clock tree taken as built. This script never
# sources the sign-off tool's helper, and only an SDC labelled flow (the
# flow's own, as the sign-off reads it) may do so. Prints one PORTS line per
# SDC and exits 1 where an SDC does not read, constrains no port, or leaves
# a port slack negative.

foreach name {ODB CORNER SPEF MODE SDCS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "PORTS FAIL: $name is not set"
        exit 1
    }
}
set corners [dict create \
    slow {stdcell slow_1p08V_125C sram slow_1p08V_125C} \
    typ  {stdcell typ_1p20V_25C   sram typ_1p20V_25C} \
    fast {stdcell fast_1p32V_m40C sram fast_1p32V_m55C}]
set corner $::env(CORNER)
if {![dict exists $corners $corner]} {
    puts "PORTS FAIL: unknown corner $corner"
    exit 1
}
if {[llength $::env(SDCS)] != 1} {
    # one session for each SDC
    set status 0
    foreach entry $::env(SDCS) {
        set ::env(SDCS) $entry
        if {[catch {exec openroad -no_init -threads 2 -exit [info script] 2>@1} output]} {
            set status 1
        }
        foreach line [split $output \n] {
            if {[string match PORTS* $line]} {
                puts $line
            }
        }
    }
    exit $status
}
lassign [split $::env(SDCS) =] label sdc
foreach path [list $::env(ODB) $::env(SPEF) $sdc] {
    if {![file readable $path]} {
        puts "PORTS FAIL: $label: cannot read $path"
        exit 1
    }
}

set stdcell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $stdcell_lib/sg13g2_stdcell_[dict get $corners $corner stdcell].lib
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty $sram_lib/${macro}_[dict get $corners $corner sram].lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
    puts "PORTS FAIL: $label: $sdc does not read: $message"
    exit 1
}
# Only the flow's own SDC (label flow), which the sign-off reads, may source
# the helper; a view must read without it.
if {$label ne "flow" && [info commands at_mean_arrival] ne ""} {
    puts "PORTS FAIL: $label: reading $sdc loaded the sign-off tool's helper"
    exit 1
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set words {}
set failures 0
foreach {side ports} [list inputs [all_inputs] outputs [all_outputs]] {
    foreach {check delay} {setup max hold min} {
        set worst ""
        set worst_port ""
        foreach port $ports {
            set name [get_full_name $port]
            if {$name in $clock_ports} {
                continue
            }
            set direction [expr {$side eq "inputs" ? "-from" : "-to"}]
            set paths [find_timing_paths $direction $port -path_delay $delay -group_path_count 1]
            if {[llength $paths] == 0} {
                continue
            }
            set slack [get_property [lindex $paths 0] slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set worst_port $name
            }
        }
        if {$worst eq ""} {
            puts "PORTS FAIL: $label: no constrained $side for $check"
            incr failures
            lappend words $side $check - -
            continue
        }
        if {$worst < 0} {
            puts "PORTS FAIL: $label: $side $check slack [format %.3f $worst] at $worst_port"
            incr failures
        }
        lappend words $side $check [format %.3f $worst] $worst_port
    }
}
puts "PORTS $label $::env(MODE) $corner [join $words { }]"
exit [expr {$failures > 0}]
