# Fixes of the patch (flow/eco_patch.tcl) that add no cell: threshold
# swaps for hold, long nets over the slew limit taken to the upper
# layers, supply straps and vias cut back where they crowd a signal, and
# wire edits named in a level's settings. Each one reports what it did.

# A cell's next slower flavour on the same footprint, or "" where there
# is none. SLVT goes to LVT and LVT to RVT.
proc slower_master {master} {
  set name [$master getName]
  if {[regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} slower]} {
  } elseif {[regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} slower]} {
  } else {
    return ""
  }
  set new [[ord::get_db] findMaster $slower]
  if {$new eq "NULL" || [$new getWidth] != [$master getWidth] || [$new getHeight] != [$master getHeight]} {
    return ""
  }
  return $new
}

proc worst_slack {kind args} {
  set paths [find_timing_paths -path_delay $kind {*}$args]
  if {![llength $paths]} { return 1e30 }
  return [get_property [lindex $paths 0] slack]
}

# Worst setup slack through a cell: from its outputs, and into its data
# pins when it is a register.
proc register_inputs {pins} {
  if {![info exists ::register_data_pins]} {
    set ::register_data_pins {}
    foreach pin [all_registers -data_pins] { dict set ::register_data_pins [get_full_name $pin] 1 }
  }
  set found {}
  foreach pin $pins {
    if {[dict exists $::register_data_pins [get_full_name $pin]]} { lappend found $pin }
  }
  return $found
}
proc setup_around {inst_name} {
  set cell [get_cells $inst_name]
  set worst [worst_slack max -through [get_pins -of_objects $cell -filter "direction==output"]]
  set inputs [get_pins -of_objects $cell -filter "direction==input"]
  set ends [register_inputs $inputs]
  if {[llength $ends]} {
    set worst [expr {min($worst, [worst_slack max -to $ends])}]
  }
  return $worst
}
proc hold_into {inst_name} {
  set cell [get_cells $inst_name]
  set inputs [get_pins -of_objects $cell -filter "direction==input"]
  set ends [register_inputs $inputs]
  if {![llength $ends]} { return 1e30 }
  return [worst_slack min -to $ends]
}

# Standard cells along a path, launch register first
proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    if {[lsearch -exact $cells $inst] < 0} { lappend cells $inst }
  }
  return $cells
}

# Hold misses mended by swapping cells on the failing path to a slower
# flavour of the same footprint, so that no wire moves: the launch
# register, the cells between, then the capture register. A swap stands
# only while the worst setup slack through the cell stays at least
# setup_margin and the hold slack into a swapped register does not fall
# below the miss's limit or its own value before. misses: {endpoint
# slack limit} as hold_misses gives them. Returns the misses left.
proc swap_for_hold {misses setup_margin} {
  set left {}
  set swaps 0
  foreach miss $misses {
    lassign $miss pin_name slack limit
    set slack [worst_slack min -to [get_pins $pin_name]]
    for {set round 0} {$round < 3 && $slack < $limit} {incr round} {
      set path [lindex [find_timing_paths -path_delay min -to [get_pins $pin_name]] 0]
      set changed 0
      foreach inst [path_cells $path] {
        while {$slack < $limit} {
          set old [$inst getMaster]
          set new [slower_master $old]
          if {$new eq ""} break
          set name [$inst getName]
          set hold_before [hold_into $name]
          replace_cell [get_cells $name] [$new getName]
          set setup [setup_around $name]
          set hold_after [hold_into $name]
          if {$setup < $setup_margin || ($hold_after < $hold_before && $hold_after < $limit)} {
            replace_cell [get_cells $name] [$old getName]
            break
          }
          set before $slack
          set slack [worst_slack min -to [get_pins $pin_name]]
          puts [format "Hold swap at %s: %s %s to %s, %.1f to %.1f ps, setup through it %.1f ps" \
            $pin_name $name [$old getName] [$new getName] $before $slack $setup]
          incr swaps
          set changed 1
        }
        if {$slack >= $limit} break
      }
      if {!$changed} break
    }
    if {$slack < $limit} {
      lappend left [list $pin_name $slack $limit]
    }
  }
  puts "Hold swaps: $swaps, misses left [llength $left]"
  return $left
}

# Pins over their slew limit at each loaded corner, from the timer's
# report, by net
proc slew_violations {} {
  set nets {}
  foreach corner $::corners {
    utl::teeStringBegin
    report_check_types -max_slew -violators -corner $corner
    set log [utl::teeStringEnd]
    foreach line [split $log \n] {
      if {![regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)} $line -> pin slew slack]} continue
      set object [get_pins -quiet $pin]
      if {$object eq ""} {
        utl::error FLW 80 "slew report: no pin $pin"
      }
      set net [[sta::sta_to_db_pin $object] getNet]
      if {![dict exists $nets [$net getName]]} {
        puts [format "Slew over at %s: %s ps (%s ps over), corner %s" $pin $slew [expr {-$slack}] $corner]
      }
      dict set nets [$net getName] $net
    }
  }
  return [dict values $nets]
}

