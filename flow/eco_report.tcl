# Timing and SRAM input report of the ECO, on extracted parasitics

proc ldv_report {what} {
    puts "ECO: $what"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_checks -path_delay max -group_path_count 5 -format end
    report_checks -path_delay min -group_path_count 5 -format end
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    # each SRAM's worst input slew, at the worst corner
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set worst 0
        set worst_pin ""
        foreach term [$inst getITerms] {
            if {![$term isInputSignal] || [$term getNet] eq "NULL"} {
                continue
            }
            set pin [get_pins [$inst getName]/[[$term getMTerm] getName]]
            set slew [get_property $pin slew_max]
            if {$slew ne "" && $slew > $worst} {
                set worst $slew
                set worst_pin [[$term getMTerm] getName]
            }
        }
        puts [format "ECO: SRAM input slew %-36s %-12s %.3f ns" [$inst getName] $worst_pin $worst]
    }
}
