# The top's clock in branches: the tiles' clock pins, the flops of each
# strip, and the flops in the channels between the tiles. One tree over the whole top put its inner buffers over the
# tiles, where legalization moved them away, and spread the strips' flops
# over 211 ps (run 007). Each branch here gets a root buffer at the centre
# of its sinks and a tree of its own, and the branches are then balanced
# by delay buffers ahead of their roots.

# Strip flops against the tile port registers. The specification's clock
# tree section balances each strip flop to the tile port register that it
# talks to, within 20 ps at every corner. The tile's own tree clocks those
# registers up to 35 ps apart at SS (its ingress registers 0 to 34.8 ps
# ahead of its latest flop, its descriptor registers about 49 ps ahead),
# and the tile pins arrive up to 24 ps apart at FF, so one branch per
# strip, balanced to the tiles' latest flop, missed by up to 60.7 ps
# (run 027). Each strip flop therefore joins a branch of its tile and
# kind (ingress or descriptor) and of its register's lead on the tile's
# latest flop, in bins of clock_strip_bin ps, from the tile's table
# (flow/port_clock.tcl). A bin is balanced to its tile's clock pin plus
# the tile's insertion less the bin's lead. Leads past
# clock_strip_lead_limit count as that limit, so that the descriptor flops
# stay within sign-off's port-register window (5% of the period, 41.7
# ps, from the mean of all port registers) at the tile whose pin runs
# earliest. Each tile's strip branches hang on the spine beside that
# tile's own tap, so that the trunk and spine are common to the strip
# flop and its tile register, and the two paths differ only beyond the
# tap (run 024: a strip path from the trunk scaled 1.50 from SS to FF,
# the tile's 1.40). The bins are balanced a few ps early (clock_strip_aim)
# until the ECO, whose threshold swaps can only slow a branch, trims them
# to within clock_strip_tolerance of their targets on the routed wires.
set ::clock_strip_bin 10.0
set ::clock_strip_lead_limit 45.0
set ::clock_strip_aim 5.0
set ::clock_strip_tolerance 3.0
set ::clock_strip_chain 6
# The routed trims hold each strip branch clock_strip_late ps after its
# target. With the strips 0 to 45 ps ahead of the tiles' latest flop, the
# mean of the top's port registers falls below the configuration and scan
# port registers, which stay with the top's other branches at the tiles'
# latest flop and can't come earlier (5 ps of setup slack into them).
# Run 028's ECO database, trimmed to the targets themselves, put them
# 43.6 ps over that mean, against sign-off's 41.7 ps (5% of the period);
# 10 ps later strips move the mean up by 9.5 ps.
set ::clock_strip_late 10.0

# A channel's flops join the nearest vertical channel (0 at the west
# strip's edge), so that no tree node lies over a tile.
# A tile's clock pin faces the side channel k (0 at the west strip's edge,
# 4 at the east margin) in which its branch taps the spine.
proc clock_branch_of {inst west_limit lower upper pitch {pin_x 0}} {
  if {[[$inst getMaster] isBlock]} { return tiles_ch[expr {round(($pin_x - $west_limit) / double($pitch))}] }
  lassign [$inst getLocation] x y
  if {$x < $west_limit} {
    if {[dict exists $::clock_port_registers [$inst getName]]} { return ports }
    return west
  }
  if {$y < $lower} { return south }
  if {$y > $upper} { return north }
  return channels[expr {int(($x - $west_limit + $pitch / 2) / $pitch)}]
}

