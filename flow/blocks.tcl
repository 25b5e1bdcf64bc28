# Cells over hardened blocks

# Moves every movable cell that lies over a block to just outside the
# block's nearest edge. Repair puts buffers along wires that cross the
# tiles, and the detailed placer only searches a limited distance.
proc move_cells_off_blocks {{margin 0.5}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gap [expr {round($margin * $dbu)}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend boxes [$inst getBBox] }
  }
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed]} continue
    lassign [$inst getLocation] x y
    set width [$master getWidth]
    set height [$master getHeight]
    foreach box $boxes {
      if {$x + $width <= [$box xMin] || $x >= [$box xMax] || $y + $height <= [$box yMin] || $y >= [$box yMax]} continue
      set choices [list \
        [list [expr {[$box xMin] - $width - $gap}] $y] \
        [list [expr {[$box xMax] + $gap}] $y] \
        [list $x [expr {[$box yMin] - $height - $gap}]] \
        [list $x [expr {[$box yMax] + $gap}]]]
      lassign [lindex [lsort -integer -index 0 [side_costs $inst $choices $x $y $boxes]] 0] cost x y
      $inst setLocation $x $y
      incr moved
      break
    }
  }
  return $moved
}
# Cost of each place beside a block: the wire to the other pins of the
# cell's nets, then the distance moved. The nearest edge alone put repair
# buffers in the channel on the far side of a tile from their loads, and
# their wires then crossed the tile where no layer runs sideways (run 012,
# the request fan-out between the side channels). Pins of cells that sit
# over a block themselves are left out, since those cells move too: with
# them, a chain of wire buffers along a tile's edge walked off round the
# tile (run 013, 280 ps on a scan input). Nets of more than 16 pins,
# the clock and scan enable among them, are left out as well: with the
# clock counted, the reset synchronizer's output register went from the
# west strip to the channel east of u_tile0, 127 um from the inverter
# behind it, and the reset fan-out then missed setup by 25.6 ps at
# global route (run 022).
proc over_blocks {inst boxes} {
  set box [$inst getBBox]
  foreach block_box $boxes {
    if {[$box xMax] > [$block_box xMin] && [$box xMin] < [$block_box xMax] &&
        [$box yMax] > [$block_box yMin] && [$box yMin] < [$block_box yMax]} { return 1 }
  }
  return 0
}
proc side_costs {inst choices x y boxes} {
  set others {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] > 16} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} continue
      if {![[$other_inst getMaster] isBlock] && [over_blocks $other_inst $boxes]} continue
      set box [$other getBBox]
      lappend others [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  foreach bterm [concat {*}[lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq "NULL" ? {} : [[$iterm getNet] getBTerms]}}]] {
    set box [$bterm getBBox]
    lappend others [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set costs {}
  foreach choice $choices {
    lassign $choice cx cy
    set wire 0
    foreach {px py} $others {
      incr wire [expr {abs($px - $cx) + abs($py - $cy)}]
    }
    lappend costs [list [expr {$wire + abs($cx - $x) + abs($cy - $y)}] $cx $cy]
  }
  return $costs
}

# The M7 crossings over the tiles are kept from repair, but repair_timing
# stops with ODB-0372 when a pin swap or resize reaches a gate on such a
# net, and a crossing that fans out along a strip needs buffers at its
# far end (run 010: a tile's descriptor valid bit reached 3.4 ns of slew
# on the routed strip). They are released for repair, and its cells
# moved off the tiles afterwards.
proc release_crossings {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend nets $net
    }
  }
  return $nets
}
proc hold_crossings {nets} {
  foreach net $nets { $net setDoNotTouch 1 }
}

# Tracks through the off-track pins of mirrored blocks. The kit's track
# offsets are a quarter pitch, so a tile mirrored about the vertical axis
# has its M3 pins 6 nm off the M3 tracks when its M5 pins are on theirs,
# and the detailed router finds no access point on such a pin (DRT-0073,
# run 011). Each run of equally spaced off-track pin centres gets a track
# pattern of its own.
proc add_pin_tracks {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set centres {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set boxes [concat {*}[lmap mpin [[$iterm getMTerm] getMPins] {$mpin getGeometry}]]
      if {[llength $boxes] != 1} continue
      set layer [[lindex $boxes 0] getTechLayer]
      if {$layer eq "NULL" || [$layer getDirection] ne "VERTICAL"} continue
      set rect [$iterm getBBox]
      dict lappend centres [$layer getName] [expr {([$rect xMin] + [$rect xMax]) / 2}]
    }
  }
  set added 0
  dict for {name xs} $centres {
    set grid [$block findTrackGrid [$tech findLayer $name]]
    set tracks {}
    for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
      lappend tracks [$grid getGridPatternX $i]
    }
    set off {}
    foreach x [lsort -integer -unique $xs] {
      set on 0
      foreach pattern $tracks {
        lassign $pattern origin count step
        if {$x >= $origin && ($x - $origin) % $step == 0 && ($x - $origin) / $step < $count} { set on 1; break }
      }
      if {!$on} { lappend off $x }
    }
    # runs of equal spacing
    set run {}
    foreach x [concat $off [list ""]] {
      if {[llength $run] >= 2 && ($x eq "" || $x - [lindex $run end] != [lindex $run 1] - [lindex $run 0])} {
        $grid addGridPatternX [lindex $run 0] [llength $run] [expr {[lindex $run 1] - [lindex $run 0]}]
        incr added [llength $run]
        set run {}
      } elseif {[llength $run] == 1 && $x ne "" && $x - [lindex $run 0] > 1000} {
        $grid addGridPatternX [lindex $run 0] 1 1
        incr added
        set run {}
      }
      if {$x ne ""} { lappend run $x }
    }
    if {[llength $run] == 1} {
      $grid addGridPatternX [lindex $run 0] 1 1
      incr added
    }
  }
  return $added
}

