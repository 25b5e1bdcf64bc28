# Global routing and repair on its parasitics
source flow/load.tcl
source flow/checks.tcl
source flow/blocks.tcl

# The top's clock branches are first balanced again on a route's
# estimates, in a session of their own (flow/clock_rebalance.tcl).
if {$clock_branches} {
  exec env LEVEL=$level STAGE_DIR=$build "CORNERS=$corners" openroad -no_init -exit flow/clock_rebalance.tcl \
    >& $build/5_0_clock_rebalance.log
  read_db $build/5_0_clock_rebalance.odb
} else {
  read_db $build/4_cts.odb
}
set ::clock_tree_built 1
read_constraints
set_wire_estimates
set_dont_use $dont_use
set_global_routing_layers

if {$clock_branches} {
  source flow/clock_branches.tcl
}

# global route
global_route -guide_file $build/5_route.guide -congestion_iterations $congestion_iterations {*}$global_route_options \
  -congestion_report_file $build/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
source flow/report.tcl
if {$clock_branches} {
  find_clock_branch_sinks
  dict for {branch sinks} $::clock_branch_sinks {
    puts [format "Clock branch %s: %.1f ps after rebalancing" $branch [branch_latency $branch]]
  }
}
report_stage 5_1_global_route
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/5_1_global_route.electrical.txt
write_checkpoint 5_1_0_global_route

# Repair on global-route parasitics, in the router's incremental mode,
# which reroutes only the nets that repair touched. A rerouted net can
# come out longer than its estimate (run 010: -192 ps after a repair that
# closed). Outside that mode the repair stops on the parasitics that it
# can't update (EST-0104). The incremental mode takes the first pass's
# congestion option too: without it, every reroute of a few nets on a
# route with overflow also rerouted every net through the overflow, and
# repair_design at the top did not finish in 30 minutes (run 013).
if {!$global_route_repair} {
  write_checkpoint 5_1_global_route
  exit
}
global_route -start_incremental {*}$global_route_options
if {$global_route_repair} {
  set crossings [release_crossings]
  repair_design -slew_margin $global_route_slew_margin -cap_margin $global_route_cap_margin
  # Buffer removal stays off at the top (global_route_buffer_removal).
  # The router merges the two nets of a removed buffer in its incremental
  # mode, and after one such removal the usage of an edge that only the
  # merged net crossed fell below zero (65535), which stopped the repair
  # (GRT-0228, run 016). The tile keeps it, as in its signed-off run 014.
  repair_timing -setup -setup_margin 0 {*}[expr {$global_route_buffer_removal ? {} : {-skip_buffer_removal}}]
  unset_dont_use $hold_cells
  repair_hold $hold_margin $hold_buffer_percent
  set_dont_use $hold_cells
  hold_crossings $crossings
  pad_clock_cells $clock_cell_padding
  move_cells_off_blocks
}
detailed_placement
global_route -end_incremental {*}$global_route_options -guide_file $build/5_route.guide \
  -congestion_report_file $build/5_2_congestion.rpt
estimate_parasitics -global_routing
report_stage 5_2_global_route_repaired
write_checkpoint 5_1_global_route