proc split_clock_branches {root_master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set db [ord::get_db]
  set clock [[$block findBTerm clk] getNet]
  set west_limit ""
  set lower ""
  set upper ""
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$west_limit eq "" || [$box xMin] < $west_limit} { set west_limit [$box xMin] }
    if {$lower eq "" || [$box yMin] < $lower} { set lower [$box yMin] }
    if {$upper eq "" || [$box yMax] > $upper} { set upper [$box yMax] }
    lappend lefts [$box xMin]
  }
  # column pitch; a mirrored tile may stand a few nm off its column
  set columns {}
  foreach left [lsort -integer $lefts] {
    if {![llength $columns] || $left - [lindex $columns end] > $dbu} { lappend columns $left }
  }
  set pitch [expr {[lindex $columns 1] - [lindex $columns 0]}]

  # The registers of the west edge's ports get a branch of their own, so
  # that they all see nearly the same clock. That is every register on a
  # path of a configuration or scan output port, through any logic, as
  # sign-off counts them. With only those within two gates of the ports,
  # the unit's ready and pending flops and the scan chains' last flops
  # stayed on the west strip's branch, 42 ps after the port registers'
  # mean once routed (28 registers over the limit, run 015). The few in
  # the channels (two chain ends and the unit's reset flop) keep their
  # channel's branch.
  set ::clock_port_registers [port_path_registers {cfg_* scan_out*}]
  set pairs [strip_pairs]
  set leads [read_port_leads]
  set kind_leads {}
  foreach {kind pattern} {ingress ing_* descriptor desc_*} {
    set values [dict values [dict filter $leads key $pattern]]
    if {![llength $values]} {
      utl::error FLW 106 "the tile's port clock table has no $kind port"
    }
    dict set kind_leads $kind [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  set sinks {}
  set strip_sinks {}
  set tile_channel {}
  set ::clock_branch_sinks {}
  foreach iterm [$clock getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set branch [clock_branch_of $inst $west_limit $lower $upper $pitch $pin_x]
    if {[[$inst getMaster] isBlock]} {
      dict set tile_channel [$inst getName] $branch
    }
    # A flop on a port that has no register inside the tile (the table
    # leaves out the descriptor bits that the tile ties to a constant)
    # talks to no register there, but it is a port register of the top,
    # which sign-off holds near the mean of all port registers: it takes
    # the mean lead of its kind's ports.
    if {$branch in {south north} && [dict exists $pairs [$inst getName]]} {
      lassign [dict get $pairs [$inst getName]] tile port kind
      set lead [expr {[dict exists $leads $port] ? [dict get $leads $port] : [dict get $kind_leads $kind]}]
      dict lappend strip_sinks [list $kind $tile] [list $iterm $lead]
      continue
    }
    dict lappend sinks $branch $iterm
  }

  # Trunk: a root buffer at the clock pin, which sits in the central side
  # channel, drives the south strip's root and a buffer straight north at
  # the die's centre in the channel between the rows. From there a spine
  # runs along that channel, one repeater a column pitch to each side, and
  # each side channel gets a tap for the one or two tile pins that face
  # it. The other strips' roots hang on the centre, with a repeater half
  # way to any root more than 150 um from it. All these nets run on M6
  # and M7 with double spacing.
  lassign [[$block findBTerm clk] getFirstPinLocation] found pin_x pin_y
  set centre_x $pin_x
  set centre_y [expr {($lower + $upper) / 2}]
  # The spine has a driver of its own at the centre: with the strips'
  # roots on the same buffer it drove about 1,240 um of wire and took
  # 69 ps (run 012).
  set trunk [clock_buffer $block $root_master clkroot $pin_x $pin_y $clock]
  set centre [clock_buffer $block $root_master clkroot_centre $centre_x $centre_y $trunk]
  set spine [clock_buffer $block $root_master clkspine_centre $centre_x $centre_y $trunk]
  set spine_west [clock_buffer $block $root_master clkspine_west [expr {$centre_x - $pitch}] $centre_y $spine]
  set spine_east [clock_buffer $block $root_master clkspine_east [expr {$centre_x + $pitch}] $centre_y $spine]
  set ::clock_trunk_nets [list [$trunk getName] [$spine getName] [$spine_west getName] [$spine_east getName]]
  set nets {}
  dict for {branch iterms} $sinks {
    set x_sum 0.0
    set y_sum 0.0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      if {!$found} { lassign [[$iterm getInst] getLocation] x y }
      set x_sum [expr {$x_sum + $x}]
      set y_sum [expr {$y_sum + $y}]
    }
    set x [expr {round($x_sum / [llength $iterms])}]
    set y [expr {round($y_sum / [llength $iterms])}]
    if {[regexp {^tiles_ch([0-9]+)$} $branch -> channel]} {
      # the tap stands in the side channel, on the spine
      set y $centre_y
      set feed [expr {$channel < 2 ? $spine_west : ($channel > 2 ? $spine_east : $spine)}]
    } elseif {$branch eq "south"} {
      set feed $trunk
    } else {
      set feed $centre
      if {abs($x - $centre_x) + abs($y - $centre_y) > 150 * $dbu} {
        set feed [clock_buffer $block $root_master clkrepeat_$branch \
          [expr {($x + $centre_x) / 2}] [expr {($y + $centre_y) / 2}] $feed]
        lappend ::clock_trunk_nets [$feed getName]
      }
    }
    set net [clock_buffer $block $root_master clkroot_$branch $x $y $feed]
    $net rename clk_$branch
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    puts "Clock branch $branch: [llength $iterms] sinks"
    dict set ::clock_branch_sinks $branch [lmap iterm $iterms {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }]
    lappend nets clk_$branch
  }

  # Strip flops by tile, kind and lead: a feed beside the tile's tap, on
  # the same spine net, and a root for each bin at the centre of its sinks
  dict for {group entries} $strip_sinks {
    lassign $group kind tile
    if {![regexp {^tiles_ch([0-9]+)$} [dict get $tile_channel $tile] -> channel]} {
      utl::error FLW 107 "no clock tap found for $tile"
    }
    set tap [$block findInst clkroot_tiles_ch$channel]
    lassign [$tap getLocation] tap_x tap_y
    set feed [clock_buffer $block $root_master clkfeed_${kind}_$tile $tap_x $tap_y [[$tap findITerm A] getNet]]
    lappend ::clock_trunk_nets [$feed getName]
    set bins {}
    set current {}
    set first ""
    foreach entry [lsort -real -index 1 $entries] {
      set lead [lindex $entry 1]
      if {$first ne "" && $lead - $first > $::clock_strip_bin} {
        lappend bins $current
        set current {}
        set first ""
      }
      if {$first eq ""} { set first $lead }
      lappend current $entry
    }
    lappend bins $current
    set letters {a b c d e f g h i j k l m n o p}
    if {[llength $bins] > [llength $letters]} {
      utl::error FLW 108 "more than [llength $letters] clock bins for the $kind flops of $tile"
    }
    foreach bin $bins letter [lrange $letters 0 [expr {[llength $bins] - 1}]] {
      set branch ${kind}_${tile}_$letter
      set x_sum 0.0
      set y_sum 0.0
      set lead_sum 0.0
      foreach entry $bin {
        lassign $entry iterm lead
        lassign [$iterm getAvgXY] found x y
        if {!$found} { lassign [[$iterm getInst] getLocation] x y }
        set x_sum [expr {$x_sum + $x}]
        set y_sum [expr {$y_sum + $y}]
        set lead_sum [expr {$lead_sum + $lead}]
      }
      set count [llength $bin]
      set net [clock_buffer $block $root_master clkroot_$branch [expr {$x_sum / $count}] [expr {$y_sum / $count}] $feed]
      $net rename clk_$branch
      set root [$block findInst clkroot_$branch]
      odb::dbStringProperty_create $root strip_tile $tile
      odb::dbDoubleProperty_create $root strip_lead [expr {$lead_sum / $count}]
      foreach entry $bin {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $net
      }
      puts [format "Clock branch %s: %d sinks, lead %.1f ps" $branch $count [expr {$lead_sum / $count}]]
      dict set ::clock_branch_sinks $branch [lmap entry $bin {
        set iterm [lindex $entry 0]
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }]
      lappend nets clk_$branch
    }
  }
  return $nets
}

