# Scan flop swap and chain stitching on the database

# Replaces every DFFHQN by the SDFH of the same drive and flavour, under the
# same name, and ties its SE to the scan enable port's net. swapMaster
# refuses masters with different pin counts, so each flop is re-created.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [[$block findBTerm scan_en] getNet]
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> drive flavor]} continue
    set master [$db findMaster SDFH${drive}_ASAP7_75t_$flavor]
    if {$master eq "NULL"} {
      utl::error FLW 10 "no SDFH${drive}_ASAP7_75t_$flavor for [$inst getName]"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable
    incr count
  }
  return $count
}

# Net that starts chain c: the scan_in port's net, or the output of the
# port buffer behind it.
proc chain_head {block c} {
  set net [[$block findBTerm "scan_in\[$c\]"] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# Pin that ends chain c: the input of the scan_out port's buffer, or the
# port itself.
proc chain_tail {block c} {
  set bterm [$block findBTerm "scan_out\[$c\]"]
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        return [$inst findITerm A]
      }
    }
  }
  return $bterm
}

# Stitches every scan flop into the given number of chains of equal length.
# With order "location" the flops are walked in a serpentine over bands of
# the given height, so that each chain covers one compact region. With
# order "clock" the walk goes over the clock tree's leaf nets instead,
# each at the centre of its flops, and takes a leaf's flops in a row, so
# that a shift crosses between leaves, and needs hold repair, only at
# their ends. No chain ends on a flop whose name matches never_last (a
# synchronizer's first stage), since its output may be metastable.
proc stitch_scan_chains {chains order {band 10.0} {never_last ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {$order eq "clock"} {
    foreach inst [$block getInsts] {
      if {![string match SDFH* [[$inst getMaster] getName]]} continue
      set leaf [[$inst findITerm CLK] getNet]
      lassign [$inst getLocation] x y
      dict lappend leaves $leaf [list $x $y]
    }
    dict for {leaf points} $leaves {
      set x_sum 0.0
      set y_sum 0.0
      foreach point $points {
        set x_sum [expr {$x_sum + [lindex $point 0]}]
        set y_sum [expr {$y_sum + [lindex $point 1]}]
      }
      set centres($leaf) [list [expr {$x_sum / [llength $points]}] [expr {$y_sum / [llength $points]}]]
    }
  }
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {$order in {location clock}} {
      if {$order eq "clock"} {
        lassign $centres([[$inst findITerm CLK] getNet]) x y
      } else {
        lassign [$inst getLocation] x y
      }
      set row [expr {int($y / ($band * $dbu))}]
      set key [list $row [expr {round($row % 2 ? -$x : $x)}]]
    } else {
      set key [list 0 0]
    }
    lappend flops [list {*}$key [$inst getName] $inst]
  }
  set flops [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $flops]]]
  if {$order eq "clock"} {
    set flops [order_within_leaves $flops]
  }

  set total [llength $flops]
  if {$total < $chains} {
    utl::error FLW 11 "$total scan flops for $chains chains"
  }
  set first 0
  set lengths {}
  for {set c 0} {$c < $chains} {incr c} {
    set last [expr {($c + 1) * $total / $chains - 1}]
    if {$never_last ne "" && [string match $never_last [lindex $flops $last 2]]} {
      set flops [lreplace $flops [expr {$last - 1}] $last [lindex $flops $last] [lindex $flops [expr {$last - 1}]]]
    }
    set previous [chain_head $block $c]
    foreach entry [lrange $flops $first $last] {
      set inst [lindex $entry 3]
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set qn [$inst findITerm QN]
      set previous [$qn getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        $qn connect $previous
      }
    }
    set tail [chain_tail $block $c]
    $tail disconnect
    $tail connect $previous
    lappend lengths [expr {$last - $first + 1}]
    set first [expr {$last + 1}]
  }
  return $lengths
}

