# Scan flops and gated scan outputs

# scan_replace must run before the power grid, which it cannot handle on this kit.
scan_replace

# The RTL ties scan_out low. Take the ties away and drive each port through an
# AND with scan_en, so the port stays low in functional mode. The stitcher
# joins each chain's tail to the gate's A input.
set block [ord::get_db_block]
set and_master [[ord::get_db] findMaster sg13g2_and2_1]
set scan_enable_net [[$block findBTerm scan_en] getNet]
foreach scan_out [get_ports scan_out*] {
    set port [$block findBTerm [get_full_name $scan_out]]
    set chain [regsub {.*\[([0-9]+)\]} [$port getName] {\1}]
    set tie_net [$port getNet]
    $port disconnect
    if {[llength [$tie_net getITerms]] <= 1 && [llength [$tie_net getBTerms]] == 0} {
        foreach tie [$tie_net getITerms] {
            odb::dbInst_destroy [$tie getInst]
        }
        odb::dbNet_destroy $tie_net
    }

    set gate [odb::dbInst_create $block $and_master scan_out_gate_$chain]
    set drive [odb::dbNet_create $block scan_out_drive_$chain]
    [$gate findITerm X] connect $drive
    $port connect $drive
    [$gate findITerm B] connect $scan_enable_net
}

# shared ties, once the flops are final
source [file join $::env(LDV_FLOW_DIR) tie_share.tcl]
