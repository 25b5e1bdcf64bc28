# Cluster floorplan
source flow/load.tcl
source flow/pins.tcl
source flow/scan.tcl
source flow/blocks.tcl

read_verilog $build/1_synth.v
link_design ppr_cluster
read_constraints

# outline from the tile's side
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set side [expr {[[$db findMaster ppr_tile] getWidth] / double($dbu)}]
set width [expr {0.054 * ceil(($west_strip + $columns * $side + ($columns - 1) * $channel + $east_margin) / 0.054)}]
set height [expr {0.27 * ceil(($south_strip + 2 * $side + $channel + $north_strip) / 0.27)}]
puts [format "Cluster outline: %.2f x %.2f um (tile side %.2f um)" $width $height $side]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] \
  -core_area [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# Tiles: column c holds port 2c below and port 2c+1 above, mirrored, so
# that both ports' ingress pins sit where the MAC port order puts them.
# Lower tiles start on the common grid of the M3 and M5 tracks and the
# rows. A mirrored tile can't have both layers on track, because the kit's
# track offsets are a quarter pitch; it is moved east by a few nm so that
# its M5 pins are, and its M3 pins stay 6 nm off their tracks.
set tile_master [$db findMaster ppr_tile]
foreach mterm [$tile_master getMTerms] {
  if {![string match ing_* [$mterm getName]]} continue
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  if {[[$box getTechLayer] getName] eq "M5"} {
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    break
  }
}
lassign [[$block findTrackGrid [[$db getTech] findLayer M5]] getGridPatternX 0] track_origin track_count track_pitch
set west [expr {round(0.144 * round($west_strip / 0.144) * $dbu)}]
set lower_y [expr {round(2.16 * round($south_strip / 2.16) * $dbu)}]
set upper_y [expr {$lower_y + round(($side + $channel) * $dbu)}]
set mirrored_x [expr {$west + round($side * $dbu) - $pin_x}]
set shift [expr {($track_origin - $mirrored_x) % $track_pitch}]
for {set column 0} {$column < $columns} {incr column} {
  set x [expr {$west + $column * round(($side + $channel) * $dbu)}]
  set lower [$block findInst u_tile[expr {2 * $column}]]
  $lower setOrient $lower_orientation
  $lower setLocation $x $lower_y
  $lower setPlacementStatus FIRM
  set upper [$block findInst u_tile[expr {2 * $column + 1}]]
  $upper setOrient $upper_orientation
  $upper setLocation [expr {$x + $shift}] $upper_y
  $upper setPlacementStatus FIRM
}

# Ingress and descriptor pins, each straight below or above the tile pin
# that it feeds or is fed from, on the same layer.
proc tile_pin_layer {iterm} {
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] { return [[$box getTechLayer] getName] }
  }
}
proc place_aligned_pins {pattern edge} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach name [ports_matching $pattern] {
    regexp {^(ing|desc)([0-7])_(.*)$} $name -> group port field
    set iterm [[$block findInst u_tile$port] findITerm ${group}_$field]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    place_edge_pins [list $name] $edge [list [tile_pin_layer $iterm]] $x 0
  }
}
place_aligned_pins ing* south
place_aligned_pins desc* north

# clock pin in the central channel, between ports 3 and 4
set clock_x [expr {$west / double($dbu) + 2 * $side + 1.5 * $channel}]
place_edge_pins clk south $clock_layer $clock_x 0

# reset, configuration and scan on the west edge
set middle [expr {$height / 2}]
set pitch 0.96
place_edge_pins rst_n west $west_layer $middle 0
place_edge_pins [ports_matching cfg_in_*] west $west_layer [expr {$middle - $pitch}] -$pitch
place_edge_pins [concat [ports_matching cfg_out_*] [ports_matching scan_en*] [ports_matching scan_out*]] west $west_layer [expr {$middle + $pitch}] $pitch

