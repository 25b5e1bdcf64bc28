# Patch on the routed database for the last misses of the timing ECO:
# clock pins over the slew limit and hold misses. Only the new cells
# move, and only the nets that they touch are routed again.
source flow/load.tcl
# settings of the ECO, the patch and the finish (not keyed by earlier stages)
source flow/${level}_patch_settings.tcl
source flow/checks.tcl
source flow/blocks.tcl
source flow/eco_fixes.tcl

# A second round (PATCH_ROUND 2) patches the first round's routed
# database for what its route left, such as nets that came out over the
# slew limit once routed again.
set round [expr {[info exists ::env(PATCH_ROUND)] ? $::env(PATCH_ROUND) : 1}]
set patch_source [expr {$round == 1 ? "6_eco" : "6_[expr {$round - 1}]_patch"}]
set patch_stage 6_${round}_patch

# The RVT flavour, which sign-off times as well, for the hold swaps
if {$hold_patch_vt_swap} {
  read_flavor_liberty RVT
}
read_db $build/$patch_source.odb
set ::clock_tree_built 1
if {!$constraints_after_parasitics} { read_constraints }
set_wire_estimates
set_dont_use $dont_use
set_global_routing_layers
extract_copy $build/$patch_source.odb $build/6_${round}_before.spef
# The constraints come after the extracted parasitics: the port budgets
# count from the register whose clock arrives nearest the mean, which
# the SDC picks when it is read. Read before the parasitics, it picked
# reply_column_data[22] rather than sign-off's tile_ing_data[372], and
# the flow's timer read hold at tile_ing_data[400] as +0.8 ps where
# sign-off found -5.3 ps (run 018, FF); read after, it gives -5.26 ps.
if {$constraints_after_parasitics} { read_constraints }
source flow/report.tcl
report_stage 6_${round}_before

# Hold misses at FF, each mended by a delay cell ahead of its endpoint,
# the smallest of the hold cells whose delay covers the miss. A path
# launched inside a tile gets the larger margin, since flat timing of
# both levels reads such paths worse than the tile's timing view does
# (run 018 at FF: u_tile1/cfg_rsp_rdata[18] to reply_mid_data[50] at
# -5.9 ps flat against +1.1 ps here).
# A path from an input port gets a margin of its own: in flat timing of
# both levels the port budgets count from the register nearest the mean
# over the tiles' flops too, which arrived 4.3 ps before sign-off's at FF
# in run 026 (ing4_data[17] to tile_ing_data[2065], +2.4 ps at sign-off
# and -1.9 ps flat).
proc hold_misses {margin tile_margin tile_cell_limit input_margin input_cell_limit} {
  set misses {}
  set reach [expr {max($margin, $tile_margin, $input_margin)}]
  foreach path [find_timing_paths -path_delay min -slack_max $reach -group_path_count 5000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    set start [get_property $path startpoint]
    set limit $margin
    set cell_limit $::hold_patch_cell_limit
    set iterm [sta::sta_to_db_pin $start]
    if {$iterm ne "NULL" && [[[$iterm getInst] getMaster] isBlock]} {
      set limit $tile_margin
      set cell_limit $tile_cell_limit
    } elseif {[$start is_top_level_port]} {
      set limit $input_margin
      set cell_limit $input_cell_limit
    }
    if {$slack <= $limit} {
      lappend misses [list [get_full_name [get_property $path endpoint]] $slack $limit $cell_limit]
    }
  }
  return $misses
}
# Delay cells, each routed in with its neighbours' nets, beyond the limit
# belong in the ECO stage. Threshold swaps move no wire, so the limit
# counts the misses left after them (run 026: 734 misses at FF, most of
# them a few ps on ingress inputs, whose hold cells swap to RVT).
proc check_hold_cell_count {misses} {
  if {[llength $misses] > $::hold_patch_limit} {
    utl::error FLW 72 "[llength $misses] hold misses need delay cells: a patch of this size belongs in the ECO stage"
  }
}
proc hold_slack {pin_name} {
  get_property [find_timing_paths -path_delay min -to [get_pins $pin_name]] slack
}
# A branch that runs late against the tiles' port registers loses delay
# buffers first (flow/clock_branches.tcl), before the hold misses are
# counted: in run 026 the routed south strip ran 20 ps after the tiles'
# port registers at SS and about 70 ps after the port budgets' reference
# register at FF, which put 815 of its ingress registers under hold at
# FF. Its nets are routed again with the patch.
set shortened_nets {}
if {$clock_branches && $patch_clock_shorten} {
  source flow/clock_branches.tcl
  set tile_offset [tile_insertion $tile_views/ppr_tile_[lindex $corners 0].lib]
  set shortened_nets [shorten_clock_branches $tile_offset $clock_trim_tolerance]
  # The port budgets count from the register nearest the mean clock
  # arrival, which moves with the branches: the constraints are read
  # again, as sign-off reads them on the final layout (run 026's patch,
  # which kept the first reading, repaired setup to +6.0 ps at
  # u_cfg.waiting[1], where sign-off found -0.1 ps).
  if {[llength $shortened_nets] && $constraints_after_parasitics} {
    read_constraints
  }
}
# Hold misses are first mended by slower flavours of the cells on their
# paths (flow/eco_fixes.tcl), which move no wire; this comes before the
# router's incremental mode, which would cut the wires of each swapped
# cell's nets (run 011). Delay cells go only where a miss stays under
# hold_patch_cell_limit after the swaps, since each new cell and its
# neighbours' nets are routed again: run 023's 20 delay cells left 81
# new markers beside them.
if {![info exists hold_patch_input_margin]} {
  set hold_patch_input_margin $hold_patch_margin
  set hold_patch_input_cell_limit $hold_patch_cell_limit
}
if {![info exists hold_patch_tile_cell_limit]} {
  set hold_patch_tile_cell_limit $hold_patch_cell_limit
}
set misses [hold_misses $hold_patch_margin $hold_patch_tile_margin $hold_patch_tile_cell_limit \
  $hold_patch_input_margin $hold_patch_input_cell_limit]
