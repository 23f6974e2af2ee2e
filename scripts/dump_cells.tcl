# Instance outlines of a database, one line each, for scripts/layout_png.py:
# openroad -exit scripts/dump_cells.tcl with ODB and OUT in the environment
read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(OUT) w]
set die [$block getDieArea]
puts $out "die [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]"
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set kind [[$inst getMaster] getType]
    puts $out "[$inst getName] $kind [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
}
close $out
