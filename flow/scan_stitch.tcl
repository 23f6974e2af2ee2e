# Scan chains, stitched by location after global placement

# Eight chains that never mix clocks: seven for clk_core and one for clk_reg.
# With no_mix, max_chains counts for each clock, so the length limit is what
# keeps clk_reg down to a single chain.
set scan_cells [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdf*" *]
set reg_cells [get_cells -filter "ref_name =~ sg13g2_sdf*" [all_registers -clock clk_reg -cells]]
set core_count [expr {[llength $scan_cells] - [llength $reg_cells]}]
set chain_length [expr {max(($core_count + 6) / 7, [llength $reg_cells])}]
set_dft_config -max_chains 7 -max_length $chain_length -clock_mixing no_mix \
    -scan_enable_name_pattern scan_en \
    -scan_in_name_pattern {scan_in[{}]} \
    -scan_out_name_pattern {scan_out_gate_{}/A}
report_dft_config
execute_dft_plan

# Walk each chain from its scan_out gate back to its scan_in port.
set block [ord::get_db_block]
set reg_names [lmap cell $reg_cells { [sta::sta_to_db_inst $cell] getName }]
set reg_chains {}
for {set chain 0} {$chain < 8} {incr chain} {
    set links [list [[$block findInst scan_out_gate_$chain] findITerm A]]
    set flops {}
    while 1 {
        set net [[lindex $links end] getNet]
        if {$net eq "NULL"} {
            utl::error FLW 910 "chain $chain is open at [[[lindex $links end] getInst] getName]"
        }
        set flop ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set flop [$term getInst]
            }
        }
        if {$flop eq ""} {
            break
        }
        lappend flops [$flop getName]
        lappend links [$flop findITerm SCD]
    }
    set chain_flops($chain) $flops
    if {[lindex $flops 0] in $reg_names} {
        lappend reg_chains $chain
    }
    puts "chain $chain: [llength $flops] flops, from [[lindex [[[lindex $links end] getNet] getBTerms] 0] getName]"
}
if {[llength $reg_chains] != 1} {
    utl::error FLW 911 "expected one clk_reg chain, found [llength $reg_chains]"
}

# The constraints time scan_in[7] and scan_out[7] on clk_reg, so that chain
# takes bit 7.
set reg_chain [lindex $reg_chains 0]
if {$reg_chain != 7} {
    set in_reg [$block findBTerm "scan_in\[$reg_chain\]"]
    set in_last [$block findBTerm {scan_in[7]}]
    # The loads change nets, not the ports, so that each port keeps the net
    # of its own name and a written netlist stays true to the database.
    set net_reg [$in_reg getNet]
    set net_last [$in_last getNet]
    set loads_reg [$net_reg getITerms]
    set loads_last [$net_last getITerms]
    foreach term [concat $loads_reg $loads_last] {
        $term disconnect
    }
    foreach term $loads_reg {
        $term connect $net_last
    }
    foreach term $loads_last {
        $term connect $net_reg
    }
    set gate_reg [[$block findInst scan_out_gate_$reg_chain] findITerm A]
    set gate_last [[$block findInst scan_out_gate_7] findITerm A]
    set net_reg [$gate_reg getNet]
    set net_last [$gate_last getNet]
    $gate_reg disconnect
    $gate_last disconnect
    $gate_reg connect $net_last
    $gate_last connect $net_reg
    set flops $chain_flops($reg_chain)
    set chain_flops($reg_chain) $chain_flops(7)
    set chain_flops(7) $flops
}

# A chain must not end on a synchronizer's first stage, whose output may feed
# only the second stage. Where it does, the last two flops trade places.
for {set chain 0} {$chain < 8} {incr chain} {
    set tail [lindex $chain_flops($chain) 0]
    if {![string match *stage1* $tail]} {
        continue
    }
    set last [$block findInst $tail]
    set previous [$block findInst [lindex $chain_flops($chain) 1]]
    set gate_input [[$block findInst scan_out_gate_$chain] findITerm A]
    set into_previous [[$previous findITerm SCD] getNet]
    set previous_out [[$previous findITerm Q] getNet]
    set last_out [[$last findITerm Q] getNet]
    [$previous findITerm SCD] disconnect
    [$last findITerm SCD] disconnect
    $gate_input disconnect
    [$last findITerm SCD] connect $into_previous
    [$previous findITerm SCD] connect $last_out
    $gate_input connect $previous_out
    puts "chain $chain: [$previous getName] moved behind $tail"
}