set cell_limits {}
foreach miss $misses {
  dict set cell_limits [lindex $miss 0] [lindex $miss 3]
}
if {$hold_patch_vt_swap} {
  set misses [swap_for_hold $misses $hold_patch_swap_setup_margin]
  set misses [lsearch -all -inline -not [lmap miss $misses {expr {[lindex $miss 1] < [dict get $cell_limits [lindex $miss 0]] ? $miss : ""}}] {}]
}
check_hold_cell_count $misses

# Supply and wire fixes at the routed markers, before the router's
# incremental mode: supply strap ends cut back at the tiles' edges, via
# stacks beside nets of many pins taken out, and the wire edits that the
# level's settings name (flow/eco_fixes.tcl). Each is seen by the patch's
# detailed route.
if {$patch_strap_trim_layer ne ""} {
  puts "Patch: [trim_strap_ends $patch_strap_trim_layer $patch_strap_trim_reach] strap ends cut back on $patch_strap_trim_layer"
}
set routed_markers [expr {$round > 1 ? "$build/${patch_source}_drc.rpt" : $eco_reroute ? "$build/6_eco_drc.rpt" : "$build/5_route_drc.rpt"}]
if {$patch_marker_stacks} {
  puts "Patch: [remove_marker_stacks [route_markers $routed_markers] $patch_neighbour_pins] supply via stacks taken out at markers"
}
if {[llength $patch_wire_edits]} {
  puts "Patch: [edit_wires $patch_wire_edits $build/6_${round}_wire_edit] wire edits"
}

# The router records every net that the patch changes from here on
global_route -start_incremental
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc location {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The shortened branches' nets were changed before the router's
# incremental mode, which records a net only when its pins change inside
# it: their sinks are connected again here.
set touched_nets {}
foreach net $shortened_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $net
  }
  lappend touched_nets $net
}
# Late leaves move up their tree (flow/clock_branches.tcl); the early
# branches were slowed by the ECO stage.
if {$clock_branches && $patch_clock_branches} {
  source flow/clock_branches.tcl
  set tile_offset [tile_insertion $tile_views/ppr_tile_[lindex $corners 0].lib]
  lappend touched_nets {*}[pull_late_leaves $tile_offset $clock_trim_tolerance $clock_pull_reach $clock_pull_limit]
}

