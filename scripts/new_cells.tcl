# Cells of an ECO's final database that its start database lacks, fill and
# decap cells left out, one name a line, for scripts/layout_png.py:
# openroad -exit scripts/new_cells.tcl with START, FINAL and OUT in the environment
read_db $::env(START)
set start [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set start [$inst getName] 1
}
set final_db [odb::dbDatabase_create]
odb::read_db $final_db $::env(FINAL)
set out [open $::env(OUT) w]
set count 0
foreach inst [[[$final_db getChip] getBlock] getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name] && ![string match FILLER_* $name] && ![string match DECAP_* $name]} {
        puts $out $name
        incr count
    }
}
close $out
puts "NEW CELLS: $count"