# Clock buffers and gates keep free sites beside them for pin access,
# since the tree's nets take double width and spacing. The padding holds
# for the session's later legalizations.
proc pad_clock_cells {sites} {
  if {$sites == 0} return
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] || [regexp {^(clkbuf|delaybuf|clkroot|clkleaf|clknode)} [$inst getName]]} {
      lappend cells [sta::find_instance [$inst getName]]
    }
  }
  # found one by one, since a pattern with the names' escaped brackets
  # matched none of them
  set_placement_padding -instances $cells -left $sites -right $sites
  puts "Clock cells padded: [llength $cells]"
}

# Registers behind the ports that match the pattern: through buffers and
# inverters, and on inputs through at most two other gates (a register
# with an enable is a multiplexer ahead of the flop)
proc port_registers {pattern} {
  set block [ord::get_db_block]
  set registers {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set pending [list [list [$bterm getNet] 0]]
    set seen {}
    while {[llength $pending]} {
      lassign [lindex $pending end] net gates
      set pending [lrange $pending 0 end-1]
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {$input != [$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential]} {
          dict set registers [$inst getName] 1
        } elseif {[$master isBlock]} {
          continue
        } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
          lappend pending [list [[$inst findITerm [expr {$input ? "Y" : "A"}]] getNet] $gates]
        } elseif {$input && $gates < 2} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [list [$output getNet] [expr {$gates + 1}]] }
          }
        }
      }
    }
  }
  return $registers
}

# Port buffers beside their ports. Until the scan chains are stitched
# after global placement, a scan input also feeds the scan input of a
# flop far away, and its port buffer was placed there: repair then laid
# four wire buffers towards it from the south edge, 280 ps before the
# tile pin that the input feeds once stitched (runs 012 and 013). Only
# buffers farther than the reach from their port move: all 4,728 moved
# to the die's edge left the second global route of run 013 unfinished.
proc place_port_buffers {reach} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set far [expr {round($reach * [$block getDbUnitsPerMicron])}]
  set moved 0
  foreach inst [$block getInsts] {
    if {![regexp {^(input|output)[0-9]+$} [$inst getName]]} continue
    set pin [expr {[string match input* [$inst getName]] ? "A" : "Y"}]
    set bterms [[[$inst findITerm $pin] getNet] getBTerms]
    if {[llength $bterms] != 1} continue
    set box [[lindex $bterms 0] getBBox]
    lassign [$inst getLocation] x y
    if {abs($x - [$box xMin]) + abs($y - [$box yMin]) <= $far} continue
    set master [$inst getMaster]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    incr moved
  }
  return $moved
}

# Grid stacks with an M5 pad that the kit forbids. Where a rail ends
# inside an M7 strap, pdngen fits the stack to their overlap, and at five
# cuts the M4-M5 via's pad is 0.336 um wide, an even multiple of the M5
# width (M5.W.3). The rows beside tile 3 end 6 nm from its edge, inside a
# VSS strap, which gave 232 such stacks (run 018). Each of those vias
# loses one cut, as pdngen makes it where the rows end 36 nm from a tile,
# and the stack's M5 fill shrinks with it.
proc narrow_m5_pads {} {
  set block [ord::get_db_block]
  set m5 [[[ord::get_db] getTech] findLayer M5]
  set width [$m5 getWidth]
  set narrowed 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      set pads {}
      foreach box [$swire getWires] {
        if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
        set via [$box getBlockVia]
        set params [$via getViaParams]
        if {[$params getTopLayer] ne $m5} continue
        # pad width across M5, checked up to the kit's maximum of 20 widths
        set cols [$params getNumCutCols]
        set step [expr {[$params getXCutSize] + [$params getXCutSpacing]}]
        set pad [expr {$cols * $step - [$params getXCutSpacing] + 2 * [$params getXTopEnclosure]}]
        if {$pad % (2 * $width) != 0 || $pad > 20 * $width} continue
        set narrow [$block findVia [$via getName]_narrow]
        if {$narrow eq "NULL"} {
          set narrow [odb::dbVia_create $block [$via getName]_narrow]
          $params setNumCutCols [expr {$cols - 1}]
          $narrow setViaParams $params
        }
        lassign [$box getViaXY] x y
        odb::dbSBox_create $swire $narrow $x $y [$box getWireShapeType]
        odb::dbSBox_destroy $box
        dict set pads $x,$y [expr {$pad - $step}]
        incr narrowed
      }
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m5 || [$box getWireShapeType] ne "DRCFILL"} continue
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {![dict exists $pads $x,$y]} continue
        set x1 [expr {$x - [dict get $pads $x,$y] / 2}]
        odb::dbSBox_create $swire $m5 $x1 [$box yMin] [expr {$x1 + [dict get $pads $x,$y]}] [$box yMax] DRCFILL
        odb::dbSBox_destroy $box
      }
    }
  }
  return $narrowed
}