# Chain 2t+h enters tile t straight from scan_in[2t+h], so the port sits
# in the channel beside the tile's scan pins: on the south edge west of a
# lower tile, on the north edge east of an upper one. From the west edge,
# the far tiles' chains missed the port budget in func by 99 ps (run 010).
for {set tile 0} {$tile < 2 * $columns} {incr tile} {
  set box [[$block findInst u_tile$tile] getBBox]
  set pins [list "scan_in\[[expr {2 * $tile}]\]" "scan_in\[[expr {2 * $tile + 1}]\]"]
  if {$tile % 2 == 0} {
    place_edge_pins $pins south $clock_layer [expr {[$box xMin] / double($dbu) - 2.0}] -$pitch
  } else {
    place_edge_pins $pins north $clock_layer [expr {[$box xMax] / double($dbu) + 2.0}] $pitch
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 40 "pin [$bterm getName] is not placed"
  }
}

# Rows in front of the descriptor pins. The pin exits keep the grid's
# stacks off the rails there, and the rails of the first rows over a
# tile's 60 um of descriptor pins then hung on stacks that far apart
# (VDD 33.2 mV at desc7_data[40], run 018). Those rows are left out, so
# that the first rail over the pins lies beyond the exits with all its
# stacks.
set exit_gap [expr {round($descriptor_row_gap * $dbu)}]
set exit_margin [expr {round($descriptor_row_margin * $dbu)}]
set exit_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set top [[$inst getBBox] yMax]
  set low ""
  set high ""
  foreach iterm [$inst getITerms] {
    if {![string match desc_* [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    if {[$box yMax] != $top} continue
    set low [expr {$low eq "" ? [$box xMin] : min($low, [$box xMin])}]
    set high [expr {$high eq "" ? [$box xMax] : max($high, [$box xMax])}]
  }
  if {$low ne ""} {
    lappend exit_boxes [list [expr {$low - $exit_margin}] $top [expr {$high + $exit_margin}] [expr {$top + $exit_gap}]]
  }
}
set cut_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set cuts {}
  foreach exit_box $exit_boxes {
    lassign $exit_box x1 y1 x2 y2
    if {[$box yMin] < $y2 && [$box yMax] > $y1 && [$box xMin] < $x2 && [$box xMax] > $x1} { lappend cuts [list $x1 $x2] }
  }
  if {![llength $cuts]} continue
  set site [$row getSite]
  set site_width [$site getWidth]
  lassign [$row getOrigin] x y
  set name [$row getName]
  set orient [$row getOrient]
  set end [$box xMax]
  odb::dbRow_destroy $row
  set piece 0
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut x1 x2
    set sites [expr {($x1 - $x) / $site_width}]
    if {$sites > 0} { odb::dbRow_create $block ${name}_$piece $site $x $y $orient HORIZONTAL $sites $site_width }
    incr piece
    set x [expr {$x + int(ceil(double($x2 - $x) / $site_width)) * $site_width}]
  }
  set sites [expr {($end - $x) / $site_width}]
  if {$sites > 0} { odb::dbRow_create $block ${name}_$piece $site $x $y $orient HORIZONTAL $sites $site_width }
  incr cut_rows
}
puts "Rows cut in front of the descriptor pins: $cut_rows"

# rows and taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 0 -halo_width_y $tile_row_halo

# scan flops
set swapped [swap_scan_flops]

# Strips. Each port's ingress flops sit in the south strip under its own
# tile's pins, and its descriptor flops in the north strip under its
# pins; the configuration unit and the reset synchronizer take the west
# strip. The groups are inclusive, so repair buffers may join them.
# The flop that drives a net through buffers and inverters, and those
# cells, flop last; empty if the net has no such flop.
proc driving_path {net} {
  set path {}
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return {} }
    lappend path $driver
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} { return $path }
    if {![regexp {^(BUF|INV|HB)} $master]} { return {} }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}
# Combinational cells in the fan-in of the given flops, back to flops,
# ports and tiles, and not yet in another group.
proc fanin_cone {flops} {
  set cone {}
  set seen {}
  set pending {}
  foreach flop $flops {
    foreach iterm [$flop getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend pending [$iterm getNet] }
    }
  }
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]] || [$net getSigType] ni {SIGNAL}} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] || [$inst getGroup] ne "NULL"} continue
      lappend cone $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend pending [$input getNet] }
      }
    }
  }
  return $cone
}

