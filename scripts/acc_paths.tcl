# Worst accumulator-to-itself path of every bin at the slow corner.
# openroad -exit scripts/acc_paths.tcl, with ODB, SDC, BIN_COUNT and SPEF
# (the extracted slow-corner parasitics; without it, placement estimates and
# the report says so) in the environment. Exits 1 on a negative slack, on a
# bin without an accumulator path, or on any error.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set source "extracted parasitics from $::env(SPEF)"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set source "placement estimates (no SPEF given)"
}

puts "accumulator loops at the slow corner, $source"
puts [format "%-4s %-7s %8s  %s" bin acc slack_ns "start -> end"]
# Registers by name prefix, since the flat names hold brackets
set candidates [get_cells *.u_bin.acc_*]
set misses 0
for {set bin 0} {$bin < $::env(BIN_COUNT)} {incr bin} {
    foreach acc {acc_re acc_im} {
        set prefix "u_bank.gen_bin\[$bin\].u_bin.$acc\["
        set registers {}
        foreach cell $candidates {
            if {[string first $prefix [get_full_name $cell]] == 0 && [string match "*dfrbp*" [get_property $cell ref_name]]} {
                lappend registers $cell
            }
        }
        if {[llength $registers] != 22} {
            puts "MISS bin $bin $acc: found [llength $registers] registers, expected 22"
            incr misses
            continue
        }
        set paths [find_timing_paths -from $registers -to $registers -path_delay max -group_path_count 1]
        if {[llength $paths] == 0} {
            puts "MISS bin $bin $acc: no timed path from the register to itself"
            incr misses
            continue
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        puts [format "%-4d %-7s %8.3f  %s -> %s" $bin $acc $slack $start $end]
        if {$slack < 0} {
            incr misses
        }
    }
}
if {$misses > 0} {
    puts "ACCUMULATOR PATHS FAIL: $misses misses"
    exit 1
}
puts "ACCUMULATOR PATHS PASS"
