# Worst accumulator-to-itself path of every bin at the slow corner.
# openroad -exit scripts/acc_paths.tcl, with ODB, SDC, SPEF (the extracted
# slow-corner parasitics; without it, placement estimates and the report says
# so) and TABLE (the reStructuredText table to write) in the environment.
# The bin count is taken from the database and held to BIN_COUNT of
# rtl/ldv_top.v (or the file in RTL), and the period is the SDC's clk_core.
# Exits 1 on a negative slack, on a path whose capture edge is not one
# period after its launch edge, on a bin without an accumulator path, on a
# register count other than 22, or on any error.
foreach name {ODB SDC TABLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ACCUMULATOR PATHS FAIL: $name is not set"
        exit 1
    }
}

# Bin count of the RTL
set rtl [file normalize [file join [file dirname [info script]] .. rtl ldv_top.v]]
if {[info exists ::env(RTL)] && $::env(RTL) ne ""} {
    set rtl $::env(RTL)
}
set handle [open $rtl]
set text [read $handle]
close $handle
set matches [regexp -all -inline {parameter\s+BIN_COUNT\s*=\s*(\d+)} $text]
if {[llength $matches] != 2} {
    puts "ACCUMULATOR PATHS FAIL: no single BIN_COUNT parameter in $rtl"
    exit 1
}
set rtl_bins [lindex $matches 1]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set clock [get_clocks -quiet clk_core]
if {[llength $clock] != 1} {
    puts "ACCUMULATOR PATHS FAIL: $::env(SDC) defines no clk_core"
    exit 1
}
set period [get_property $clock period]

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set source "extracted parasitics from $::env(SPEF)"
    set origin "the extracted parasitics in [file tail $::env(SPEF)]"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set source "placement estimates (no SPEF given)"
    set origin "placement estimates of parasitics"
}

# Bin count of the database
# Database names escape the brackets of the flat hierarchy.
set found {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_bank\.gen_bin\\?\[(\d+)\\?\]\.} [$inst getName] -> bin]} {
        dict incr found $bin
    }
}
set bin_count [dict size $found]
set bins [lsort -integer [dict keys $found]]
puts "bins in $::env(ODB): $bin_count, BIN_COUNT in $rtl: $rtl_bins"
if {$bin_count == 0} {
    puts "ACCUMULATOR PATHS FAIL: no u_bank.gen_bin instance in the database"
    exit 1
}
if {$bin_count != $rtl_bins || [lindex $bins end] != $bin_count - 1} {
    puts "ACCUMULATOR PATHS FAIL: the database holds bins $bins, the RTL has BIN_COUNT $rtl_bins"
    exit 1
}

puts "accumulator loops at the slow corner, clk_core period [format %.3f $period] ns from $::env(SDC), $source"
puts [format "%-4s %-7s %8s %8s %8s  %s" bin acc arrival required slack "start -> end"]

# Launch to capture edge of the worst path between two pins, read from the
# timing report. A multicycle or any other exception on the loop would
# move the capture edge away from one period.
proc edge_gap {from to} {
    sta::redirect_string_begin
    report_checks -from $from -to $to -path_delay max -format full -digits 3
    set report [sta::redirect_string_end]
    set edges [regexp -all -inline -line {^\s*[-0-9.]+\s+([-0-9.]+)\s+clock clk_core \(rise edge\)$} $report]
    if {[llength $edges] != 4} {
        return ""
    }
    return [expr {[lindex $edges 3] - [lindex $edges 1]}]
}

# Registers by name prefix, since the flat names hold brackets
set candidates [get_cells *.u_bin.acc_*]
set rows {}
set misses 0
foreach bin $bins {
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
            lappend rows [list $bin $acc "[llength $registers] registers" "" "" "" ""]
            incr misses
            continue
        }
        set paths [find_timing_paths -from $registers -to $registers -path_delay max -group_path_count 1]
        if {[llength $paths] == 0} {
            puts "MISS bin $bin $acc: no timed path from the register to itself"
            lappend rows [list $bin $acc "no path" "" "" "" ""]
            incr misses
            continue
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        set arrival [sta::time_sta_ui [$path data_arrival_time]]
        set required [sta::time_sta_ui [$path data_required_time]]
        set start [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
        set end [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
        puts [format "%-4d %-7s %8.3f %8.3f %8.3f  %s -> %s" $bin $acc $arrival $required $slack $start $end]
        set gap [edge_gap [get_property $path startpoint] [get_property $path endpoint]]
        if {$gap eq "" || abs($gap - $period) > 0.0015} {
            puts "MISS bin $bin $acc: capture edge [expr {$gap eq {} ? {not in the report} : "[format %.3f $gap] ns"}] after launch, not one period"
            lappend rows [list $bin $acc "not one cycle" "" "" "" ""]
            incr misses
            continue
        }
        regexp {acc_(re|im)\[\d+\]} $start start_bit
        regexp {acc_(re|im)\[\d+\]} $end end_bit
        lappend rows [list $bin $acc "``$start_bit``" "``$end_bit``" \
            [format %.3f $arrival] [format %.3f $required] [format %.3f $slack]]
        if {$slack < 0} {
            incr misses
        }
    }
}

# Table for the run records
set header {Bin Accumulator Start End "Arrival (ns)" "Required (ns)" "Slack (ns)"}
set widths {}
foreach title $header {
    lappend widths [string length $title]
}
foreach row $rows {
    set column 0
    foreach value $row {
        set length [string length $value]
        if {$length > [lindex $widths $column]} {
            lset widths $column $length
        }
        incr column
    }
}
set rule {}
foreach width $widths {
    lappend rule [string repeat = $width]
}
set rule [join $rule "  "]
set handle [open $::env(TABLE) w]
puts $handle ".. Generated by scripts/acc_paths.tcl from the final layout in [file tail $::env(ODB)] with $origin, at the slow corner, clk_core period [format %.3f $period] ns ([file tail $::env(SDC)])."
puts $handle ""
puts $handle $rule
set line {}
foreach title $header width $widths {
    lappend line [format "%-*s" $width $title]
}
puts $handle [string trimright [join $line "  "]]
puts $handle $rule
foreach row $rows {
    set line {}
    foreach value $row width $widths {
        lappend line [format "%-*s" $width $value]
    }
    puts $handle [string trimright [join $line "  "]]
}
puts $handle $rule
close $handle
puts "table written to $::env(TABLE)"

if {$misses > 0} {
    puts "ACCUMULATOR PATHS FAIL: $misses misses"
    exit 1
}
puts "ACCUMULATOR PATHS PASS"