# Cluster chains. Chain c = 2t + h enters tile t at its chain 4h and runs
# through the tile's chains 4h to 4h+3, as the RTL connects them. The top's
# own flops follow the tile's last chain: an even share of the flops east
# of the west strip, then an even share of the west strip's flops, so that
# the chain ends next to its scan_out pin. The east flops are dealt out in
# bands of y, chain c the c-th from the south, and the west flops by y as
# well. A chain runs east from its tile's scan output along the south half
# of its band and comes back west over the rest, in columns of `band` um,
# each walked up or down in turn, so that it reaches the west strip from
# its band's west end. Dealt out by x (chains 4k to 4k+3 under and over
# column k), the eastern chains came back from the east margin to the west
# strip in one scan hop of about 530 um and 824 ps (desc7_data[5] to
# u_cfg.slot_data[263], -67.6 ps at global route, run 020). No chain ends
# on a flop whose name matches never_last.
proc stitch_block_chains {chains tile_chains {band 10.0} {never_last ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set west_limit ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set x [[$inst getBBox] xMin]
      if {$west_limit eq "" || $x < $west_limit} { set west_limit $x }
    }
  }
  set east {}
  set west {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    if {$x < $west_limit} {
      lappend west [list $y $x [$inst getName] $inst]
    } else {
      lappend east [list $x $y [$inst getName] $inst]
    }
  }
  set east [lsort -integer -index 1 [lsort -integer -index 0 [lsort -index 2 $east]]]
  set west [lsort -integer -index 0 [lsort -index 2 $west]]
  set per_tile [expr {$chains / 8}]
  set segments [expr {$tile_chains / $per_tile}]

  set lengths {}
  for {set c 0} {$c < $chains} {incr c} {
    # tile part, which the RTL connects
    set tile [$block findInst "u_tile[expr {$c / $per_tile}]"]
    if {$tile eq "NULL"} {
      utl::error FLW 12 "no tile instance for chain $c"
    }
    set previous [chain_head $block $c]
    set start [expr {($c % $per_tile) * $segments}]
    for {set k $start} {$k < $start + $segments} {incr k} {
      set scan_in [$tile findITerm "scan_in\[$k\]"]
      if {[$scan_in getNet] ne $previous} {
        utl::error FLW 13 "chain $c: [$tile getName] scan_in\[$k\] is not on net [$previous getName]"
      }
      set scan_out [$tile findITerm "scan_out\[$k\]"]
      set previous [$scan_out getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$tile getName]_scan_out_$k"]
        $scan_out connect $previous
      }
    }

    # east share: the c-th band of y, out east from the tile's scan output
    # on its south half, back west over the rest
    set box [[$tile findITerm "scan_out\[[expr {$start + $segments - 1}]\]"] getBBox]
    set tile_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set share [lrange $east [expr {$c * [llength $east] / $chains}] [expr {($c + 1) * [llength $east] / $chains - 1}]]
    set ys [lsort -integer [lmap entry $share {lindex $entry 1}]]
    set middle [lindex $ys [expr {[llength $ys] / 2}]]
    set out {}
    set back {}
    foreach entry $share {
      lassign $entry x y name inst
      set column [expr {int($x / ($band * $dbu))}]
      set key [expr {$column % 2 ? -$y : $y}]
      if {$x >= $tile_x && $y < $middle} {
        lappend out [list $column $key $name $inst]
      } else {
        lappend back [list [expr {-$column}] $key $name $inst]
      }
    }
    set out [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $out]]]
    set back [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $back]]]
    foreach entry [concat $out $back] {
      set previous [link_scan_flop $block [lindex $entry 3] $previous]
    }
    set length [llength $share]

    # west share, in order of y, never ending on never_last
    set share [lrange $west [expr {$c * [llength $west] / $chains}] [expr {($c + 1) * [llength $west] / $chains - 1}]]
    if {$never_last ne "" && [llength $share] > 1 && [string match $never_last [lindex $share end 2]]} {
      set share [lreplace $share end-1 end [lindex $share end] [lindex $share end-1]]
    }
    foreach entry $share {
      set previous [link_scan_flop $block [lindex $entry 3] $previous]
    }
    incr length [llength $share]

    set tail [chain_tail $block $c]
    $tail disconnect
    $tail connect $previous
    lappend lengths $length
  }
  return $lengths
}

# Connects a flop's scan input to the given net; returns its output net
proc link_scan_flop {block inst previous} {
  set si [$inst findITerm SI]
  $si disconnect
  $si connect $previous
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $qn connect $net
  }
  return $net
}

# Flops of one leaf (equal sort keys) in nearest-neighbour order, starting
# next to the previous leaf's last flop
proc order_within_leaves {flops} {
  set ordered {}
  set last_x 0
  set last_y 0
  set index 0
  while {$index < [llength $flops]} {
    set key [lrange [lindex $flops $index] 0 1]
    set end $index
    while {$end + 1 < [llength $flops] && [lrange [lindex $flops [expr {$end + 1}]] 0 1] eq $key} {
      incr end
    }
    set left [lrange $flops $index $end]
    while {[llength $left]} {
      set best 0
      set best_distance ""
      for {set i 0} {$i < [llength $left]} {incr i} {
        lassign [[lindex $left $i 3] getLocation] x y
        set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $i
          set best_distance $distance
        }
      }
      set entry [lindex $left $best]
      lassign [[lindex $entry 3] getLocation] last_x last_y
      lappend ordered $entry
      set left [lreplace $left $best $best]
    }
    set index [expr {$end + 1}]
  }
  return $ordered
}

# Buffers left driving nothing once chains are restitched. The tree's
# own dummy loads stay.
proc remove_unloaded_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set input [[$inst findITerm A] getNet]
      if {$input ne "NULL" && [$input getSigType] eq "CLOCK"} continue
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} continue
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} { odb::dbNet_destroy $net }
      incr removed
      set again 1
    }
  }
  return $removed
}
