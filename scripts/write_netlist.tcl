# Verilog netlist of a database for the gate-level simulations
read_db $::env(ODB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(OUT)