proc make_group {name boxes insts} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  if {[llength [lindex $boxes 0]] == 1} { set boxes [list $boxes] }
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  }
  set group [odb::dbGroup_create $region $name]
  set added 0
  foreach inst $insts {
    if {[$inst getGroup] eq "NULL"} {
      $group addInst $inst
      incr added
    }
  }
  return $added
}
proc pin_span {names} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set low 1e9
  set high -1e9
  foreach name $names {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set low [expr {min($low, [$box xMin] / double($dbu))}]
    set high [expr {max($high, [$box xMax] / double($dbu))}]
  }
  return [list $low $high]
}
# Strip edges. The groups' regions must not overlap, since the detailed
# placer gives every site to one region only.
set west_edge [expr {$west / double($dbu)}]
set east_edge [expr {$west_edge + $columns * ($side + $channel) - $channel}]
set lower_bottom [expr {$lower_y / double($dbu)}]
set lower_top [expr {$lower_bottom + $side}]
set upper_bottom [expr {$upper_y / double($dbu)}]
set upper_top [expr {$upper_bottom + $side}]

set grouped {}
set ingress_spans {}
set descriptor_spans {}
for {set port 0} {$port < 2 * $columns} {incr port} {
  # The inverter after each flop's QN stays beside the flop. Left free, the
  # upper tiles' inverters went to the channel between the rows, and
  # repair buffered the long nets from the flops in the side channels,
  # which ran them sideways over the tiles (run 011, 496 of 554 overflow).
  set flops {}
  set drivers {}
  foreach iterm [[$block findInst u_tile$port] getITerms] {
    if {![string match ing_* [[$iterm getMTerm] getName]]} continue
    set path [driving_path [$iterm getNet]]
    if {[llength $path]} {
      lappend flops [lindex $path end]
      lappend drivers {*}[lrange $path 0 end-1]
    }
  }
  lassign [pin_span [ports_matching ing${port}_*]] low high
  set low [expr {max($low - 1, $west_edge)}]
  set high [expr {min($high + 1, $east_edge)}]
  lappend ingress_spans [list $low $high]
  lappend grouped ingress$port [make_group ingress$port [list $low 0 $high $lower_bottom] [concat $flops $drivers [fanin_cone $flops]]]

  set flops {}
  set drivers {}
  foreach name [ports_matching desc${port}_*] {
    set path [driving_path [[$block findBTerm $name] getNet]]
    if {[llength $path]} {
      lappend flops [lindex $path end]
      lappend drivers {*}[lrange $path 0 end-1]
    }
  }
  lassign [pin_span [ports_matching desc${port}_*]] low high
  set low [expr {max($low - 1, $west_edge)}]
  set high [expr {min($high + 1, $east_edge)}]
  lappend descriptor_spans [list $low $high]
  lappend grouped descriptors$port [make_group descriptors$port [list $low $upper_top $high $height] [concat $flops $drivers [fanin_cone $flops]]]
}

