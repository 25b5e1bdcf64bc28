# Per-instance IR table for doc/ from the report of scripts/ir_instances.tcl
proc setting {name default} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return $default
}
proc stop {message} {
  puts "FAIL: $message"
  exit 1
}

set report [setting REPORT build/analysis/ir_instances.rpt]
set out [setting OUT doc/ir_instances.rst]
set image [setting IMAGE images/ppr_cluster_ir.png]
set run [setting RUN ""]
if {$run eq ""} {
  stop "no RUN given; the table names the run that made it"
}
if {![file exists $report]} {
  stop "$report is missing"
}
set number {-?[0-9]+(?:\.[0-9]+)?}
set instance_count 8

# Report lines
set keys {supply_v scale macro_mw tile_VDD tile_VSS reproduced_VDD reproduced_VSS netlist_VDD netlist_VSS
  worst_VDD worst_VSS worst result}
set values {}
set rows {}
set places {}
set failures {}
set block ""
set file [open $report]
set line_number 0
while {[gets $file line] >= 0} {
  incr line_number
  set where "$report line $line_number"
  if {[string trim $line] eq ""} {
    set block ""
    continue
  }
  if {[string match "instance net *" $line]} {
    set block rows
    continue
  }
  if {$block eq "rows"} {
    if {![regexp "^(\\S+)\\s+(VDD|VSS)\\s+($number)\\s+($number) (\\S+) \\(($number), ($number)\\)\\s+(\\d+)\\s+($number)\\s+($number)\\s+($number)\\s+($number)$" \
        $line -> instance net macro_mw top_mv layer x y vias tile_mv ratio total_mv pct]} {
      stop "$where: unparsed line '$line'"
    }
    if {[dict exists $rows $instance $net]} {
      stop "$where: $instance $net twice"
    }
    dict set rows $instance $net [dict create macro_mw $macro_mw top_mv $top_mv layer $layer x $x y $y vias $vias \
      tile_mv $tile_mv ratio $ratio total_mv $total_mv pct $pct]
    continue
  }
  set key [lindex [split $line] 0]
  if {$key eq "place"} {
    if {![regexp "^place (\\S+)\\s+($number)\\s+($number) (R0|MY|MX|R180)\\s+feed_VDD\\s+($number) feed_VSS\\s+($number)$" \
        $line -> instance x y orient feed_vdd feed_vss]} {
      stop "$where: unparsed line '$line'"
    }
    if {[dict exists $places $instance]} {
      stop "$where: $instance placed twice"
    }
    dict set places $instance [dict create x $x y $y orient $orient VDD $feed_vdd VSS $feed_vss]
  } elseif {$key eq "fail"} {
    lappend failures [string range $line 5 end]
  } elseif {$key in $keys} {
    if {[dict exists $values $key]} {
      stop "$where: $key twice"
    }
    dict set values $key [string range $line [string length $key]+1 end]
  }
}
close $file
foreach key $keys {
  if {![dict exists $values $key]} {
    stop "$report has no $key line, so it is not a complete report of scripts/ir_instances.tcl"
  }
}

# Figures of the keyed lines
proc parse {key pattern} {
  set fields [regexp -inline "^$pattern$" [dict get $::values $key]]
  if {![llength $fields]} {
    stop "$::report: $key line '[dict get $::values $key]' unparsed"
  }
  return [lrange $fields 1 end]
}
lassign [parse supply_v "($number)"] supply
lassign [parse scale "($number)"] scale
if {$supply <= 0 || $scale <= 0} {
  stop "$report: supply $supply V or scale $scale is not positive"
}
set macro_text [lindex [parse macro_mw {([^,]+), the tiles' power in sign-off's drop map}] 0]
set macro_mw {}
foreach pair [split $macro_text] {
  if {![regexp "^(\\S+)=($number)$" $pair -> instance power]} {
    stop "$report: macro power '$pair' unparsed"
  }
  dict set macro_mw $instance $power
}
foreach net {VDD VSS} {
  dict set tile_run $net [parse tile_$net "($number) mV at (\\S+) at ($number) mW"]
  lassign [parse reproduced_$net "($number) uV, largest difference from sign-off's map"] reproduced($net)
  lassign [parse netlist_$net "($number) uV, largest difference of ngspice from the analysis at the tiles"] netlist($net)
  lassign [parse worst_$net "(\\S+) ($number)%"] rail_worst($net) rail_worst_pct($net)
}
lassign [parse worst "(\\S+) (VDD|VSS) ($number)% limit ($number)%"] worst_instance worst_net worst_pct limit_pct
lassign [parse result "(PASS|FAIL)"] result

