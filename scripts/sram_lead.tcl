# SRAM clock lead on the final layout, one corner a session.
# openroad -exit scripts/sram_lead.tcl, with ODB, SDC, CORNER (slow, typ or
# fast) and SPEF (that corner's extracted parasitics) in the environment.
# For each SRAM it prints the clock arrival at A_CLK and how far it runs
# ahead of the clk_core register mean (mean_clock_arrival, as the port
# budgets count it). Each arrival is taken midway between the pin's early
# and late rise, as the register mean is. This is a measurement for the run
# records: it exits 1 when it cannot measure (a missing file, corner or
# arrival, no SRAM), never on the size of the lead.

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
sta::worst_slack_cmd max

set mean [mean_clock_arrival clk_core]
set count 0
set block [ord::get_db_block]
puts "SRAM clock lead at the $corner corner, extracted parasitics from $::env(SPEF)"
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set vertex [lindex [[get_pins [$inst getName]/A_CLK] vertices] 0]
    set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
    set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
    if {$late eq "NULL" || $early eq "NULL"} {
        puts "SRAM LEAD FAIL: [$inst getName]/A_CLK has no clock arrival"
        exit 1
    }
    set arrival [sta::time_sta_ui [expr {([$late arrival] + [$early arrival]) / 2}]]
    puts [format "lead %s %-36s %.3f ns (pin %.3f ns, register mean %.3f ns)" \
        $corner [$inst getName] [expr {$mean - $arrival}] $arrival $mean]
    incr count
}
if {$count != 6} {
    puts "SRAM LEAD FAIL: found $count SRAMs, expected 6"
    exit 1
}
puts "SRAM LEAD MEASURED"