# Configuration stages. Each tile's own request and reply registers sit in
# the channel beside its configuration pins, and the shared request
# register and the reply merge in the channel between the rows. Left
# free, tile 6's registers were placed beside tile 4 and the merge gates
# in the side channels, so that their nets ran sideways over the tiles,
# where no layer runs that way (run 011).
proc receiving_flops {net} {
  set flops {}
  set cells {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        lappend cells $inst
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list $flops $cells]
}
# The channel between the rows: the shared request register and its
# drivers in the lower half, and the reply merge in the upper half,
# each column's register over its column, each half's at the side
# channel between its two columns, and the unit's at the west end, so
# that no hop is longer than about 270 um.
set channel_middle [expr {($lower_top + $upper_bottom) / 2}]
set shared {}
set merge {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {[string match request_mid_* $name]} {
    lappend shared $inst
    foreach load [[[$inst findITerm QN] getNet] getITerms] {
      if {[$load isInputSignal] && [regexp {^(BUF|INV)} [[[$load getInst] getMaster] getName]]} {
        lappend shared [$load getInst]
      }
    }
  } elseif {[regexp {^reply_column_data\\?\[([0-9]+)} $name -> bit]} {
    dict lappend merge column[expr {$bit / 32}] $inst
  } elseif {[regexp {^reply_half_data\\?\[([0-9]+)} $name -> bit]} {
    dict lappend merge half[expr {$bit / 32}] $inst
  } elseif {[string match reply_unit_* $name]} {
    dict lappend merge unit $inst
  }
}
set pitch [expr {$side + $channel}]
set side_channel_1 [expr {$west_edge + $pitch - $channel / 2}]
set side_channel_2 [expr {$side_channel_1 + $pitch}]
set side_channel_3 [expr {$side_channel_2 + $pitch}]
# The request register stands at the middle, about 270 um from the unit
# and from the far tiles' stages. Free along the channel, it went to the
# unit's end, 520 um from tile 7's stage (-91 ps placed, run 012).
lappend grouped shared [make_group shared [list [expr {$side_channel_2 - 40}] $lower_top [expr {$side_channel_2 + 40}] $channel_middle] $shared]
foreach {name x1 x2} [list \
    column0 [expr {$west_edge + 30}] [expr {$side_channel_1 - 15}] \
    column1 [expr {$side_channel_1 + 15}] [expr {$side_channel_2 - 15}] \
    column2 [expr {$side_channel_2 + 15}] $side_channel_3 \
    column3 $side_channel_3 $east_edge \
    half0 [expr {$side_channel_1 - 15}] [expr {$side_channel_1 + 15}] \
    half1 [expr {$side_channel_2 - 15}] [expr {$side_channel_2 + 15}] \
    unit $west_edge [expr {$west_edge + 30}]] {
  set flops [dict get $merge $name]
  lappend grouped reply_$name [make_group reply_$name [list $x1 $channel_middle $x2 $upper_bottom] [concat $flops [fanin_cone $flops]]]
}
set stage_cells {}
for {set tile 0} {$tile < 2 * $columns} {incr tile} {
  set flops {}
  set cells {}
  foreach iterm [[$block findInst u_tile$tile] getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL"} continue
    if {[string match cfg_req_* $pin]} {
      set path [driving_path [$iterm getNet]]
      if {[llength $path]} {
        lappend flops [lindex $path end]
        lappend cells {*}[lrange $path 0 end-1]
      }
    } elseif {[string match cfg_rsp_* $pin]} {
      lassign [receiving_flops [$iterm getNet]] receivers buffers
      lappend flops {*}$receivers
      lappend cells {*}$buffers
    }
  }
  dict set stage_cells $tile [concat $flops $cells]
}
for {set tile 1} {$tile < 2 * $columns} {incr tile} {
  set box [[$block findInst u_tile$tile] getBBox]
  set x1 [expr {[$box xMin] / double($dbu)}]
  set x2 [expr {[$box xMax] / double($dbu)}]
  if {$tile % 2 == 0} {
    set region [list [expr {$x1 - $channel}] $lower_bottom $x1 $lower_top]
  } else {
    set region [list $x2 $upper_bottom [expr {min($x2 + $channel, $width - $core_margin)}] $upper_top]
  }
  lappend grouped stage$tile [make_group stage$tile $region [dict get $stage_cells $tile]]
}

set flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match SDFH* [[$inst getMaster] getName]] && [regexp {^(u_cfg\.|u_reset_sync\.|cfg_|issue_|sync_rst_n|config_rst_n)} $name]} {
    lappend flops $inst
  }
}
# The configuration port registers stand beside their pins on the west
# edge, in a column of their own, and the rest of the unit around them.
# Spread over the strip, the input registers missed the port skew limit
# by up to 14.7 ps and the outputs their budget by 121 ps (run 011).
set ports_low [expr {$middle - 70}]
set ports_high [expr {$middle + 85}]
set ports_east 10.0
set port_flops {}
dict for {name found} [port_registers cfg_*] {
  lappend port_flops [$block findInst $name]
}
lappend grouped ports [make_group ports [list $core_margin $ports_low $ports_east $ports_high] $port_flops]
lappend grouped configuration [make_group configuration [list \
    [list 0 0 $west_edge $ports_low] \
    [list $ports_east $ports_low $west_edge $ports_high] \
    [list 0 $ports_high $west_edge $height]] \
  [concat $flops [dict get $stage_cells 0] [fanin_cone $flops]]]