# The report must hold every instance on both nets and agree with itself.
set instances [lsort -dictionary [dict keys $rows]]
if {[llength $instances] != $instance_count} {
  stop "$report: [llength $instances] instances in the table, expected $instance_count"
}
if {[lsort -dictionary [dict keys $places]] ne $instances} {
  stop "$report: the placement lines name [lsort -dictionary [dict keys $places]], the table $instances"
}
if {[lsort -dictionary [dict keys $macro_mw]] ne $instances} {
  stop "$report: the macro powers name [lsort -dictionary [dict keys $macro_mw]], the table $instances"
}
set over {}
foreach instance $instances {
  foreach net {VDD VSS} {
    if {![dict exists $rows $instance $net]} {
      stop "$report: no $net row for $instance"
    }
    set row [dict get $rows $instance $net]
    set expected [expr {$scale * ([dict get $row top_mv] + [dict get $row tile_mv])}]
    if {abs($expected - [dict get $row total_mv]) > 0.02} {
      stop "$report: $instance $net total [dict get $row total_mv] mV is not $scale times top plus tile ([format %.2f $expected] mV)"
    }
    if {abs([dict get $row total_mv] / (10 * $supply) - [dict get $row pct]) > 0.006} {
      stop "$report: $instance $net [dict get $row pct]% is not [dict get $row total_mv] mV of $supply V"
    }
    if {[dict get $row pct] > $limit_pct} {
      lappend over "$instance $net"
    }
  }
}
foreach net {VDD VSS} {
  set largest [tcl::mathfunc::max {*}[lmap instance $instances { dict get $rows $instance $net pct }]]
  if {![dict exists $rows $rail_worst($net) $net] || [dict get $rows $rail_worst($net) $net pct] != $largest || $rail_worst_pct($net) != $largest} {
    stop "$report: worst_$net names $rail_worst($net) $rail_worst_pct($net)%, the table's largest is $largest%"
  }
}
if {$worst_pct != max($rail_worst_pct(VDD), $rail_worst_pct(VSS)) || [dict get $rows $worst_instance $worst_net pct] != $worst_pct} {
  stop "$report: worst line '[dict get $values worst]' disagrees with the table"
}
if {($result eq "FAIL") != ([llength $over] > 0) || [llength $failures] != [llength $over]} {
  stop "$report: result $result with [llength $over] rows over $limit_pct% and [llength $failures] fail lines"
}

# Document
proc range_text {values format unit} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  if {$low == $high} { return "[format $format $low]$unit" }
  return "[format $format $low] to [format $format $high]$unit"
}
set limit_mv [expr {10 * $supply * $limit_pct}]
set tile_mw [range_text [dict values $macro_mw] %.3f " mW"]
set ratios [range_text [concat {*}[lmap instance $instances { lmap net {VDD VSS} { dict get $rows $instance $net ratio } }]] %.3f ""]
set vias [range_text [concat {*}[lmap instance $instances { lmap net {VDD VSS} { dict get $rows $instance $net vias } }]] %d ""]
set pin_layers [lsort -unique [concat {*}[lmap instance $instances { lmap net {VDD VSS} { dict get $rows $instance $net layer } }]]]
lassign [dict get $tile_run VDD] tile_vdd_mv tile_vdd_cell tile_vdd_mw
lassign [dict get $tile_run VSS] tile_vss_mv tile_vss_cell tile_vss_mw
set reproduced_uv [expr {max($reproduced(VDD), $reproduced(VSS))}]
set netlist_uv [expr {max($netlist(VDD), $netlist(VSS))}]