# Clock pins over the slew limit, by leaf. The sign-off limit is at TT,
# which this session loads (CORNERS = TT FF); a pin over it sits at the
# far end of a long leaf wire (run 012: four flops 30 um from a BUFx24
# whose other 15 flops sit beside it). The leaf buffer is copied next to
# those pins, fed from the same net, and they move to the copy.
proc slow_clock_pins {limit} {
  set slow {}
  foreach pin [all_registers -clock_pins] {
    if {$::clock_patch_corner ne ""} {
      set slew [corner_slew $pin $::clock_patch_corner]
    } else {
      set slew [get_property $pin slew_max]
    }
    if {$slew > $limit} {
      set net [[sta::sta_to_db_pin $pin] getNet]
      dict lappend slow [$net getName] [sta::sta_to_db_pin $pin]
      puts [format "Clock pin %s: %.1f ps" [get_full_name $pin] $slew]
    }
  }
  return $slow
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
proc distance {inst iterm} {
  lassign [location $iterm] px py
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  expr {abs($px - $cx) + abs($py - $cy)}
}
proc nearest_sibling_leaf {net iterm driver} {
  if {![regexp {__leaf_(.*)$} [$net getName] -> clock]} { return "" }
  set best ""
  set best_distance [distance $driver $iterm]
  foreach other [[ord::get_db_block] getNets] {
    if {$other eq $net || ![string match "clknet_*__leaf_$clock" [$other getName]]} continue
    set other_driver [driver_of $other]
    if {$other_driver eq ""} continue
    set d [distance $other_driver $iterm]
    if {$d < $best_distance} {
      set best $other
      set best_distance $d
    }
  }
  return $best
}
set new_cells {}
set copies 0
dict for {net_name sinks} [slow_clock_pins $clock_patch_slew] {
  set net [$block findNet $net_name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    utl::error FLW 70 "clock net $net_name: no buffer drives it"
  }
  # A pin goes to a sibling leaf of the same gated clock whose buffer is
  # nearer to it than its own: no new cell then goes into the crowded
  # area, where a BUFx8 copy left 480 router markers that a full reroute
  # did not clear (run 013).
  set left {}
  foreach iterm $sinks {
    set sibling [nearest_sibling_leaf $net $iterm $driver]
    if {$sibling eq ""} {
      lappend left $iterm
      continue
    }
    $iterm disconnect
    $iterm connect $sibling
    lappend touched_nets $net $sibling
    puts "Clock pin [[$iterm getInst] getName]: moved to [$sibling getName]"
  }
  set sinks $left
  if {![llength $sinks]} continue
  set x 0
  set y 0
  foreach iterm $sinks {
    lassign [location $iterm] px py
    incr x $px
    incr y $py
  }
  set x [expr {$x / [llength $sinks]}]
  set y [expr {$y / [llength $sinks]}]
  set input [[$driver findITerm A] getNet]
  # A smaller buffer than the leaf's: the copy lands among the four to
  # eight pins that it drives, and a BUFx24 there, in the rule
  # registers' crowded corner, left 485 router markers (run 013).
  set copy [odb::dbInst_create $block [[ord::get_db] findMaster $clock_patch_buffer] clkpatch_$copies]
  set copy_net [odb::dbNet_create $block clkpatch_${copies}_net]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect $input
  [$copy findITerm Y] connect $copy_net
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  lappend new_cells $copy
  lappend touched_nets $net $copy_net $input
  incr copies
  puts "Clock leaf $net_name: [llength $sinks] pins moved to a copy of [$driver getName]"
}
puts "Clock leaf copies: $copies"

unset_dont_use $hold_cells
set buffers 0
foreach miss $misses {
  lassign $miss pin_name slack limit
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  set net [$iterm getNet]
  lassign [location $iterm] x y
  set name "hold_patch_$buffers"
  insert_buffer -buffer_cell [lindex $hold_cells 0] -load_pins [get_pins $pin_name] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name -net_name ${name}_net
  # insert_buffer may number the names that it is given
  set new_net [$iterm getNet]
  set inst ""
  foreach other [$new_net getITerms] {
    if {[$other isOutputSignal]} { set inst [$other getInst] }
  }
  if {$inst eq "" || $new_net eq $net} {
    utl::error FLW 73 "no hold cell ahead of $pin_name"
  }
  set name [$inst getName]
  foreach cell [lrange $hold_cells 1 end] {
    if {[hold_slack $pin_name] >= $limit} break
    replace_cell $name $cell
  }
  lappend new_cells $inst
  lappend touched_nets $net $new_net
  puts [format "Hold patch at %s: %.1f ps, %s, %.1f ps after" $pin_name $slack [[$inst getMaster] getName] [hold_slack $pin_name]]
  incr buffers
}
set_dont_use $hold_cells
puts "Hold patches: $buffers"

# Setup misses left on the routed wires are repaired by the resizer in
# the router's incremental mode, without the RVT flavour that the hold
# swaps use. Its new and resized cells are legalized with the patch's
# other new cells, and their nets routed again (run 026: three
# configuration input paths at SS, -15.2 ps at worst, which had +9.1 ps
# at global route).
if {$patch_setup_repair} {
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set_dont_use {*_ASAP7_75t_R}
  repair_timing -setup -setup_margin $patch_setup_margin -skip_pin_swap -skip_gate_cloning \
    -skip_buffer_removal -skip_last_gasp
  unset_dont_use {*_ASAP7_75t_R}
  set_dont_use $dont_use
  set repaired 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
    lappend new_cells $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend touched_nets $net }
    }
    incr repaired
  }
  puts "Setup patch: $repaired cells new or resized"
}