# The strip flops that talk to a tile's ingress or descriptor port, each
# with its tile instance, the port and the kind: an ingress flop reaches
# the tile's input, a descriptor flop is reached from the tile's output,
# through any combinational cells.
proc strip_pairs {} {
  set block [ord::get_db_block]
  set pairs {}
  foreach tile [$block getInsts] {
    if {![[$tile getMaster] isBlock]} continue
    foreach iterm [$tile getITerms] {
      set port [[$iterm getMTerm] getName]
      if {[$iterm getNet] eq "NULL"} continue
      if {[string match ing_* $port]} {
        set kind ingress
        set found [get_fanin -to [sta::find_pin [$tile getName]/$port] -flat -startpoints_only]
      } elseif {[string match desc_* $port]} {
        set kind descriptor
        set found [get_fanout -from [sta::find_pin [$tile getName]/$port] -flat -endpoints_only]
      } else {
        continue
      }
      foreach pin $found {
        if {[$pin is_top_level_port]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential]} continue
        if {![dict exists $pairs [$inst getName]]} {
          dict set pairs [$inst getName] [list [$tile getName] $port $kind]
        }
      }
    }
  }
  if {![dict size $pairs]} {
    utl::error FLW 109 "no strip flop talks to a tile port"
  }
  return $pairs
}

# The tile's table of port registers' leads on its latest flop at SS
# (flow/port_clock.tcl), as a dict of port and lead (ps)
proc read_port_leads {} {
  set path $::tile_views/ppr_tile_port_clock_SS.txt
  if {![file exists $path]} {
    utl::error FLW 110 "$path is missing"
  }
  set file [open $path]
  set leads {}
  foreach line [split [read $file] "\n"] {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    if {[llength $line] != 3 || ![string is double -strict [lindex $line 1]]} {
      utl::error FLW 111 "$path: unparsed line '$line'"
    }
    dict set leads [lindex $line 0] [lindex $line 1]
  }
  close $file
  if {![dict size $leads]} {
    utl::error FLW 112 "$path holds no ports"
  }
  return $leads
}

# The strip bins, found again from their roots' properties: branch, tile
# and lead
proc find_strip_bins {} {
  set block [ord::get_db_block]
  set ::clock_strip_bins {}
  foreach root [$block getInsts] {
    if {![regexp {^clkroot_(.+)$} [$root getName] -> branch]} continue
    set tile [odb::dbStringProperty_find $root strip_tile]
    if {$tile eq "NULL"} continue
    set lead [[odb::dbDoubleProperty_find $root strip_lead] getValue]
    dict set ::clock_strip_bins $branch [list [$tile getValue] $lead]
  }
}

proc is_strip_bin {branch} {
  return [dict exists $::clock_strip_bins $branch]
}

# A bin's target: its tile's clock pin, plus the tiles' own insertion to
# their latest flop, less the bin's lead (at most the limit), less aim
proc strip_target {branch tile_offset aim} {
  lassign [dict get $::clock_strip_bins $branch] tile lead
  set pin [get_property [sta::find_pin $tile/clk] arrival_max_rise]
  return [expr {$pin + $tile_offset - min($lead, $::clock_strip_lead_limit) - $aim}]
}

# The delay buffers ahead of a root instance, nearest the root first
proc delay_chain {root_name} {
  set block [ord::get_db_block]
  set chain {}
  set net [[[$block findInst $root_name] findITerm A] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match clkdelay_* [$driver getName]]} break
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

# Takes out the delay buffer nearest a root; returns the net it fed from
proc remove_delay_ahead {root_name} {
  set buffer [lindex [delay_chain $root_name] 0]
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $buffer} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  return $input
}