# Crossings: an upper tile's ingress and a lower tile's descriptors run
# about 140 um over the other tile on M7, where no repeater can stand. The
# top's driver of each ingress crossing is an x4 cell (the tile's port
# buffer drives each descriptor crossing), and repair leaves these nets.
set crossings 0
for {set column 0} {$column < $columns} {incr column} {
  foreach {port pattern} [list [expr {2 * $column + 1}] ing_* [expr {2 * $column}] desc_*] {
    foreach iterm [[$block findInst u_tile$port] getITerms] {
      if {![string match $pattern [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        if {[regexp {^(INV|BUF|SDFH)x[0-9]+f?_ASAP7_75t_(.+)$} [[$inst getMaster] getName] -> type flavor]} {
          $inst swapMaster [$db findMaster ${type}x4_ASAP7_75t_$flavor]
        }
      }
      $net setDoNotTouch 1
      incr crossings
    }
  }
}

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] -pitch $m7_pitch -offset 2.0
# Two more M7 straps per net for the south strip, cut back to it below
foreach {phase first} {6 POWER 3 GROUND} {
  add_pdn_stripe -grid top -layer M7 -width $strip_m7_width -spacing [expr {$m7_pitch / 2 - $strip_m7_width}] \
    -pitch $m7_pitch -offset [expr {2.0 + $m7_pitch / $phase}] -starts_with $first
}
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing [expr {$top_strap_pitch / 2 - $m8_width}] -pitch $top_strap_pitch -offset 2.0
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing [expr {$top_strap_pitch / 2 - $m9_width}] -pitch $top_strap_pitch -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
# The stacks from the rails to M7 take the cut pitch of the tiles' M6-M7
# vias: with the default pitch the deck found 52,416 V6 spacing markers
# in them (run 011).
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
# Default via arrays between M8 and M9 break the kit's cut spacing.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}
define_pdn_grid -name tiles -macro -cells ppr_tile -voltage_domains CORE -halo {0 0 0 0}
# Default vias between M6 and M7 stand closer than the kit's V6 spacing.
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.078 0.078}

