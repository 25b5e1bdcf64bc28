# Timing ECO on the routed database: repair on extracted parasitics, then
# detailed routing again
source flow/load.tcl
# settings of the ECO, the patch and the finish (not keyed by earlier stages)
source flow/${level}_patch_settings.tcl
source flow/checks.tcl
source flow/blocks.tcl

read_db $build/5_route.odb
set ::clock_tree_built 1
if {!$constraints_after_parasitics} { read_constraints }
set_wire_estimates
set_dont_use $dont_use
set_global_routing_layers
extract_copy $build/5_route.odb $build/6_0_routed.spef
# The constraints come after the extracted parasitics: the port budgets
# count from the register whose clock arrives nearest the mean, which
# the SDC picks when it is read. Read before the parasitics, it picked
# reply_column_data[22] rather than sign-off's tile_ing_data[372], and
# the flow's timer read hold at tile_ing_data[400] as +0.8 ps where
# sign-off found -5.3 ps (run 018, FF); read after, it gives -5.26 ps.
if {$constraints_after_parasitics} { read_constraints }
source flow/report.tcl
report_stage 6_0_routed

# Threshold swaps alone leave every wire in place, since a cell's
# flavours share one footprint, so the database stays routed. The full
# repair needs a detailed route of the whole block afterwards (below).
if {!$eco_reroute} {
  # The router's incremental mode is opened for the repair, since
  # swapMaster reports every swap to it (a crash otherwise). It also cuts
  # the wires of each swapped cell's nets (3,273 nets open in sign-off,
  # run 011), so this session only chooses the swaps, and a fresh one
  # (flow/eco_swap.tcl) applies them to the routed database.
  set before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  # The top's clock branches are trimmed to the tiles' port registers
  # first, on the routed wires, so that the setup swaps see the clock
  # that sign-off will (flow/clock_branches.tcl).
  if {$clock_branches} {
    source flow/clock_branches.tcl
    trim_clock_branches [tile_insertion $tile_views/ppr_tile_SS.lib] $clock_trim_masters $clock_trim_tolerance
  }
  repair_timing -setup -setup_margin 0 -sequence vt_swap -match_cell_footprint \
    -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_size_down -skip_last_gasp
  set file [open $build/6_eco.swaps w]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $before [$inst getName]]} {
      utl::error FLW 60 "repair added [$inst getName], which needs routing"
    }
    if {[dict get $before [$inst getName]] ne $master} {
      puts $file "[$inst getName] $master"
    }
  }
  close $file
  exec env LEVEL=$level "CORNERS=$corners" openroad -no_init -exit flow/eco_swap.tcl >& $build/6_eco_swap.log
  exit
}

proc pin_locations {} {
  set locations {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set locations [$inst getName] [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $locations
}

remove_fillers
set before [pin_locations]

global_route -start_incremental
set crossings [release_crossings]
repair_design
repair_timing -setup -setup_margin 0
unset_dont_use $hold_cells
repair_hold $hold_margin $hold_buffer_percent
set_dont_use $hold_cells
hold_crossings $crossings

# Cells that repair left alone are locked while the new and resized ones
# are legalized. Unlocked, the whole routed tile moved by 740 um in all and
# 984 nets lost their wires for a repair of a few cells.
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
  if {[dict get $before $name] eq [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
move_cells_off_blocks
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Every signal net is routed again from the new global route. The
# detailed router routes each net that has guides over the wires that are
# there, with or without guides on the untouched nets (over a million
# markers in its first round on the tile, run 011), so no net keeps its
# wires.
global_route -end_incremental -guide_file $build/6_eco.guide -allow_congestion
set destroyed 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "ECO: $destroyed nets routed again"

filler_placement $fill_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_thread_count $route_threads
detailed_route -output_drc $build/6_eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
set_thread_count 4
global_connect
check_stage

write_checkpoint 6_eco
extract_copy $build/6_eco.odb $build/6_eco.spef
report_stage 6_eco
