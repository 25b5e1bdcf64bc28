# Kit views, settings and constraints of one level
set level $::env(LEVEL)
set build [expr {[info exists ::env(STAGE_DIR)] ? $::env(STAGE_DIR) : "build/$level"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set_thread_count 4
# The cluster reads the tile's views from its build folder, or from
# TILE_VIEW_DIR while the tile is still being routed.
set tile_views [expr {[info exists ::env(TILE_VIEW_DIR)] ? $::env(TILE_VIEW_DIR) : "build/ppr_tile"}]

# kit
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
if {$level eq "ppr_cluster"} {
  read_lef $tile_views/ppr_tile.lef
}
source $platform/liberty_suppressions.tcl

# Liberty of one corner, or of several for hold repair across corners
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach view_corner $corners {
  set corner_arg [expr {[llength $corners] > 1 ? [list -corner $view_corner] : {}}]
  foreach vt {LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty {*}$corner_arg $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $view_corner]
    }
  }
  if {$level eq "ppr_cluster"} {
    read_liberty {*}$corner_arg $tile_views/ppr_tile_$view_corner.lib
  }
}
source flow/${level}_settings.tcl

# Reads the level's SDC in the flow's variant. Every warning while reading
# it is fatal, so that a name which matches nothing stops the stage.
proc read_constraints {{file ""}} {
  if {$file eq ""} { set file constraints/$::level.sdc }
  set ::env(FLOW_SDC) 1
  utl::teeStringBegin
  set failed [catch {read_sdc $file} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    utl::error FLW 1 "$file: $message"
  }
  set warnings [regexp -all -inline {\[WARNING [A-Z]+-[0-9]+\][^\n]*} $log]
  if {[llength $warnings]} {
    utl::error FLW 2 "$file: [join $warnings {; }]"
  }
}

# Routing layers for the global router. Over a block whose obstructions
# reach the layer under the top routing layer, the router blocks the top
# layer too, which would leave the top's crossings over the tiles no
# room on M7. The router then gets the layer above as well, at no
# capacity, so that it routes nothing there.
proc set_global_routing_layers {} {
  set top $::max_routing_layer
  if {$::global_route_spare_layer ne ""} {
    set top $::global_route_spare_layer
  }
  set_routing_layers -signal $::min_routing_layer-$top -clock $::min_clock_layer-$top
  set_global_routing_layer_adjustment $::min_routing_layer-$::max_routing_layer $::layer_adjustment
  foreach {layer adjustment} $::layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  if {$::global_route_spare_layer ne ""} {
    set_global_routing_layer_adjustment $::global_route_spare_layer 1.0
  }
  if {[info exists ::tile_edge_m7_adjustment]} {
    set_tile_edge_m7_adjustment
  }
}

# M7 over the channel east of each lower tile, from just inside the
# tile's edge to the next tile or the die's edge
proc set_tile_edge_m7_adjustment {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set bottom [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set lower [lsort -integer -index 0 [lmap box $boxes {
    if {[lindex $box 1] != $bottom} continue
    set box
  }]]
  set die_east [[$block getDieArea] xMax]
  for {set k 0} {$k < [llength $lower]} {incr k} {
    lassign [lindex $lower $k] x1 y1 x2 y2
    set east [expr {$k + 1 < [llength $lower] ? [lindex $lower $k+1 0] : $die_east}]
    set region [list [expr {$x2 / double($dbu) - $::tile_edge_m7_reach}] [expr {$y1 / double($dbu)}] \
      [expr {$east / double($dbu)}] [expr {$y2 / double($dbu)}]]
    set_global_routing_region_adjustment $region -layer M7 -adjustment $::tile_edge_m7_adjustment
  }
}

# Wire estimates before global routing. The kit's averages are scaled,
# or a level's long nets take one layer's values, as its settings say.
proc set_wire_estimates {} {
  source $::platform/setRC.tcl
  if {$::signal_wire_layer ne ""} {
    set_wire_rc -signal -layer $::signal_wire_layer
  } elseif {$::signal_wire_scale != 1.0} {
    set_wire_rc -signal -resistance [expr {3.23151E-02 * $::signal_wire_scale}] \
      -capacitance [expr {1.73323E-01 * $::signal_wire_scale}]
  }
  # The kit's clock estimate is close to M4's resistance, and the trees
  # are routed higher.
  set_wire_rc -clock -layer $::clock_wire_layer
}

proc write_checkpoint {name} {
  write_db $::build/$name.odb
}

# Extracted parasitics reach the timer only through a SPEF, which is read
# for every loaded corner. Without it the timer used no wire load at all
# and saw the routed tile 256 ps better than sign-off did. Extraction also
# drops the router's patches from the wires, so a database that is to be
# written is extracted by a session of its own (extract_copy).
proc extract_routed {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  read_routed_spef $spef
}
proc read_routed_spef {spef} {
  if {[llength $::corners] > 1} {
    foreach corner $::corners {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
}
proc extract_copy {odb spef} {
  exec env ODB=$odb SPEF=$spef LEVEL=$::level openroad -no_init -exit flow/extract.tcl >& [file rootname $spef]_extract.log
  read_routed_spef $spef
}