if {![llength $new_cells]} {
  utl::warn FLW 71 "nothing to patch"
}

# Nets over the slew limit get a buffer at the middle of their routed
# wire, which drives the load farthest from the driver. The buffer goes
# to the wire's point nearest the midpoint between the driver and that
# load, so that a net climbing a side channel gets it in the channel,
# where the legalizer finds a site. Run 027's route left 20 such nets, most of them
# ingress bits of the upper tiles that the router took up a channel
# between the lower tiles on M3 or M5 for about 130 um, not over them on
# M7. Returns the new buffers.
proc split_slew_nets {nets master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffers {}
  foreach net $nets {
    set drivers {}
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [location $iterm]
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend drivers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[llength $drivers] != 1 || ![llength $loads] || [$net getWire] eq "NULL"} {
      utl::error FLW 96 "slew net [$net getName]: [llength $drivers] drivers, [llength $loads] loads"
    }
    lassign [lindex $drivers 0] dx dy
    # Of several loads, the farthest from the driver gets the buffer, since
    # it sees the slowest edge: on the loads' centre, run 027's split of
    # net40164 came out beside its driver and left wire31798/A at 371 ps.
    set far ""
    set far_distance -1
    foreach iterm $loads {
      lassign [location $iterm] px py
      set distance [expr {abs($px - $dx) + abs($py - $dy)}]
      if {$distance > $far_distance} {
        set far $iterm
        set far_distance $distance
      }
    }
    set loads [list $far]
    lassign [location $far] lx ly
    set mx [expr {($dx + $lx) / 2.0}]
    set my [expr {($dy + $ly) / 2.0}]

    # nearest point of the routed wire, on its segments
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set best ""
    set best_distance 0
    set previous ""
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
        set previous ""
        continue
      }
      if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} continue
      lassign [$decoder getPoint] px py
      if {$previous eq ""} {
        set previous [list $px $py]
      }
      lassign $previous qx qy
      set cx [expr {min(max($mx, min($px, $qx)), max($px, $qx))}]
      set cy [expr {min(max($my, min($py, $qy)), max($py, $qy))}]
      set distance [expr {abs($cx - $mx) + abs($cy - $my)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $cx $cy]
        set best_distance $distance
      }
      set previous [list $px $py]
    }
    lassign $best bx by

    # A point over a tile, where the wire runs on M7, moves to the nearest
    # channel beside it, since the legalizer reaches no site from there
    # (DPL-0036 on net33348, run 027).
    set step [expr {round(2.0 * $dbu)}]
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      if {$bx <= [$box xMin] || $bx >= [$box xMax] || $by <= [$box yMin] || $by >= [$box yMax]} continue
      set moves [list \
        [list [expr {$bx - [$box xMin]}] [expr {[$box xMin] - $step}] $by] \
        [list [expr {[$box xMax] - $bx}] [expr {[$box xMax] + $step}] $by] \
        [list [expr {$by - [$box yMin]}] $bx [expr {[$box yMin] - $step}]] \
        [list [expr {[$box yMax] - $by}] $bx [expr {[$box yMax] + $step}]]]
      lassign [lindex [lsort -real -index 0 $moves] 0] - bx by
    }

    # The crossings to the tiles are held from repair (flow/blocks.tcl).
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    set load_pins [lmap iterm $loads {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    set name slew_patch_[llength $buffers]
    insert_buffer -buffer_cell $master -load_pins $load_pins \
      -location [list [expr {$bx / double($dbu)}] [expr {$by / double($dbu)}]] -buffer_name $name -net_name ${name}_net
    # insert_buffer may number the names that it is given
    set buffer ""
    foreach iterm [[[lindex $loads 0] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
    }
    if {$buffer eq "" || [[lindex $loads 0] getNet] eq $net} {
      utl::error FLW 97 "no buffer ahead of the loads of [$net getName]"
    }
    $net setDoNotTouch $held
    puts [format "Slew patch: %s split at (%.1f, %.1f) by %s" [$net getName] \
      [expr {$bx / double($dbu)}] [expr {$by / double($dbu)}] [$buffer getName]]
    lappend buffers $buffer
  }
  return $buffers
}

# Long nets over the slew limit get a buffer at the middle of their
# wire (patch_slew_split, above), or lose their wires and guides here and
# are routed again on the upper layers after the incremental global route
# (flow/eco_fixes.tcl).
set slew_nets {}
if {$patch_slew_nets && $patch_slew_split ne ""} {
  # A limit below the kit's picks the nets close to it as well, since a
  # routed patch moves slews by a few ps: run 027's second round, split at
  # the kit's limit, left wire31865/A at 328 ps, under it before.
  if {[info exists patch_slew_split_limit]} {
    set_max_transition $patch_slew_split_limit [current_design]
  }
  set split_nets [slew_violations]
  # The signal nets of two pins at the route's markers are split too, so
  # that both halves get guides of their own: run 027's 4 M6 shorts were
  # jogs between M7 tracks inside u_tile6 and at its east edge, on
  # ingress bits of u_tile7, and stayed through every round of routing
  # them again on their old guides.
  if {$patch_route_markers && $patch_split_markers} {
    foreach marker [route_markers $routed_markers] {
      foreach {- name} [regexp -all -inline {net:(\S+)} [lindex $marker 1]] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 2} continue
        if {[lsearch -exact $split_nets $net] < 0} { lappend split_nets $net }
      }
    }
  }
  foreach inst [split_slew_nets $split_nets $patch_slew_split] {
    lappend new_cells $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend touched_nets $net }
    }
  }
} elseif {$patch_slew_nets} {
  set slew_nets [slew_violations]
  foreach net $slew_nets {
    if {[$net getSigType] ne "SIGNAL"} {
      utl::error FLW 88 "net [$net getName] over the slew limit is of type [$net getSigType]"
    }
    foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
    lappend touched_nets $net
  }
}