set text {}
lappend text ".. Generated by scripts/ir_table.tcl from the report of scripts/ir_instances.tcl" \
  "   ([file tail $report] in the analysis folder) with make ir-table RUN=$run." \
  "   Edit the generator, not this file." "" \
  "Per-instance IR drop" \
  "====================" "" \
  "The eight tiles are one hardened block, but each instance sits at its own offset to" \
  "the bump array, so the static drop of every instance is figured where it is placed." \
  "The figures are from run $run, at $scale times the power of the peak workload," \
  "against the specification's limit of [format %.1f $limit_pct]% per rail ([format %.1f $limit_mv] mV of the [format %.3f $supply] V supply)." "" \
  "How the figures are taken" \
  "-------------------------" "" \
  "The top's drop comes from sign-off's static IR analysis of the cluster, in which" \
  "each tile draws $tile_mw. scripts/ir_instances.tcl runs that analysis again from the" \
  "inputs that sign-off wrote for it (instance powers, layer resistances, feed points" \
  "and database), and its voltage at every instance pin matched sign-off's drop map" \
  "within [format %.1f $reproduced_uv] uV. Sign-off's map holds one voltage per instance pin and none inside a" \
  "tile, so the grid is also written as a SPICE netlist and solved in ngspice, which" \
  "agreed with the analysis at the tiles within [format %.1f $netlist_uv] uV. For each rail, the top's drop at" \
  "an instance is the largest drop among the solved [join $pin_layers ", "] nodes under the top's vias that" \
  "land on that instance's supply pins ($vias vias an instance and rail)." "" \
  "The tile's own drop is the worst cell drop of the tile's own sign-off run, in" \
  "which the tile is fed at its supply pins, and is $tile_vdd_mv mV on VDD and $tile_vss_mv mV on VSS" \
  "at $tile_vdd_mw mW. It is scaled by the instance's power in the cluster run over the" \
  "tile run's power (a ratio of $ratios here) and added to the top's drop. Static drop is" \
  "linear in current, so both are scaled by $scale, and the table gives every drop at" \
  "that power. The nearest bump column gives the distance from the node where the" \
  "top's drop was taken to the nearest feed point of the same rail. A bump feeds its" \
  "own net's straps under its pad, so the feed points mark the bumps." "" \
  "Results" \
  "-------" "" \
  ".. list-table:: Static drop at $scale times peak power, mV, and sum in % of the supply (run $run)" \
  "   :header-rows: 1" "" \
  "   * - instance" \
  "     - lower-left corner (um), orientation" \
  "     - nearest bump, VDD / VSS (um)" \
  "     - VDD top" \
  "     - VDD tile" \
  "     - VDD sum" \
  "     - VSS top" \
  "     - VSS tile" \
  "     - VSS sum" \
  "     - against [format %.1f $limit_pct]%"
foreach instance $instances {
  set place [dict get $places $instance]
  lappend text "   * - $instance" \
    [format "     - (%.3f, %.3f) %s" [dict get $place x] [dict get $place y] [dict get $place orient]] \
    [format "     - %.1f / %.1f" [dict get $place VDD] [dict get $place VSS]]
  set margin {}
  foreach net {VDD VSS} {
    set row [dict get $rows $instance $net]
    lappend text [format "     - %.2f" [expr {$scale * [dict get $row top_mv]}]] \
      [format "     - %.2f" [expr {$scale * [dict get $row tile_mv]}]] \
      [format "     - %.2f (%.2f%%)" [dict get $row total_mv] [dict get $row pct]]
    lappend margin [expr {$limit_pct - [dict get $row pct]}]
  }
  set margin [tcl::mathfunc::min {*}$margin]
  lappend text [expr {$margin < 0 ? [format "     - over by %.2f%%" [expr {-$margin}]] : [format "     - %.2f%% below" $margin]}]
}
set other_net [expr {$worst_net eq "VDD" ? "VSS" : "VDD"}]
lappend text "" \
  "The worst instance is $worst_instance, whose $worst_net drop is [format %.2f [dict get $rows $worst_instance $worst_net total_mv]] mV ([format %.2f $worst_pct]%)." \
  "On $other_net the worst is $rail_worst($other_net) at [format %.2f $rail_worst_pct($other_net)]%."
if {[llength $over]} {
  lappend text "Over the limit: [join $over ", "]."
} else {
  lappend text "Every instance is within the limit on both rails."
}
lappend text "" \
  ".. image:: $image" \
  "   :width: 100%" "" \
  "The picture shows the top's drop at every cell's supply pin in sign-off's cluster" \
  "drop map of run $run, VDD above VSS, with the tile outlines and the feed points under" \
  "the bumps. A tile's inside is blank but for its one point in the map." "" \
  "What the figures leave out" \
  "--------------------------" "" \
  "The tile's worst cell is added to the top's worst node although the two need not" \
  "lie together, so the sum can be larger than the worst drop in the instance. The" \
  "tile's own run feeds all its pins at one voltage, so the spread of the top's" \
  "voltage across one instance's pins is covered only by taking the top's worst node." \
  "In the cluster analysis a tile's current is drawn at one node on each of its supply" \
  "pin straps, rather than where its cells draw it." "" \
  "The bumps are ideal feed points, so the package, bump and redistribution" \
  "resistance is not counted. The figures are static. Dynamic drop from switching" \
  "current, and the decoupling that limits it, are not analysed. The powers are those" \
  "of sign-off's power runs on the testbench's sustained workload, and the $scale margin" \
  "is applied to them linearly."

file mkdir [file dirname $out]
set file [open $out w]
puts $file [join $text "\n"]
close $file
puts "$out: $instance_count instances, worst $worst_instance $worst_net [format %.2f $worst_pct]% ($result), run $run"
