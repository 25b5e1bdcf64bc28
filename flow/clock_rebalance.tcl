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
set tile_offset [tile_insertion $tile_views/ppr_tile_SS.lib]
rebalance_clock_branches $clock_delay_buffer $tile_offset
detailed_placement
# The strip bins' last few ps by threshold, measured on a fresh route,
# since the buffers just added left the nets that they cut without
# parasitics (flow/clock_branches.tcl)
find_strip_bins
if {[dict size $::clock_strip_bins]} {
  global_route -congestion_iterations 0 -allow_congestion
  estimate_parasitics -global_routing
  puts "Clock strip bins: [slow_strip_bins $clock_delay_buffer $tile_offset] threshold swaps"
}
write_checkpoint 5_0_clock_rebalance
