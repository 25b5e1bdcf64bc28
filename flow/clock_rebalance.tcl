# The top's clock branches balanced again on a first global route's
# estimates, in a session of its own: a session that has edited the
# tree through odb stops in repair with EST-0104, even after a fresh
# route (run 013)
source flow/load.tcl
source flow/checks.tcl
source flow/blocks.tcl
source flow/clock_branches.tcl

read_db $build/4_cts.odb
set ::clock_tree_built 1
read_constraints
set_wire_estimates
set_dont_use $dont_use
set_global_routing_layers
global_route -congestion_iterations 0 -allow_congestion
estimate_parasitics -global_routing
rebalance_clock_branches $clock_delay_buffer [tile_insertion $tile_views/ppr_tile_SS.lib]
detailed_placement
write_checkpoint 5_0_clock_rebalance