# Mean delay of the delay buffers in the clock tree
proc delay_step {} {
  set delays {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkdelay_* [$inst getName]]} continue
    set in [get_property [sta::find_pin "[$inst getName]/A"] arrival_max_rise]
    set out [get_property [sta::find_pin "[$inst getName]/Y"] arrival_max_rise]
    lappend delays [expr {$out - $in}]
  }
  if {![llength $delays]} {
    utl::error FLW 51 "no delay buffers in the clock branches to measure"
  }
  return [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
}

# The strip bins balanced on placement estimates, after the other
# branches: each tile's feed first gets the delay that all its bins of a
# kind need, less clock_strip_chain buffers, and each bin then the rest
# of its own, so that every bin keeps a chain of its own, whose threshold
# swaps (about 3 to 4 ps each at SS) make up what whole buffers can't at
# global route and in the ECO.
proc balance_strip_bins {master tile_offset} {
  find_strip_bins
  set block [ord::get_db_block]
  set step [delay_step]
  set groups {}
  dict for {branch entry} $::clock_strip_bins {
    set feed [regsub {_[a-p]$} $branch {}]
    dict lappend groups $feed $branch
  }
  dict for {feed branches} $groups {
    set deficits [lmap branch $branches {
      expr {[strip_target $branch $tile_offset $::clock_strip_aim] - [branch_latency $branch]}
    }]
    set count [expr {max(0, int(([tcl::mathfunc::min {*}$deficits] - $::clock_strip_chain * $step) / $step))}]
    for {set i 0} {$i < $count} {incr i} { delay_ahead_of_inst clkfeed_$feed clkdelay_feed_$feed $master }
    puts [format "Clock feed %s: %d delay buffers for %d bins" $feed $count [llength $branches]]
  }
  estimate_parasitics -placement
  foreach pass {1 2} {
    dict for {branch entry} $::clock_strip_bins {
      set deficit [expr {[strip_target $branch $tile_offset $::clock_strip_aim] - [branch_latency $branch]}]
      set count [expr {int(floor($deficit / $step + 0.5))}]
      for {set i 0} {$i < $count} {incr i} { delay_ahead_of $branch $master }
      for {set i 0} {$i < -$count && [llength [delay_chain clkroot_$branch]]} {incr i} { remove_delay_ahead clkroot_$branch }
    }
    estimate_parasitics -placement
  }
  report_strip_bins $tile_offset "after balancing"
}

# Each bin against its target, and the offsets' range
proc report_strip_bins {tile_offset when} {
  set low ""
  set high ""
  dict for {branch entry} $::clock_strip_bins {
    set target [strip_target $branch $tile_offset 0]
    set value [branch_latency $branch]
    set offset [expr {$value - $target}]
    if {$low eq "" || $offset < $low} { set low $offset }
    if {$high eq "" || $offset > $high} { set high $offset }
    puts [format "Clock branch %s: %.1f ps %s (target %.1f, %d delay buffers)" $branch $value $when $target \
      [llength [delay_chain clkroot_$branch]]]
  }
  puts [format "Clock strip bins %s: %.1f to %.1f ps from their targets" $when $low $high]
}

# Registers on a path of the ports that match the patterns, through any
# combinational cells: from an input to a register's data pins, and from
# a register's outputs to an output. Scan inputs and the tiles end a path.
proc port_path_registers {patterns} {
  set block [ord::get_db_block]
  set registers {}
  foreach bterm [$block getBTerms] {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} { set matched 1 }
    }
    if {!$matched || [$bterm getNet] eq "NULL"} continue
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set pending [list [$bterm getNet]]
    set seen {}
    while {[llength $pending]} {
      set net [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {$input != [$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [[$iterm getMTerm] getName] in {SI SE}} continue
        if {[$master isSequential]} {
          dict set registers [$inst getName] 1
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other getNet] eq "NULL" || [$other getNet] eq $net} continue
          if {$input ? [$other isOutputSignal] : [$other isInputSignal]} { lappend pending [$other getNet] }
        }
      }
    }
  }
  return $registers
}

# A clock buffer placed at (x, y) and fed from the given net; returns its
# output net
proc clock_buffer {block master name x y input} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  return $net
}

# Latency of the tile's port registers behind its clock pin, from the
# tile's timing view at the session's corner
proc tile_insertion {lib_file} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> value]} {
    utl::error FLW 50 "$lib_file has no max_clock_tree_path"
  }
  return $value
}

# Mean late arrival of the clock at a branch's sinks, at the session's
# first corner
proc branch_latency {branch} {
  set sum 0.0
  foreach name [dict get $::clock_branch_sinks $branch] {
    set sum [expr {$sum + [get_property [sta::find_pin $name] arrival_max_rise]}]
  }
  return [expr {$sum / [llength [dict get $::clock_branch_sinks $branch]]}]
}

proc delay_ahead_of {branch master} {
  delay_ahead_of_inst clkroot_$branch clkdelay_$branch $master
}

# A delay buffer ahead of an instance's input, at its location, named
# prefix_N with the first free N
proc delay_ahead_of_inst {inst_name prefix master} {
  set block [ord::get_db_block]
  set root [$block findInst $inst_name]
  set input [$root findITerm A]
  set net [$input getNet]
  set count 0
  while {[$block findInst ${prefix}_$count] ne "NULL"} { incr count }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_$count]
  $buffer setLocation {*}[$root getLocation]
  $buffer setPlacementStatus PLACED
  set new [odb::dbNet_create $block ${prefix}_${count}_net]
  $new setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new
  $input disconnect
  $input connect $new
}

