# Clock arrival figures of the integration notes at one corner
# openroad -exit scripts/integration_clocks.tcl, with ODB, SDC (mode func),
# SPEF and CORNER (slow, typ or fast) in the environment. Every figure is
# printed as 'FIG key values' for integration_figures.tcl, times in ns.

proc fail {text} {
    puts "FIGURES FAIL: $text"
    exit 1
}

proc figure {args} {
    puts "FIG $args"
}

set corners [dict create \
    slow {stdcell slow_1p08V_125C sram slow_1p08V_125C} \
    typ  {stdcell typ_1p20V_25C   sram typ_1p20V_25C} \
    fast {stdcell fast_1p32V_m40C sram fast_1p32V_m55C}]
foreach name {ODB SDC SPEF CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set corner $::env(CORNER)
if {![dict exists $corners $corner]} {
    fail "unknown corner $corner"
}
foreach path [list $::env(ODB) $::env(SDC) $::env(SPEF)] {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}

set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $corners $corner stdcell].lib
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty $sram_lib/${macro}_[dict get $corners $corner sram].lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)

# mode func with an ideal edge
# The driving cell and the derates are held back while the SDC is read, so
# that the first measurement sees an ideal edge at each clock pin and no
# derate, as the Liberty model does. Both are applied afterwards, each
# exactly as the SDC gives it.
set held {}
foreach command {set_driving_cell set_timing_derate} {
    rename $command held_$command
    proc $command {args} "lappend ::held \[list $command \$args\]"
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach command {set_driving_cell set_timing_derate} {
    rename $command {}
    rename held_$command $command
}
proc apply_held {command} {
    set count 0
    foreach call $::held {
        lassign $call name arguments
        if {$name eq $command} {
            $name {*}$arguments
            incr count
        }
    }
    if {$count == 0} {
        fail "the SDC has no $command"
    }
}

# Register clock pin arrivals by clock, each midway between early and late
proc arrivals {} {
    set found [dict create]
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        dict for {pin corners} $pins {
            if {[dict size $corners] != 1} {
                fail "[get_full_name $pin] has arrivals at [dict size $corners] corners"
            }
            dict set found $clock [get_full_name $pin] [sta::time_sta_ui [lindex $corners 1]]
        }
    }
    foreach clock {clk_core clk_reg} {
        if {![dict exists $found $clock]} {
            fail "no register clock pin has an arrival of $clock"
        }
    }
    return $found
}

proc summary {key found} {
    global corner
    dict for {clock pins} $found {
        set times [dict values $pins]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        figure $key $corner $clock [llength $times] \
            [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]
    }
}

# SRAM clock pin arrivals, taken as the registers' are
proc sram_arrivals {key} {
    global corner
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set vertex [lindex [[get_pins $name/A_CLK] vertices] 0]
        set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
        set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
        if {$late eq "NULL" || $early eq "NULL"} {
            fail "$name/A_CLK has no clock arrival at the $corner corner"
        }
        figure $key $corner $name [sta::time_sta_ui [expr {([$late arrival] + [$early arrival]) / 2}]]
        incr count
    }
    if {$count != 6} {
        fail "found $count SRAMs, expected 6"
    }
}

# ideal edge, no derate
set ideal_plain [arrivals]
summary ideal_plain $ideal_plain
sram_arrivals sram_ideal

# ideal edge, the SDC's derates
apply_held set_timing_derate
set ideal [arrivals]
summary ideal $ideal

# as the SDC gives it, with the driving cell
apply_held set_driving_cell
foreach call $held {
    lassign $call name arguments
    if {$name eq "set_driving_cell"} {
        figure driving_cell [lindex $arguments [expr {[lsearch -exact $arguments -lib_cell] + 1}]]
    }
}
set driven [arrivals]
summary register $driven
sram_arrivals sram
foreach clock {clk_core clk_reg} {
    figure mean_clock_arrival $corner $clock [mean_clock_arrival $clock]
}

# Each register's own shift from the ideal edge to the driven one
dict for {clock pins} $driven {
    set shifts {}
    dict for {pin time} $pins {
        if {![dict exists $ideal $clock $pin]} {
            fail "$pin has no arrival of $clock with an ideal edge"
        }
        lappend shifts [expr {$time - [dict get $ideal $clock $pin]}]
    }
    figure register_shift $corner $clock [tcl::mathfunc::min {*}$shifts] [tcl::mathfunc::max {*}$shifts]
}
figure done clocks $corner