# Pin exits at the tiles' edges. A tile's configuration and scan pins
# (M4) and descriptor pins (M5) leave it on their own layer, straight
# out, since its obstruction covers M3 to M6 over them. The grid's stacks
# from the rails to M7 put M3 to M5 pads up to the tile's edge: where one
# stood on a pin's track within 1 um, the pin had no legal exit (tile 2's
# west edge, 39 router markers), and a VDD stack 0.15 um beyond the
# descriptor pins' ends left 30 more (run 015); stacks 0.42 um and more
# away left none. Each such pin gets an obstruction on M3 to M6 in front
# of it while the grid is built, so that no stack goes there, and the
# obstructions go again afterwards.
set tech [[ord::get_db] getTech]
# A box of a tile's master in the top's coordinates (R0 and MY only)
proc tile_box {inst x1 y1 x2 y2} {
  set box [$inst getBBox]
  set width [[$inst getMaster] getWidth]
  switch [$inst getOrient] {
    R0 { set rect [list [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}] [expr {[$box xMin] + $x2}] [expr {[$box yMin] + $y2}]] }
    MY { set rect [list [expr {[$box xMin] + $width - $x2}] [expr {[$box yMin] + $y1}] [expr {[$box xMin] + $width - $x1}] [expr {[$box yMin] + $y2}]] }
    default { utl::error FLW 42 "[$inst getName]: orientation [$inst getOrient] not handled" }
  }
  set result [odb::Rect]
  $result init {*}$rect
  return $result
}
set exits {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [[$geometry getTechLayer] getName]
        if {$layer ni {M4 M5}} continue
        # the pin's box in the top's coordinates
        set pin_box [tile_box $inst [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
        set cx [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set cy [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set out [expr {round($pin_exit_depth * $dbu)}]
        set half [expr {round($pin_exit_half_width * $dbu)}]
        if {$layer eq "M4" && [$pin_box xMin] == [$box xMin]} {
          set rect [list [expr {[$box xMin] - $out}] [expr {$cy - $half}] [$box xMin] [expr {$cy + $half}]]
        } elseif {$layer eq "M4" && [$pin_box xMax] == [$box xMax]} {
          set rect [list [$box xMax] [expr {$cy - $half}] [expr {[$box xMax] + $out}] [expr {$cy + $half}]]
        } elseif {$layer eq "M5" && [$pin_box yMax] == [$box yMax] && [string match desc* [$mterm getName]]} {
          set rect [list [expr {$cx - $half}] [$box yMax] [expr {$cx + $half}] [expr {[$box yMax] + $out}]]
        } else {
          continue
        }
        foreach exit_layer {M3 M4 M5 M6} {
          lappend exits [odb::dbObstruction_create $block [$tech findLayer $exit_layer] {*}$rect]
        }
      }
    }
  }
}
puts "Pin exits kept clear of the grid: [expr {[llength $exits] / 4}]"
pdngen
foreach obstruction $exits {
  odb::dbObstruction_destroy $obstruction
}
puts "Grid vias narrowed for their M5 pad: [narrow_m5_pads]"

# The tiles' abstract leaves a strip of 0.75 um along one side free of
# obstructions (x 124.625 to 125.376 of the tile), which the top's router
# used: M6 jogs inside tile 4's east edge, and the global router, which
# halves M7 only over an obstruction on M6, counted M7 in full over the
# strip and piled crossings there (three M7 shorts, run 015). The strip
# is closed on M1 to M6 at the top; the tile's supply pins end short of it.
# Along the configuration edge, the detailed router ran top wires on the
# M7 tracks just inside the tile and dropped their vias into the tile's
# obstruction (116 router markers, run 015). M7 is closed there for
# tile_edge_m7_keepout um inside the edge; the nearest crossings pass
# 2.2 um from it.
set strip_boxes 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set master [$inst getMaster]
  set covered_x 0
  foreach obstruction [$master getObstructions] {
    if {[[$obstruction getTechLayer] getName] eq "M6"} { set covered_x [expr {max($covered_x, [$obstruction xMax])}] }
  }
  set strip [tile_box $inst $covered_x 0 [$master getWidth] [$master getHeight]]
  if {[$strip dx] > 0} {
    foreach layer {M1 M2 M3 M4 M5 M6} {
      odb::dbObstruction_create $block [$tech findLayer $layer] [$strip xMin] [$strip yMin] [$strip xMax] [$strip yMax]
    }
    incr strip_boxes
  }
  # the configuration edge is the one that holds the M4 pins
  set keepout [expr {round($tile_edge_m7_keepout * $dbu)}]
  set west [expr {[$inst getOrient] eq "R0"}]
  set x1 [expr {$west ? [$box xMin] : [$box xMax] - $keepout}]
  odb::dbObstruction_create $block [$tech findLayer M7] $x1 [$box yMin] [expr {$x1 + $keepout}] [$box yMax]
}
puts "Tile strips closed: $strip_boxes"