# Only the fill beside the new cells goes, and fill comes back after
# routing: fill placed again everywhere before the router, of other
# widths and flavours than the wires had been routed round, was where
# every earlier patch left its markers (run 013).
set fill_removed 0
foreach inst $new_cells {
  set box [$inst getBBox]
  set near [expr {round(3.0 * $dbu)}]
  foreach other [$block getInsts] {
    if {$other eq $inst} continue
    if {![regexp {^(FILLER|DECAP)} [[$other getMaster] getName]]} continue
    set obox [$other getBBox]
    if {[$obox xMax] < [$box xMin] - $near || [$obox xMin] > [$box xMax] + $near} continue
    if {[$obox yMax] < [$box yMin] - $near || [$obox yMin] > [$box yMax] + $near} continue
    odb::dbInst_destroy $other
    incr fill_removed
  }
}
puts "Patch: $fill_removed fill cells taken out beside the new cells"

# The new cells alone are legalized, the rest locked
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The touched nets lose their wires and are routed again among the rest,
# and so do the short nets of the cells beside each new one: a new cell
# next to a pin whose wire stays can leave that pin no access point
# (DRT-1231 on a neighbour's scan enable, run 013). A neighbour's net of
# more than patch_neighbour_pins pins (clock leaves, scan enables), or
# one whose pins span more than patch_neighbour_span um, keeps its
# wires (0: no limit). In run 022's patch such nets
# were 390 of the 678 routed again, and 614 of the 785 markers that the
# router could not clear lay on them alone, 271 of them over 20 um from
# any new cell (two such nets of 3 pins, 40 um long, taken onto one M7
# track in the central channel, gave 48 markers). A pin left without
# access by this is caught by the router's retry below.
proc neighbour_net_kept {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  if {$::patch_neighbour_pins > 0 && [llength $xs] / 2 > $::patch_neighbour_pins} { return 1 }
  if {$::patch_neighbour_span > 0} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$span > $::patch_neighbour_span} { return 1 }
  }
  return 0
}
proc neighbour_nets {inst reach} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set near [expr {round($reach * $dbu)}]
  set nets {}
  foreach other [$block getInsts] {
    set obox [$other getBBox]
    if {[$obox xMax] < [$box xMin] - $near || [$obox xMin] > [$box xMax] + $near} continue
    if {[$obox yMax] < [$box yMin] - $near || [$obox yMin] > [$box yMax] + $near} continue
    if {[[$other getMaster] isBlock]} continue
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      # Nets with a non-default rule (the clock trunks) keep their wires,
      # since their pins do not move.
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getNonDefaultRule] ne "NULL"} continue
      if {[neighbour_net_kept $net]} continue
      lappend nets $net
    }
  }
  return $nets
}
foreach inst $new_cells {
  lappend touched_nets {*}[neighbour_nets $inst 1.0]
}
# Markers that the detailed route left (patch_route_markers): the signal
# net of each is routed again with the patch. Where the marker is a
# spacing one between that net and a supply strap, the net's track beside
# the strap is blocked around the marker while the router runs, and the
# blockage goes again afterwards. Run 022's route left 6 such markers on
# M7, each an ingress crossing climbing to M7 on the track 0.04 um beside
# the end of a south strip strap (0.16 um wide, so 0.072 um apart by the
# kit's spacing table) just under the lower tiles' edge; the route's
# later rounds had not moved them.
set blockages {}
if {$patch_route_markers} {
  set tech [[ord::get_db] getTech]
  set marker_file $routed_markers
  foreach marker [route_markers $marker_file] {
    lassign $marker type sources x1 y1 x2 y2 layer_name
    set signal {}
    set supply {}
    foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 77 "marker net $name not in the design"
      }
      if {[$net getSigType] in {POWER GROUND}} {
        lappend supply $net
      } else {
        lappend signal $net
      }
    }
    if {![llength $signal]} {
      puts "Patch: marker $type on $layer_name at $x1 $y1 has no signal net, left as it is"
      continue
    }
    # A net of many pins, such as a scan enable, is not routed again whole
    # for one marker, for the reason given above for the neighbours' nets.
    set many [lsearch -all -inline -not [lmap net $signal {expr {$patch_neighbour_pins > 0 && [llength [$net getITerms]] > $patch_neighbour_pins}}] 0]
    if {[llength $many]} {
      puts "Patch: marker $type on $layer_name at $x1 $y1 is on a net of over $patch_neighbour_pins pins, left as it is"
      continue
    }
    lappend touched_nets {*}$signal
    set blocked ""
    if {$type eq "Metal Spacing" && [llength $signal] == 1 && [llength $supply] == 1} {
      set layer [$tech findLayer $layer_name]
      set width [$layer getWidth]
      set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
      lassign [lmap v [list $x1 $y1 $x2 $y2] {expr {round($v * $dbu)}}] bx1 by1 bx2 by2
      set along [expr {round(0.1 * $dbu)}]
      foreach swire [[lindex $supply 0] getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [$box getTechLayer] ne $layer} continue
          if {$vertical && [$box yMin] < $by2 && [$box yMax] > $by1} {
            if {[$box xMax] == $bx1} { set blocked [list $bx1 [expr {$by1 - $along}] [expr {$bx2 + $width}] [expr {$by2 + $along}]] }
            if {[$box xMin] == $bx2} { set blocked [list [expr {$bx1 - $width}] [expr {$by1 - $along}] $bx2 [expr {$by2 + $along}]] }
          }
          if {!$vertical && [$box xMin] < $bx2 && [$box xMax] > $bx1} {
            if {[$box yMax] == $by1} { set blocked [list [expr {$bx1 - $along}] $by1 [expr {$bx2 + $along}] [expr {$by2 + $width}]] }
            if {[$box yMin] == $by2} { set blocked [list [expr {$bx1 - $along}] [expr {$by1 - $width}] [expr {$bx2 + $along}] $by2] }
          }
        }
      }
      if {$blocked ne ""} {
        lappend blockages [odb::dbObstruction_create $block $layer {*}$blocked]
      }
    }
    puts "Patch: marker $type on $layer_name at $x1 $y1: [join [lmap net $signal {$net getName}] {, }] routed again[expr {$blocked ne {} ? {, its track beside the strap blocked} : {}}]"
  }
}
proc reroute {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set touched_nets [lsort -unique $touched_nets]
foreach net $touched_nets { reroute $net }
puts "Patch: [llength $new_cells] cells, [llength $touched_nets] nets routed again"
global_route -end_incremental -guide_file $build/$patch_stage.guide -allow_congestion
route_slew_nets $slew_nets $patch_slew_layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
# The router, run on a routed database, crashed while writing its wires
# whenever a net kept the top's block-level clock rule (signal 11 in
# odb::dbWireEncoder::newPath): twice on the full patch of run 015, and
# on a patch of one delay cell, which routed and was written once the
# rule was taken off every net. The rule only guides routing, and those
# nets are not routed again here, so it comes off before the router.
set ruled 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
puts "Patch: clock rule taken off $ruled nets"
set_thread_count $route_threads
# A pin left without an access point all the same: its net loses its
# wires too, and the router starts again, up to five times.
for {set round 1} {1} {incr round} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $build/${patch_stage}_drc.rpt -droute_end_iter $route_iterations -verbose 1} message]
  set log [utl::teeStringEnd]
  puts $log
  if {!$failed} break
  if {$round == 5 || ![regexp {Pin (\S+) does not have access point} $log -> pin_name]} {
    error $message
  }
  set pin_name [string map {\\ ""} $pin_name]
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  puts "Patch: $pin_name has no access point, [[$iterm getNet] getName] routed again"
  reroute [$iterm getNet]
}
# Markers left: the signal nets of each, of at most patch_neighbour_pins
# pins, lose their wires and the router routes them again on their
# guides, up to patch_marker_rounds times. In run 023's second patch, 8
# markers stayed for 27 rounds between the rerouted net38592 and four
# neighbours that kept their wires in the middle channel.
for {set pass 1} {$pass <= $patch_marker_rounds} {incr pass} {
  set markers [route_markers $build/${patch_stage}_drc.rpt]
  if {![llength $markers]} break
  set again {}
  foreach marker $markers {
    foreach {- name} [regexp -all -inline {net:(\S+)} [lindex $marker 1]] {
      set net [$block findNet $name]
      if {$net eq "NULL"} { utl::error FLW 90 "marker net $name not in the design" }
      if {[$net getSigType] in {POWER GROUND}} continue
      if {$patch_neighbour_pins > 0 && [llength [$net getITerms]] > $patch_neighbour_pins} continue
      lappend again $net
    }
  }
  set again [lsort -unique $again]
  if {![llength $again]} break
  foreach net $again { reroute $net }
  puts "Patch: [llength $markers] markers, [llength $again] of their nets routed again ([join [lmap net $again {$net getName}] {, }]), pass $pass"
  detailed_route -output_drc $build/${patch_stage}_drc.rpt -droute_end_iter $route_iterations -verbose 1
}
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
# Every net of two pins or more has wires: the router's marker count
# does not show a net that it was given no guides for (run 023's first
# try at the slew nets left 4 open with no marker).
set open {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { lappend open [$net getName] }
}
if {[llength $open]} {
  utl::error FLW 89 "[llength $open] nets without wires after the patch's route, first [lrange $open 0 4]"
}
# Markers left: a full reroute on the incremental route's guides did not
# clear them either (run 013: 480 after 30 rounds), so the stage reports
# them for sign-off to judge.
set file [open $build/${patch_stage}_drc.rpt]
set markers [llength [regexp -all -inline {violation type} [read $file]]]
close $file
puts "Patch: $markers router markers after routing the touched nets"
if {$markers > 0} {
  utl::warn FLW 74 "$markers router markers left by the patch's route"
}
set_thread_count 4
filler_placement $fill_cells
global_connect
check_stage

write_checkpoint $patch_stage
extract_copy $build/$patch_stage.odb $build/$patch_stage.spef
report_stage $patch_stage
foreach pin [all_registers -clock_pins] {
  set slew [expr {$clock_patch_corner ne "" ? [corner_slew $pin $clock_patch_corner] : [get_property $pin slew_max]}]
  if {$slew > $clock_patch_slew} {
    puts [format "Clock pin still over: %s %.1f ps" [get_full_name $pin] $slew]
  }
}
# pins still over the slew limit after the patch
if {$patch_slew_nets} {
  puts "Patch: [llength [slew_violations]] nets still over the slew limit"
}
