# Parasitics of a routed database for the ECO, in a session of its own
# Run by the flow's Makefile with ECO_EXTRACT_DB (a database in the ECO's
# results) and ECO_EXTRACT_STEM in the environment. Writes STEM.spef
# (nominal) and STEM_<corner>.spef for each corner of the flow; with
# ECO_EXTRACT_REPORT=1 it also reads them back and reports timing.
#
# extract_parasitics rewrites every signal wire in driver order and drops
# the router's patches; a detailed_route after it misreads such wires
# (DRT-1010, "Unsupported non-orthogonal wire"), and a database written
# after it loses the patches (run r09: 9,783 Min_Area markers). So the
# extraction runs here, on a database that this session never writes, and
# the ECO reads the result as SPEF.

source $::env(SCRIPTS_DIR)/load.tcl
foreach name {ECO_EXTRACT_DB ECO_EXTRACT_STEM} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        utl::error FLW 960 "eco_extract.tcl: $name is not set"
    }
}
set db_name $::env(ECO_EXTRACT_DB)
load_design $db_name [file rootname $db_name].sdc
set_propagated_clock [all_clocks]

# The extraction is nominal; the sign-off's slow corner (max RC) carries
# 1.12 times its capacitance and the fast corner (min RC) 0.88 times (C_UNIT
# of the run r06 sign-off SPEF). In run r06 the ECO read every corner from
# the nominal set and saw +0.48 ns of setup where sign-off read -0.10.
set cap_scale [dict create slow 1.12 fast 0.88 typ 1.0]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set stem $::env(RESULTS_DIR)/$::env(ECO_EXTRACT_STEM)
write_spef $stem.spef
set in [open $stem.spef]
set text [read $in]
close $in
foreach corner [sta::scenes] {
    if {![dict exists $cap_scale $corner]} {
        utl::error FLW 961 "eco_extract.tcl: no capacitance scale for corner $corner"
    }
    if {[regsub -all -line {^\*C_UNIT 1 PF$} $text "*C_UNIT [dict get $cap_scale $corner] PF" scaled] != 1} {
        utl::error FLW 962 "eco_extract.tcl: $stem.spef has no single '*C_UNIT 1 PF' line"
    }
    set out [open ${stem}_$corner.spef w]
    puts -nonewline $out $scaled
    close $out
}
puts "ECO extraction: $db_name written to ${stem}_*.spef"

if {[info exists ::env(ECO_EXTRACT_REPORT)] && $::env(ECO_EXTRACT_REPORT)} {
    foreach corner [sta::scenes] {
        read_spef -corner $corner ${stem}_$corner.spef
    }
    source [file join $::env(LDV_FLOW_DIR) eco_report.tcl]
    ldv_report "$db_name, extracted"
}