# The south strip's straps end at the lower tiles' edge, and every shape
# on them above it goes, except in the east margin, whose VSS rails have
# no other strap.
set strip_top ""
set east_limit ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {$strip_top eq "" || [$box yMin] < $strip_top} { set strip_top [$box yMin] }
  if {$east_limit eq "" || [$box xMax] > $east_limit} { set east_limit [$box xMax] }
}
set m7 [[[ord::get_db] getTech] findLayer M7]
set strip_width [expr {round($strip_m7_width * $dbu)}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set spans {}
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m7 || [$box getDX] != $strip_width} continue
      if {[$box xMax] <= $east_limit} { lappend spans [list [$box xMin] [$box xMax]] }
    }
    foreach box [$swire getWires] {
      if {[$box getDX] >= 1000} continue
      foreach span $spans {
        lassign $span x1 x2
        if {[$box xMax] <= $x1 || [$box xMin] >= $x2 || [$box yMax] <= $strip_top} continue
        if {![$box isVia] && [$box getTechLayer] eq $m7} {
          odb::dbSBox_create $swire $m7 [$box xMin] [$box yMin] [$box xMax] $strip_top [$box getWireShapeType]
        }
        odb::dbSBox_destroy $box
        break
      }
    }
  }
}

# Each south strip strap then ends at its last via, a quarter of its
# width past the cut, where it ended on the lower tiles' edge: the
# ingress crossings climb to M7 on the track 0.04 um beside those ends,
# where the kit's spacing table asks 0.072 um (7 M7 markers in run 023's
# detailed route, 6 in run 022's). The patch cut the same ends on run
# 023's ECO database, and check_drc in boxes round the 7 markers then
# read none (flow/eco_fixes.tcl).
if {$strap_trim_layer ne ""} {
  source flow/eco_fixes.tcl
  puts "Strap ends cut back: [trim_strap_ends $strap_trim_layer $strap_trim_reach] on $strap_trim_layer"
}

# Bumps: on a 50 um grid from (25, 25) um, VDD where i + j is even. Each
# feeds its own net's M9 straps where they pass fully under its pad, so
# the supply pins are those feed points.
set tech [[ord::get_db] getTech]
set m9 [$tech findLayer M9]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
  $bterm setIoType INOUT
  set straps($net_name) {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $m9 && [$sbox getDY] > [$sbox getDX]} {
        lappend straps($net_name) [list [$sbox xMin] [$sbox xMax]]
      }
    }
  }
}
set bump_file [open $build/bumps.txt w]
set bumps 0
set half [expr {round($bump_pad / 2 * $dbu)}]
for {set i 0} {$bump_origin + $i * $bump_pitch + $bump_pad / 2 <= $width} {incr i} {
  for {set j 0} {$bump_origin + $j * $bump_pitch + $bump_pad / 2 <= $height} {incr j} {
    set net_name [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
    set x [expr {round(($bump_origin + $i * $bump_pitch) * $dbu)}]
    set y [expr {round(($bump_origin + $j * $bump_pitch) * $dbu)}]
    set feeds 0
    foreach strap $straps($net_name) {
      lassign $strap x1 x2
      if {$x1 < $x - $half || $x2 > $x + $half} continue
      set pin [odb::dbBPin_create [$block findBTerm $net_name]]
      set w [expr {($x2 - $x1) / 2}]
      odb::dbBox_create $pin $m9 $x1 [expr {$y - $w}] $x2 [expr {$y + $w}]
      $pin setPlacementStatus FIRM
      puts $bump_file [format "%s M9 %.3f %.3f" $net_name [expr {($x1 + $x2) / 2.0 / $dbu}] [expr {$y / double($dbu)}]]
      incr feeds
    }
    if {$feeds < 2} {
      utl::error FLW 41 "bump ($i, $j) covers $feeds $net_name straps"
    }
    incr bumps
  }
}
close $bump_file

# initial scan chains, restitched by location after placement
set lengths [stitch_scan_chains $scan_chains name 10.0 $scan_never_last]
global_connect

# report
set file [open $build/2_floorplan.rpt w]
set lines [list \
  [format "outline_um %.2f %.2f" $width $height] \
  [format "tile_side_um %.2f" $side]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend lines [format "%s %s %.3f %.3f" [$inst getName] [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
lappend lines "groups $grouped" "crossings $crossings" "scan_flops $swapped" "chain_lengths $lengths" "bumps $bumps" "pins [llength [$block getBTerms]]"
foreach line $lines {
  puts $line
  puts $file $line
}
close $file

write_checkpoint 2_floorplan
