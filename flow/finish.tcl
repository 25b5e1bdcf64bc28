# Final database, netlist and DEF for sign-off and stream-out
source flow/load.tcl
source flow/checks.tcl
source flow/blocks.tcl

# The ECO stage's database, or an earlier one (FINISH_SOURCE) for a first
# look at sign-off while the later stages run
set source [expr {[info exists ::env(FINISH_SOURCE)] ? $::env(FINISH_SOURCE) : "6_1_patch"}]
read_db $build/$source.odb

# Pads narrowed here too, for a database floorplanned before the
# floorplan did it
puts "Grid vias narrowed for their M5 pad: [narrow_m5_pads]"

set ::clock_tree_built 1
read_constraints
global_connect
check_stage

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [list TAPCELL* FILLER* DECAP*] $build/final.v
write_verilog -include_pwr_gnd -remove_cells [list TAPCELL* FILLER* DECAP*] $build/final_pg.v
