# SRAM clock lead on the final layout, one corner a session.
# openroad -exit scripts/sram_lead.tcl, with ODB, SDC, CORNER (slow, typ or
# fast) and SPEF (that corner's extracted parasitics) in the environment.
# For each SRAM it prints the clock arrival at A_CLK and how far it runs
# ahead of the clk_core register mean (mean_clock_arrival, as the port
# budgets count it). Each arrival is taken midway between the pin's early
# and late rise, as the register mean is. It then prints the worst slack of
# the read paths (through A_DOUT) and of the input paths (ending at the
# address, data, enable and mask pins), and the range of lead those paths
# allow. This is a measurement for the run records: it exits 1 when it
# cannot measure (a missing file, corner, arrival or slack, no SRAM), never
# on the size of the lead or a slack.

set corners [dict create \
    slow {stdcell slow_1p08V_125C sram slow_1p08V_125C} \
    typ  {stdcell typ_1p20V_25C   sram typ_1p20V_25C} \
    fast {stdcell fast_1p32V_m40C sram fast_1p32V_m55C}]
foreach name {ODB SDC CORNER SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "SRAM LEAD FAIL: $name is not set"
        exit 1
    }
}
set corner $::env(CORNER)
if {![dict exists $corners $corner]} {
    puts "SRAM LEAD FAIL: unknown corner $corner"
    exit 1
}
foreach path [list $::env(ODB) $::env(SDC) $::env(SPEF)] {
    if {![file readable $path]} {
        puts "SRAM LEAD FAIL: cannot read $path"
        exit 1
    }
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set stdcell [dict get $corners $corner stdcell]
set sram [dict get $corners $corner sram]
read_liberty $platform/lib/sg13g2_stdcell_$stdcell.lib
read_liberty $sram_lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram.lib
read_liberty $sram_lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$sram.lib
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set clock [get_clocks -quiet clk_core]
if {[llength $clock] != 1} {
    puts "SRAM LEAD FAIL: $::env(SDC) defines no clk_core"
    exit 1
}
set period [get_property $clock period]
sta::worst_slack_cmd max

# Worst path of a set, with the last pin of the SRAM on it
proc worst_path {inst delay args} {
    set worst {}
    foreach path [find_timing_paths {*}$args -path_delay $delay -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst ne "" && $slack >= [lindex $worst 0]} {
            continue
        }
        set pin ""
        foreach point [get_property $path points] {
            set point_pin [get_property $point pin]
            if {[string first "$inst/" [get_full_name $point_pin]] == 0} {
                set pin [get_property $point_pin lib_pin_name]
            }
        }
        set worst [list $slack $pin]
    }
    return $worst
}

set mean [mean_clock_arrival clk_core]
set count 0
set block [ord::get_db_block]
puts "SRAM clock lead at the $corner corner, clk_core period [format %.3f $period] ns from $::env(SDC), extracted parasitics from $::env(SPEF)"
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set vertex [lindex [[get_pins $name/A_CLK] vertices] 0]
    set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
    set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
    if {$late eq "NULL" || $early eq "NULL"} {
        puts "SRAM LEAD FAIL: $name/A_CLK has no clock arrival"
        exit 1
    }
    set arrival [sta::time_sta_ui [expr {([$late arrival] + [$early arrival]) / 2}]]
    set lead [expr {$mean - $arrival}]
    puts [format "lead %s %-36s %.3f ns (pin %.3f ns, register mean %.3f ns)" \
        $corner $name $lead $arrival $mean]

    # A later SRAM clock costs read setup and input hold, an earlier one
    # costs input setup and read hold. Tied mask pins carry no path.
    set read_pins [get_pins $name/A_DOUT*]
    set input_pins {}
    foreach pattern {A_ADDR* A_DIN* A_WEN A_REN A_MEN A_BM*} {
        set input_pins [concat $input_pins [get_pins $name/$pattern]]
    }
    set slacks [dict create \
        read_setup  [worst_path $name max -through $read_pins] \
        read_hold   [worst_path $name min -through $read_pins] \
        input_setup [worst_path $name max -to $input_pins] \
        input_hold  [worst_path $name min -to $input_pins]]
    set line [format "slack %s %-36s" $corner $name]
    dict for {class worst} $slacks {
        if {$worst eq ""} {
            puts "SRAM LEAD FAIL: $name has no timed [string map {_ " "} $class] path"
            exit 1
        }
        append line [format "  %s %.3f ns (%s)" [string map {_ " "} $class] {*}$worst]
    }
    puts $line

    set fall [expr {min([lindex [dict get $slacks read_setup] 0], [lindex [dict get $slacks input_hold] 0])}]
    set rise [expr {min([lindex [dict get $slacks input_setup] 0], [lindex [dict get $slacks read_hold] 0])}]
    puts [format "window %s %-36s lead %.3f ns, paths allow %.3f to %.3f ns (fall %.3f ns, rise %.3f ns)" \
        $corner $name $lead [expr {$lead - $fall}] [expr {$lead + $rise}] $fall $rise]
    incr count
}
if {$count != 6} {
    puts "SRAM LEAD FAIL: found $count SRAMs, expected 6"
    exit 1
}
puts "SRAM LEAD MEASURED"