# Long signal nets over the slew limit are routed again on the upper
# layers: a global route of their own (set_nets_to_route) on the given
# layers gives them new guides, which the patch's detailed route follows.
# Run 023's worst, net38595 (394.5 ps at SS against 320), ran 128 um on
# M3. The incremental global route does not route a net that only lost
# its wires and guides (run 023's first try left these 4 nets open), so
# this comes after it.
proc route_slew_nets {nets layers} {
  if {![llength $nets]} { return }
  set_routing_layers -signal $layers -clock $layers
  set_nets_to_route [lmap net $nets {$net getName}]
  global_route -allow_congestion
  foreach net $nets {
    set layer_names [lsort -unique [lmap guide [$net getGuides] {[$guide getLayer] getName}]]
    if {![llength $layer_names]} {
      utl::error FLW 87 "slew net [$net getName] has no guides after its global route"
    }
    puts "Slew net [$net getName]: guides on $layer_names"
  }
}

# Supply straps on a layer that end at a hardened block's edge beyond
# their last via are cut back to that via. Run 023's 7 M7 markers were
# ingress crossings that climb to M7 0.04 um beside such ends (0.16 um
# straps, 0.072 um apart by the kit's table) at the lower tiles' edge;
# the 0.5 um above each strap's last via carries no current.
proc trim_strap_ends {layer_name reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set near [expr {round($reach * $dbu)}]
  set edges {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend edges [$inst getBBox] }
  }
  set trimmed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      set boxes [$swire getWires]
      set vias [lsearch -all -inline -not [lmap box $boxes {expr {[$box isVia] ? $box : ""}}] {}]
      foreach box $boxes {
        if {[$box isVia] || [$box getTechLayer] ne $layer || [$box getWireShapeType] ne "STRIPE"} continue
        if {[$box yMax] - [$box yMin] <= [$box xMax] - [$box xMin]} continue
        foreach edge $edges {
          if {[$box xMin] < [$edge xMin] || [$box xMax] > [$edge xMax]} continue
          # top end within reach below the block's lower edge
          if {[$box yMax] > [$edge yMin] || [$box yMax] < [$edge yMin] - $near} continue
          set last ""
          foreach via $vias {
            if {[$via xMin] >= [$box xMin] && [$via xMax] <= [$box xMax] && [$via yMin] >= [$box yMin] && [$via yMax] <= [$box yMax]} {
              if {$last eq "" || [$via yMax] > $last} { set last [$via yMax] }
            }
          }
          if {$last eq "" || [$box yMax] - $last < $near / 4} continue
          set end [expr {$last + ([$box xMax] - [$box xMin]) / 4}]
          set coords [list [$box xMin] [$box yMin] [$box xMax] $end]
          set type [$box getWireShapeType]
          odb::dbSBox_destroy $box
          odb::dbSBox_create $swire $layer {*}$coords $type
          puts [format "Strap end cut back: %s %s at x %.3f from y %.3f to %.3f" [$net getName] $layer_name \
            [expr {[lindex $coords 0] / double($dbu)}] [expr {[$edge yMin] / double($dbu)}] [expr {$end / double($dbu)}]]
          incr trimmed
        }
      }
    }
  }
  return $trimmed
}

# The router's markers from its report: {type sources x1 y1 x2 y2 layer}
proc route_markers {file} {
  if {![file exists $file]} {
    utl::error FLW 75 "no marker report $file"
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  set markers {}
  foreach {- type sources x1 y1 x2 y2 layer} [regexp -all -inline \
      {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
    lappend markers [list $type $sources $x1 $y1 $x2 $y2 $layer]
  }
  set count [llength [regexp -all -inline {violation type} $text]]
  if {$count != [llength $markers]} {
    utl::error FLW 76 "$file: [llength $markers] of $count markers read"
  }
  return $markers
}

# A spacing marker between a supply's via stack and a net of many pins,
# which the patch does not route again: the stack at that rail crossing
# goes, its cuts and pads (the strap's other crossings feed the rail).
# markers: as route_markers gives them. Run 023: 2 M3 markers of scan
# enable nets beside the edge straps' stacks.
proc remove_marker_stacks {markers pin_limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set removed 0
  foreach marker $markers {
    lassign $marker type sources x1 y1 x2 y2 layer_name
    if {$type ne "Metal Spacing"} continue
    set supply ""
    set signal ""
    foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [$block findNet [string map {\\ ""} $name]] }
      if {$net eq "NULL"} { utl::error FLW 81 "marker net $name not in the design" }
      if {[$net getSigType] in {POWER GROUND}} { set supply $net } else { set signal $net }
    }
    if {$supply eq "" || $signal eq "" || [llength [$signal getITerms]] <= $pin_limit} continue
    lassign [lmap v [list $x1 $y1 $x2 $y2] {expr {round($v * $dbu)}}] bx1 by1 bx2 by2
    # the stack: vias of the supply touching the marker, and everything
    # of the supply that lies within their rows
    set rows {}
    foreach swire [$supply getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        if {[$box xMax] < $bx1 || [$box xMin] > $bx2 || [$box yMax] < $by1 || [$box yMin] > $by2} continue
        lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
      }
    }
    if {![llength $rows]} {
      puts "Marker stack at $x1 $y1 on $layer_name: no via of [$supply getName] there, left as it is"
      continue
    }
    set y0 [tcl::mathfunc::min {*}[lmap r $rows {lindex $r 0}]]
    set y1r [tcl::mathfunc::max {*}[lmap r $rows {lindex $r 1}]]
    set xa [tcl::mathfunc::min {*}[lmap r $rows {lindex $r 2}]]
    set xb [tcl::mathfunc::max {*}[lmap r $rows {lindex $r 3}]]
    set margin [expr {round(0.06 * $dbu)}]
    set gone 0
    foreach swire [$supply getSWires] {
      foreach box [$swire getWires] {
        if {!([$box isVia] || [$box getWireShapeType] eq "DRCFILL")} continue
        if {[$box yMin] < $y0 - $margin || [$box yMax] > $y1r + $margin} continue
        if {[$box xMin] < $xa - $margin || [$box xMax] > $xb + $margin} continue
        odb::dbSBox_destroy $box
        incr gone
      }
    }
    puts "Marker stack at $x1 $y1 on $layer_name ([$signal getName]): $gone shapes of [$supply getName] taken out"
    incr removed
  }
  return $removed
}