# Delays every branch to the latest: the strips' flops to the tiles' pins
# plus the tiles' own insertion to their port registers.
proc balance_clock_branches {master tile_offset} {
  find_strip_bins
  set latency {}
  dict for {branch sinks} $::clock_branch_sinks {
    if {[is_strip_bin $branch]} continue
    set value [branch_latency $branch]
    if {[string match tiles* $branch]} { set value [expr {$value + $tile_offset}] }
    dict set latency $branch $value
  }
  set target [tcl::mathfunc::max {*}[dict values $latency]]
  dict for {branch value} $latency {
    set deficit [expr {$target - $value}]
    if {$deficit < 10} continue
    set count 0
    while {$deficit >= 10} {
      delay_ahead_of $branch $master
      incr count
      estimate_parasitics -placement
      set now [expr {[branch_latency $branch] + ([string match tiles* $branch] ? $tile_offset : 0)}]
      set step [expr {($now - $value) / $count}]
      set deficit [expr {$target - $now}]
      # add the rest at the measured step, then measure again
      set more [expr {int(0.75 * ($deficit - $step / 2) / $step)}]
      for {set i 0} {$i < $more} {incr i} { delay_ahead_of $branch $master }
      incr count $more
      if {$more > 0} {
        estimate_parasitics -placement
        set now [expr {[branch_latency $branch] + ([string match tiles* $branch] ? $tile_offset : 0)}]
        set deficit [expr {$target - $now}]
      }
      if {$deficit < $step / 2} break
    }
    puts [format "Clock branch %s: %.1f ps, %d delay buffers" $branch $value $count]
  }
  estimate_parasitics -placement
  dict for {branch sinks} $::clock_branch_sinks {
    if {[is_strip_bin $branch]} continue
    set value [branch_latency $branch]
    if {[string match tiles* $branch]} { set value [expr {$value + $tile_offset}] }
    puts [format "Clock branch %s: %.1f ps after balancing (target %.1f)" $branch $value $target]
  }
  if {[dict size $::clock_strip_bins]} {
    balance_strip_bins $master $tile_offset
  }
}

# A balanced binary tree over a branch's sinks. The builder's H-tree over
# a strip 15 um high and 520 um long spread its flops over 225 ps, so the
# strips get this one instead: the sinks are split into halves of equal
# count across the longer side of their box, down to leaves of at most
# leaf_size sinks, and each node's buffer stands at the centre of its
# sinks. All leaves are then at the same depth, with nearly equal wire.
# Where the sinks lie in scattered groups, a leaf may also be split until
# it spans at most leaf_span um, at the cost of unequal depth.
proc build_balanced_tree {net_name leaf_size leaf_master node_master {leaf_span 0}} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    lappend sinks [list $iterm $x $y]
  }
  foreach entry $sinks { [lindex $entry 0] disconnect }
  set span [expr {round($leaf_span * [$block getDbUnitsPerMicron])}]
  set top [tree_node $block $net_name $sinks $leaf_size $leaf_master $node_master $span]
  $top connect $net
  return [llength $sinks]
}

proc tree_node {block name sinks leaf_size leaf_master node_master span} {
  set x_values [lmap entry $sinks {lindex $entry 1}]
  set y_values [lmap entry $sinks {lindex $entry 2}]
  set x [expr {round(([tcl::mathop::+ {*}$x_values]) / double([llength $sinks]))}]
  set y [expr {round(([tcl::mathop::+ {*}$y_values]) / double([llength $sinks]))}]
  set width [expr {[tcl::mathfunc::max {*}$x_values] - [tcl::mathfunc::min {*}$x_values]}]
  set height [expr {[tcl::mathfunc::max {*}$y_values] - [tcl::mathfunc::min {*}$y_values]}]
  set leaf [expr {[llength $sinks] <= $leaf_size && ($span == 0 || $width + $height <= $span || [llength $sinks] == 1)}]
  set master [[ord::get_db] findMaster [expr {$leaf ? $leaf_master : $node_master}]]
  set buffer [odb::dbInst_create $block $master ${name}_tree]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_tree_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  if {$leaf} {
    foreach entry $sinks { [lindex $entry 0] connect $net }
  } else {
    set wide [expr {$width >= $height}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] suffix {0 1} {
      [tree_node $block ${name}_$suffix $part $leaf_size $leaf_master $node_master $span] connect $net
    }
  }
  return [$buffer findITerm A]
}

