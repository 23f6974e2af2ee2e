# Worst input slew of each SRAM at the slow corner, on the sign-off's
# parasitics, against the project's 0.5 ns bound (the Liberty limit of the
# SRAM inputs is 0.595 ns at the slow corner).
# openroad -exit scripts/sram_inputs.tcl, with ODB and SPEF (the slow
# corner's) in the environment, CORE_PERIOD (ns) for a grade's clk_core,
# and LIMIT (ns) to change the bound.
# Prints one line per SRAM and SRAM INPUTS PASS or FAIL.

foreach name {ODB SPEF} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "SRAM INPUTS FAIL: $name is not a readable file"
        exit 1
    }
}
set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 0.5}]
set core_period [expr {[info exists ::env(CORE_PERIOD)] ? $::env(CORE_PERIOD) : 7.142}]
if {![string is double -strict $core_period] || $core_period <= 0} {
    puts "SRAM INPUTS FAIL: CORE_PERIOD '$core_period' is not a period in ns"
    exit 1
}
set stdcell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $stdcell_lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty $sram_lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)
# The slews come from the wires and the drivers only: clocks are
# propagated, and the input ports get the SDC's buf_4 driver.
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

set failures 0
set srams 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr srams
    set worst -1
    set worst_pin ""
    set driver ""
    foreach term [$inst getITerms] {
        if {![$term isInputSignal] || [$term getNet] eq "NULL"} {
            continue
        }
        set pin [get_pins [$inst getName]/[[$term getMTerm] getName]]
        set slew [get_property $pin slew_max]
        if {$slew eq ""} {
            puts "SRAM INPUTS FAIL: no slew at [get_full_name $pin]"
            incr failures
            continue
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [[$term getMTerm] getName]
            set driver ""
            foreach other [[$term getNet] getITerms] {
                if {[$other isOutputSignal]} {
                    set driver "[[$other getInst] getName] ([[[$other getInst] getMaster] getName])"
                }
            }
        }
    }
    set verdict [expr {$worst > $limit ? "over" : "under"}]
    if {$worst > $limit} {
        incr failures
    }
    puts [format "SRAM INPUTS: %-34s worst %-10s %.3f ns, %s %.2f ns, driven by %s" \
        [$inst getName] $worst_pin $worst $verdict $limit $driver]
}
if {$srams != 6} {
    puts "SRAM INPUTS FAIL: $srams SRAMs found, 6 expected"
    exit 1
}
if {$failures} {
    puts "SRAM INPUTS FAIL: $failures SRAMs with an input over $limit ns"
    exit 1
}
puts "SRAM INPUTS PASS: every input of the 6 SRAMs under $limit ns at the slow corner, clk_core at $core_period ns"