# Wire edits named in a level's settings: {net {old new} ...}, each old
# and new a DEF routing statement ("" for none). Every old one must be in
# the net's wiring exactly once. The net's wiring is written as DEF,
# edited, and read back.
proc edit_wires {edits scratch} {
  if {![llength $edits]} { return 0 }
  set block [ord::get_db_block]
  write_def $scratch.def
  set handle [open $scratch.def]
  set text [read $handle]
  close $handle
  set count 0
  foreach {net_name changes} $edits {
    set escaped [string map {[ \\[ ] \\]} $net_name]
    # the net's statement in the NETS section, which follows the special nets
    set start [string first "\nNETS " $text]
    while {$start >= 0} {
      set start [string first "- $escaped " $text [expr {$start + 1}]]
      if {$start < 0 || [regexp {\n\s*$} [string range $text [expr {$start - 12}] [expr {$start - 1}]]]} break
    }
    if {$start < 0} { utl::error FLW 82 "wire edit: $net_name not in the DEF" }
    set end [string first ";" $text $start]
    set statement [string range $text $start $end]
    # the routing alone, without the connections and other attributes
    if {![regexp {\+ ROUTED (.*?)(\n\s*\+ [A-Z]|;$)} $statement -> body]} {
      utl::error FLW 83 "wire edit: $net_name is not routed"
    }
    set head "- $escaped + ROUTED "
    regsub -all {\s*\n\s*NEW } $body \x01 body
    set parts [lmap part [split $body \x01] {regsub -all {\s+} [string trim $part] { }}]
    foreach {old new} $changes {
      if {$old ne ""} {
        set at [lsearch -all -exact $parts $old]
        if {[llength $at] != 1} { utl::error FLW 84 "wire edit: $net_name has [llength $at] of '$old'" }
        set parts [lreplace $parts [lindex $at 0] [lindex $at 0]]
      }
      if {$new ne ""} { lappend parts $new }
      incr count
      puts "Wire edit $net_name: '$old' to '$new'"
    }
    set out [open $scratch.$count.def w]
    puts $out "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN [$block getName] ;"
    puts $out "UNITS DISTANCE MICRONS [$block getDefUnits] ;\nNETS 1 ;"
    puts $out "$head[join $parts "\n  NEW "] ;\nEND NETS\nEND DESIGN"
    close $out
    set net [$block findNet $net_name]
    odb::dbWire_destroy [$net getWire]
    read_def -floorplan_initialize $scratch.$count.def
    if {[$net getWire] eq "NULL"} { utl::error FLW 85 "wire edit: $net_name not read back" }
  }
  file delete $scratch.def
  return $count
}

# One flavour's Liberty at every loaded corner. The stages read LVT and
# SLVT (flow/load.tcl); the patch adds RVT, which sign-off times as well,
# for its hold swaps.
proc read_flavor_liberty {vt} {
  foreach view_corner $::corners {
    set corner_arg [expr {[llength $::corners] > 1 ? [list -corner $view_corner] : {}}]
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty {*}$corner_arg $::platform/lib/NLDM/asap7sc7p5t_[format $group $vt $view_corner]
    }
  }
}

# A pin's worst slew at one corner (ps), where several are loaded and
# the pin's slew_max property would give the slowest one's
proc corner_slew {pin corner} {
  set scenes [sta::find_scenes $corner]
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach rf {rise fall} {
      set text [$vertex slew_scenes_string $rf $scenes max 0 4]
      if {[scan $text %f value] != 1} {
        utl::error FLW 86 "slew of [get_full_name $pin] at $corner: '$text'"
      }
      set worst [expr {max($worst, $value)}]
    }
  }
  return $worst
}