# The trunk, the spine and the tile branches take double spacing on every
# routing layer, as the builder's own root nets do, so that their delay
# depends little on the wires beside them. They keep the layers' own
# width. The kit's extraction rules give each layer's resistance for one
# width only, and with double width on M6 and M7 these nets came out 6 to
# 27 ps a stage slower once extracted than the global route's estimate
# (run 015; the branch trees, without the rule, came out up to 20 ps
# faster). A wider wire thus bought no speed at sign-off and took two
# tracks, and the estimate most likely counted the width that the
# extraction does not.
proc apply_clock_spacing {nets} {
  set block [ord::get_db_block]
  set rule [$block findNonDefaultRule clock_spacing]
  if {$rule eq "NULL"} {
    set rule [odb::dbTechNonDefaultRule_create $block clock_spacing]
    foreach layer [[ord::get_db_tech] getLayers] {
      if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > 7} continue
      set layer_rule [odb::dbTechLayerRule_create $rule $layer]
      $layer_rule setWidth [$layer getWidth]
      $layer_rule setSpacing [expr {2 * [$layer getSpacing]}]
    }
  }
  foreach name $nets {
    [$block findNet $name] setNonDefaultRule $rule
  }
  return [llength $nets]
}

# Each branch's sinks, found again from its root buffer in the database
proc find_clock_branch_sinks {} {
  set block [ord::get_db_block]
  set ::clock_branch_sinks {}
  foreach root [$block getInsts] {
    if {![regexp {^clkroot_(.+)$} [$root getName] -> branch] || $branch eq "centre"} continue
    set names {}
    set pending [list [[$root findITerm Y] getNet]]
    while {[llength $pending]} {
      set net [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
          lappend pending [[$inst findITerm Y] getNet]
        } else {
          lappend names "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    dict set ::clock_branch_sinks $branch $names
  }
}

# Balance again on global-route parasitics: the branches were balanced on
# estimated wires, and routed they came out unequal (run 011: tile pins
# between 333 and 504 ps at SS). Each early branch gets as many more delay
# buffers as its deficit holds of the delay that one of them adds.
proc rebalance_clock_branches {master tile_offset} {
  find_clock_branch_sinks
  find_strip_bins
  set step [delay_step]
  set latency {}
  set tap_of {}
  dict for {branch sinks} $::clock_branch_sinks {
    if {[is_strip_bin $branch]} continue
    set value [branch_latency $branch]
    if {[string match tiles* $branch]} {
      set value [expr {$value + $tile_offset}]
      foreach sink $sinks { dict set tap_of [file dirname $sink] $branch }
    }
    dict set latency $branch $value
  }
  # the strip bins' arrivals and targets on the tile pins as they stand
  set bin_targets {}
  set bin_values {}
  dict for {branch entry} $::clock_strip_bins {
    dict set bin_targets $branch [strip_target $branch $tile_offset $::clock_strip_aim]
    dict set bin_values $branch [branch_latency $branch]
  }
  set target [tcl::mathfunc::max {*}[dict values $latency]]
  set added 0
  set counts {}
  dict for {branch value} $latency {
    set count [expr {int(($target - $value) / $step + 0.5)}]
    for {set i 0} {$i < $count} {incr i} { delay_ahead_of $branch $master }
    incr added $count
    dict set counts $branch $count
    puts [format "Clock branch %s: %.1f ps at global route (target %.1f), %d delay buffers more" $branch $value $target $count]
  }
  puts [format "Clock branches rebalanced: %d buffers of %.1f ps" $added $step]
  # The strip bins to the middle of their windows (their target less
  # the aim, to their target) by whole buffers, on the arrivals measured
  # before any edit: an edit leaves the nets whose pins it changed without
  # parasitics, which read a feed's wire as none (up to 45 ps at the
  # outer taps). A bin's tile pin arrives later by the buffers just added
  # ahead of its tap.
  dict for {branch entry} $::clock_strip_bins {
    lassign $entry tile
    set bin_target [expr {[dict get $bin_targets $branch] + [dict get $counts [dict get $tap_of $tile]] * $step}]
    set value [dict get $bin_values $branch]
    set count [expr {int(floor(($bin_target + $::clock_strip_aim / 2.0 - $value) / $step + 0.5))}]
    set change 0
    for {set i 0} {$i < $count} {incr i} {
      delay_ahead_of $branch $master
      incr change
    }
    for {set i 0} {$i < -$count && [llength [delay_chain clkroot_$branch]] > 1} {incr i} {
      remove_delay_ahead clkroot_$branch
      incr change -1
    }
    incr added [expr {abs($change)}]
    puts [format "Clock branch %s: %.1f ps at global route (target %.1f), %+d delay buffers" $branch $value $bin_target $change]
  }
  return $added
}

# The rest of a strip bin's balance at global route, less than a buffer,
# by threshold swaps, after the buffers above are placed and the design
# routed again: each early bin is slowed into its window, and the ECO's
# trim, which can only slow a bin, takes it to its target on the routed
# wires.
proc slow_strip_bins {master tile_offset} {
  find_clock_branch_sinks
  find_strip_bins
  set slow [regsub {_SL$} $master _L]
  set swaps 0
  dict for {branch entry} $::clock_strip_bins {
    set target [strip_target $branch $tile_offset $::clock_strip_aim]
    incr swaps [dict size [slow_chain_to $branch [branch_latency $branch] \
      [expr {$target + $::clock_strip_aim / 2.0}] [expr {$::clock_strip_aim / 2.0}] [list $master $slow]]]
  }
  report_strip_bins $tile_offset "at global route"
  return $swaps
}

# Trim on the routed database. The branches balanced on global-route
# wires came apart once routed (run 015 at sign-off: the south strip's
# flops about 55 ps ahead of the tiles' port registers, the west strip's
# about 30 ps after them), so each branch that runs early is slowed to
# the tiles' port registers by giving the delay buffers ahead of its root
# a slower threshold flavour of the same footprint. The wires stay as
# they are, so the swaps go onto the routed database as they are chosen.
# The target is the mean of the tile branches (pin plus the tiles' own
# insertion); a branch within tolerance of it, or later, is left alone.
# Returns the swaps as a list of instance and new master.
proc trim_clock_branches {tile_offset slow_masters common_tolerance} {
  find_clock_branch_sinks
  find_strip_bins
  set block [ord::get_db_block]
  set tiles {}
  set latency {}
  set targets {}
  set tolerances {}
  dict for {branch sinks} $::clock_branch_sinks {
    if {[is_strip_bin $branch]} {
      # a strip bin: its own target, to within its own tolerance
      dict set latency $branch [branch_latency $branch]
      dict set targets $branch [strip_target $branch $tile_offset [expr {-$::clock_strip_late}]]
      dict set tolerances $branch $::clock_strip_tolerance
      continue
    }
    set value [branch_latency $branch]
    if {[string match tiles* $branch]} {
      set value [expr {$value + $tile_offset}]
      lappend tiles $value
    }
    dict set latency $branch $value
  }
  if {![llength $tiles]} {
    utl::error FLW 52 "no tile branches to trim the clock to"
  }
  set common [expr {[tcl::mathop::+ {*}$tiles] / [llength $tiles]}]
  set swaps {}
  dict for {branch value} $latency {
    set target [expr {[dict exists $targets $branch] ? [dict get $targets $branch] : $common}]
    set tolerance [expr {[dict exists $tolerances $branch] ? [dict get $tolerances $branch] : $common_tolerance}]
    if {[string match tiles* $branch] || $value >= $target - $tolerance} {
      puts [format "Clock trim %s: %.1f ps (target %.1f), left" $branch $value $target]
      continue
    }
    set swaps [dict merge $swaps [slow_chain_to $branch $value $target $tolerance $slow_masters]]
  }
  return $swaps
}

# Slows a branch towards its target by giving the delay buffers ahead of
# its root, nearest the root first, the slower masters of the same
# footprint, in the order given; stops within tolerance under the target.
# Returns the swaps as a dict of instance and new master.
proc slow_chain_to {branch value target tolerance slow_masters} {
  set chain [delay_chain clkroot_$branch]
  set swaps {}
  set now $value
  foreach master $slow_masters {
    foreach buffer $chain {
      if {$now >= $target - $tolerance} break
      set old [[$buffer getMaster] getName]
      # only towards slower flavours, in the order given
      if {[lsearch -exact $slow_masters $old] >= [lsearch -exact $slow_masters $master]} continue
      replace_cell [$buffer getName] $master
      set next [branch_latency $branch]
      # a step past the target by more than it gains is taken back
      if {$next - $target > $target - $now} {
        replace_cell [$buffer getName] $old
        continue
      }
      set now $next
      dict set swaps [$buffer getName] $master
    }
  }
  puts [format "Clock trim %s: %.1f ps to %.1f ps (target %.1f), %d of %d delay buffers swapped" \
    $branch $value $now $target [dict size $swaps] [llength $chain]]
  return $swaps
}

# The other half of the trim, on the routed database in the router's
# incremental mode: a branch that runs late against the tiles' port
# registers loses delay buffers from the root's end of its chain, as many
# as its excess holds of the chain's own step. The first buffer of a
# chain, on the trunk's wire, always stays, so that only short nets
# beside the root change (run 015: the west strip's flops 35 ps and the
# outer tiles' pins about 25 ps late at sign-off, behind 130 um trunk
# wires that routed slower than estimated). Returns the nets to route
# again.
proc shorten_clock_branches {tile_offset common_tolerance} {
  find_clock_branch_sinks
  find_strip_bins
  set block [ord::get_db_block]
  set tiles {}
  set latency {}
  set targets {}
  set tolerances {}
  dict for {branch sinks} $::clock_branch_sinks {
    if {[is_strip_bin $branch]} {
      # a strip bin: its own target, to within its own tolerance
      dict set latency $branch [branch_latency $branch]
      dict set targets $branch [strip_target $branch $tile_offset [expr {-$::clock_strip_late}]]
      dict set tolerances $branch $::clock_strip_tolerance
      continue
    }
    set value [branch_latency $branch]
    if {[string match tiles* $branch]} {
      set value [expr {$value + $tile_offset}]
      lappend tiles $value
    }
    dict set latency $branch $value
  }
  if {![llength $tiles]} {
    utl::error FLW 53 "no tile branches to shorten the clock to"
  }
  set common [expr {[tcl::mathop::+ {*}$tiles] / [llength $tiles]}]
  set touched {}
  dict for {branch value} $latency {
    set target [expr {[dict exists $targets $branch] ? [dict get $targets $branch] : $common}]
    set tolerance [expr {[dict exists $tolerances $branch] ? [dict get $tolerances $branch] : $common_tolerance}]
    if {$value <= $target + $tolerance} continue
    set chain {}
    set net [[[$block findInst clkroot_$branch] findITerm A] getNet]
    while {1} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "" || ![string match clkdelay_* [$driver getName]]} break
      set chain [linsert $chain 0 $driver]
      set net [[$driver findITerm A] getNet]
    }
    if {[llength $chain] < 2} {
      puts [format "Clock shorten %s: %.1f ps (target %.1f), no buffer to take out" $branch $value $target]
      continue
    }
    set delays {}
    foreach buffer $chain {
      lappend delays [expr {[get_property [sta::find_pin "[$buffer getName]/Y"] arrival_max_rise] \
        - [get_property [sta::find_pin "[$buffer getName]/A"] arrival_max_rise]}]
    }
    # the first buffer's delay carries the trunk wire's slew
    set step [expr {[tcl::mathop::+ {*}[lrange $delays 1 end]] / ([llength $delays] - 1)}]
    set count [expr {min([llength $chain] - 1, int(($value - $target) / $step + 0.5))}]
    for {set i 0} {$i < $count} {incr i} {
      set buffer [lindex $chain end-$i]
      set input [[$buffer findITerm A] getNet]
      set output [[$buffer findITerm Y] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $buffer} continue
        $iterm disconnect
        $iterm connect $input
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      lappend touched $input
    }
    puts [format "Clock shorten %s: %.1f ps (target %.1f), %d of %d delay buffers of %.1f ps taken out" \
      $branch $value $target $count [llength $chain] $step]
  }
  return $touched
}

