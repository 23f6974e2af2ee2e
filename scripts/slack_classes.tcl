# Worst setup slack of each path class of run r15 on a layout, slow corner
# openroad -exit scripts/slack_classes.tcl, with ODB, SDC and SPEF in the
# environment. Prints one line a class: its worst slack and endpoint. Exits
# 1 when a class matches no path or a file is missing.
foreach name {ODB SDC SPEF} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "SLACK CLASSES FAIL: $name is not set or not readable"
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

set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
set gate_enables [get_pins -of_objects $gates -filter "lib_pin_name == GATE"]
set capture [get_cells {u_capture.u_capture_sram*.u_macro}]
set log [get_cells {u_log.u_log_sram*.u_macro}]
set reset [get_cells {u_reset_sync_core.stage2*}]

proc data_pins {pattern} {
    get_pins -of_objects [get_cells $pattern] -filter "lib_pin_name == D"
}

set classes [list \
    "core reset into clock gate enables" [list -from $reset -to $gate_enables] \
    "core reset into flip-flop data" [list -from $reset -to [all_registers -data_pins]] \
    "clock gate enables" [list -to $gate_enables] \
    "word counters" [list -to [data_pins {u_output.stat_*}]] \
    "capture SRAM inputs" [list -to $capture] \
    "log SRAM inputs" [list -to $log] \
    "SRAM reads" [list -from [concat $capture $log]] \
    "bank accumulators" [list -to [data_pins {u_bank.*acc_*}]] \
    "multiplier partial products" [list -to [concat [data_pins {u_bank.*.high_*}] [data_pins {u_bank.*.low_*}]]] \
    "twiddle registers" [list -to [data_pins {u_bank.*u_twiddle.*}]] \
    "conditioner DC estimate" [list -to [data_pins {u_conditioner.dc*}]] \
    "output words" [list -to [data_pins {u_output.word_*}]] \
    "held request words" [list -from [get_cells {u_host_port.request_address* u_host_port.request_write* u_host_port.request_data*}]] \
    "all clk_core endpoints" [list -to [get_clocks clk_core]]]

foreach {name args} $classes {
    set paths [find_timing_paths {*}$args -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
        puts "SLACK CLASSES FAIL: no path for $name"
        exit 1
    }
    set path ""
    foreach candidate $paths {
        if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} {
            set path $candidate
        }
    }
    puts [format "class %-32s %8.3f ns  %s" $name [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
