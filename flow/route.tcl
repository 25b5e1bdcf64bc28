# Fill and detailed routing
source flow/load.tcl
source flow/checks.tcl
source flow/blocks.tcl

read_db $build/5_1_global_route.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Filler and decap before the router, so that it sees every cell. Every
# flavour is listed, since a row takes fillers of its neighbours' implant.
filler_placement $fill_cells
check_placement -verbose

# detailed route
puts "Tracks added through off-track block pins: [add_pin_tracks]"
set_thread_count $route_threads
# A marker report after every round, so that a route stopped early still
# shows where its markers were.
detailed_route -output_drc $build/5_route_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter $route_iterations -verbose 1
set_thread_count 4
check_stage
write_checkpoint 5_route