# The trims above balance a branch by its mean, which can leave one leaf
# of a branch well after the tiles' latest flop (run 018 at sign-off: the
# lower half of the central channel's tree ran 20 to 50 ps after the rest
# of it, and its last leaf put reply_mid_data[128] at 545.8 ps against
# u_tile7's latest flop at 516.3 ps, so the skew over all flops came to
# 110.9 ps). A leaf whose latest sink is later than the tiles' latest flop
# by more than the tolerance is fed instead from a node of its own branch
# within reach (um), the latest of those that runs ahead of its present
# input by the excess, so that it lands no earlier than it must. The
# tiles' latest flop is the latest tile pin plus the tiles' own insertion.
# More than limit such leaves means the tree itself is off, and the stage
# stops. Returns the nets to route again.
proc pull_late_leaves {tile_offset tolerance reach limit} {
  find_clock_branch_sinks
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tiles_latest ""
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set time [expr {[get_property [sta::find_pin "[$inst getName]/clk"] arrival_max_rise] + $tile_offset}]
    if {$tiles_latest eq "" || $time > $tiles_latest} { set tiles_latest $time }
  }
  if {$tiles_latest eq ""} {
    utl::error FLW 54 "no tiles to pull the clock leaves to"
  }

  # every late leaf and the node it moves to, before any moves
  set moves {}
  set late 0
  foreach branch [dict keys $::clock_branch_sinks] {
    if {[string match tiles* $branch]} continue
    set nodes {}
    set leaves {}
    foreach inst [$block getInsts] {
      if {![regexp "^clk_${branch}(_\[01\])*_tree\$" [$inst getName]]} continue
      set buffers 0
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} { incr buffers }
      }
      if {$buffers} { lappend nodes $inst } else { lappend leaves $inst }
    }
    foreach leaf $leaves {
      set latest ""
      foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set time [get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
        if {$latest eq "" || $time > $latest} { set latest $time }
      }
      if {$latest eq "" || $latest - $tiles_latest <= $tolerance} continue
      incr late
      set input [$leaf findITerm A]
      set now [get_property [sta::find_pin "[$leaf getName]/A"] arrival_max_rise]
      lassign [$leaf getLocation] x y
      set best ""
      set best_time ""
      foreach node $nodes {
        if {[[$node findITerm Y] getNet] eq [$input getNet]} continue
        lassign [$node getLocation] node_x node_y
        if {abs($node_x - $x) + abs($node_y - $y) > $reach * $dbu} continue
        set time [get_property [sta::find_pin "[$node getName]/Y"] arrival_max_rise]
        if {$time > $now - ($latest - $tiles_latest)} continue
        if {$best eq "" || $time > $best_time} {
          set best $node
          set best_time $time
        }
      }
      if {$best eq ""} {
        puts [format "Clock pull %s: %.1f ps (tiles' latest flop %.1f), no node within %d um runs early enough" \
          [$leaf getName] $latest $tiles_latest $reach]
        continue
      }
      lappend moves [list $leaf $best]
      puts [format "Clock pull %s: %.1f ps (tiles' latest flop %.1f), to be fed from %s, %.1f ps ahead of its input" \
        [$leaf getName] $latest $tiles_latest [$best getName] [expr {$now - $best_time}]]
    }
  }
  if {$late > $limit} {
    utl::error FLW 55 "$late clock leaves run late against the tiles: a pull of this size belongs in the clock tree stage"
  }

  set touched {}
  foreach move $moves {
    lassign $move leaf node
    set input [$leaf findITerm A]
    set old [$input getNet]
    set new [[$node findITerm Y] getNet]
    $input disconnect
    $input connect $new
    lappend touched $old $new
  }
  puts "Clock leaves pulled: [llength $moves] of $late late"
  return $touched
}
