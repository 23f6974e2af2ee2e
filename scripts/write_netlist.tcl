# Netlist of a database without fill, for the gate-level checks
read_db $::env(ODB)
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $::env(OUT)
