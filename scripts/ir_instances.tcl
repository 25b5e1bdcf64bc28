# Static IR drop of each tile instance at its own place in the cluster, at 1.25 times peak power
proc setting {name default} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return $default
}
proc stop {message} {
  puts "FAIL: $message"
  exit 1
}

set signoff_out [setting SIGNOFF_OUT build/signoff]
set cluster_ir [setting CLUSTER_IR $signoff_out/ppr_cluster/ir]
set tile_ir [setting TILE_IR $signoff_out/ppr_tile/ir]
set report [setting REPORT build/analysis/ir_instances.rpt]
set work [setting WORK [file rootname $report]]
set ngspice [setting NGSPICE ngspice]
set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}
set nets {VDD VSS}

# A finite number; Tcl also reads nan and inf as doubles.
proc is_number {value} {
  expr {[string is double -strict $value] && $value == $value && abs($value) < 1e300}
}

# Sign-off's NET.tcl states the inputs of its IR run as "set ::so::NAME
# value" lines. Only those lines are evaluated, in a safe interpreter.
proc read_settings {folder net} {
  set path $folder/$net.tcl
  if {![file exists $path]} {
    stop "$path is missing"
  }
  set interp [interp create -safe]
  $interp eval {namespace eval ::so {}}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {![string match {set ::so::*} $line]} continue
    if {[catch {$interp eval $line} error]} {
      close $file
      stop "$path: [string range $line 0 60]: $error"
    }
  }
  close $file
  set settings {}
  foreach name {net volts watts ohms sources odb} {
    if {[$interp eval info exists ::so::$name]} {
      dict set settings $name [$interp eval set ::so::$name]
    } elseif {$name ne "odb"} {
      stop "$path sets no ::so::$name"
    }
  }
  interp delete $interp

  if {[dict get $settings net] ne $net} {
    stop "$path is the run of net [dict get $settings net]"
  }
  set volts [dict get $settings volts]
  if {![is_number $volts] || $volts <= 0} {
    stop "$path: supply '$volts' is not a voltage"
  }
  set watts [dict get $settings watts]
  if {[catch {dict size $watts}]} {
    stop "$path: the instance powers are not name and value pairs"
  }
  dict for {name value} $watts {
    if {![is_number $value] || $value < 0} {
      stop "$path: power '$value' of $name is not a power"
    }
  }
  return $settings
}

# Reads a drop map, NET.voltage.csv, into a list of {instance terminal
# layer x y voltage}. The header is held to exactly the columns expected
# and every row to six fields with numbers where numbers belong, so that a
# changed format stops the check.
proc read_drop_map {path net supply} {
  if {![file exists $path]} {
    stop "$path is missing"
  }
  set file [open $path]
  set expected "Instance,Terminal,Layer,X location,Y location,Voltage"
  set header [string trimright [gets $file] "\r"]
  if {$header ne $expected} {
    close $file
    stop "$path: columns '$header', expected '$expected'"
  }
  set rows {}
  set line_number 1
  while {[gets $file line] >= 0} {
    incr line_number
    set line [string trimright $line "\r"]
    if {$line eq ""} continue
    set fields [split $line ","]
    set parsed [expr {[llength $fields] == 6}]
    if {$parsed} {
      lassign $fields instance terminal layer x y voltage
      foreach value [list $x $y $voltage] {
        if {![is_number $value]} { set parsed 0 }
      }
    }
    if {!$parsed || $instance eq "" || $terminal ne $net} {
      close $file
      stop "$path line $line_number: unparsed line '$line'"
    }

    # Voltages are absolute, between the rails.
    if {$net eq "VSS" ? ($voltage < -1e-6 || $voltage > $supply / 2) : ($voltage > $supply + 1e-6 || $voltage < $supply / 2)} {
      close $file
      stop "$path line $line_number: $voltage V is not a voltage of $net at a supply of $supply V"
    }
    lappend rows [list $instance $terminal $layer $x $y $voltage]
  }
  close $file
  if {![llength $rows]} {
    stop "$path has no instances"
  }
  return $rows
}

proc drop_of {net supply voltage} {
  expr {$net eq "VSS" ? $voltage : $supply - $voltage}
}

# Sign-off's inputs and drop maps
foreach net $nets {
  dict set cluster_settings $net [read_settings $cluster_ir $net]
  dict set tile_settings $net [read_settings $tile_ir $net]
}
set supply [dict get $cluster_settings VDD volts]
foreach net $nets {
  foreach level {cluster tile} {
    set volts [dict get [set ${level}_settings] $net volts]
    if {$volts != $supply} {
      stop "the $level's $net run is at $volts V and the cluster's VDD run at $supply V"
    }
  }
}

# Macro power. Sign-off's cluster run draws a tile's current only as the
# power that its NET.tcl gives the instance, so without one the drop map
# holds the top's own current alone.
set macro_watts {}
foreach net $nets {
  set watts [dict get $cluster_settings $net watts]
  foreach tile $tiles {
    set power 0.0
    if {[dict exists $watts $tile]} { set power [dict get $watts $tile] }
    if {[dict exists $macro_watts $tile] && [dict get $macro_watts $tile] != $power} {
      stop "$tile has [dict get $macro_watts $tile] W in one net's run of $cluster_ir and $power W in its $net run"
    }
    dict set macro_watts $tile $power
  }
}
set macro_line [format "macro_mw %s, the tiles' power in sign-off's drop map" [join [lmap tile $tiles { format "%s=%.3f" $tile [expr {1000 * [dict get $macro_watts $tile]}] }]]]
puts $macro_line
set idle [lmap tile $tiles { if {[dict get $macro_watts $tile] > 0} continue; set tile }]
if {[llength $idle]} {
  stop "sign-off's drop map was made with no current in $idle: $cluster_ir/VDD.tcl gives [expr {[llength $idle] > 1 ? "them" : "it"}] 0 W, so it holds the top's own current alone"
}

# Tile: its own run's power, and its worst cell, fed ideally at its pins.
set tile_watts {}
set tile_worst {}
foreach net $nets {
  set total 0.0
  dict for {name value} [dict get $tile_settings $net watts] {
    set total [expr {$total + $value}]
  }
  if {$total <= 0} {
    stop "the tile's own $net run in $tile_ir drew no current"
  }
  dict set tile_watts $net $total
  set worst {"" -1.0}
  foreach row [read_drop_map $tile_ir/$net.voltage.csv $net $supply] {
    set drop [drop_of $net $supply [lindex $row 5]]
    if {$drop > [lindex $worst 1]} {
      set worst [list [lindex $row 0] $drop]
    }
  }
  dict set tile_worst $net $worst
}

set signoff_maps {}
foreach net $nets {
  dict set signoff_maps $net [read_drop_map $cluster_ir/$net.voltage.csv $net $supply]
}

# Cluster layout: the database that sign-off read, or for a test a DEF
# with its LEFs.
set cluster_def [setting CLUSTER_DEF ""]
if {$cluster_def eq ""} {
  if {![dict exists $cluster_settings VDD odb]} {
    stop "$cluster_ir/VDD.tcl names no database"
  }
  set cluster_db [dict get $cluster_settings VDD odb]
  foreach net $nets {
    if {![dict exists $cluster_settings $net odb] || [dict get $cluster_settings $net odb] ne $cluster_db} {
      stop "the $net run of $cluster_ir read another database than $cluster_db"
    }
  }
  if {![file exists $cluster_db]} {
    stop "$cluster_db is missing"
  }
  read_db $cluster_db
} else {
  set lefs [concat $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef [setting CLUSTER_LEFS ""]]
  foreach file [concat $lefs $cluster_def] {
    if {![file exists $file]} {
      stop "$file is missing"
    }
  }
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $cluster_def
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Supply pins of each tile, placed. A tile pin is where the top's drop ends.
set pin_boxes {}
foreach tile $tiles {
  set instance [$block findInst $tile]
  if {$instance eq "NULL"} {
    stop "no instance $tile in the cluster"
  }
  set master [$instance getMaster]
  set box [$instance getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  set orient [$instance getOrient]
  if {$orient ni {R0 MY MX R180}} {
    stop "$tile is placed $orient, which this check does not map"
  }
  foreach net $nets {
    set shapes {}
    foreach terminal [$master getMTerms] {
      if {[$terminal getSigType] ne [expr {$net eq "VSS" ? "GROUND" : "POWER"}]} continue
      foreach pin [$terminal getMPins] {
        foreach shape [$pin getGeometry] {
          if {[$shape getTechLayer] eq "NULL"} continue
          set left [expr {$orient in {R0 MX} ? $x0 + [$shape xMin] : $x1 - [$shape xMax]}]
          set right [expr {$orient in {R0 MX} ? $x0 + [$shape xMax] : $x1 - [$shape xMin]}]
          set bottom [expr {$orient in {R0 MY} ? $y0 + [$shape yMin] : $y1 - [$shape yMax]}]
          set top [expr {$orient in {R0 MY} ? $y0 + [$shape yMax] : $y1 - [$shape yMin]}]
          lappend shapes [list [[$shape getTechLayer] getName] $left $bottom $right $top]
        }
      }
    }
    if {![llength $shapes]} {
      stop "$tile has no $net pin"
    }
    dict set pin_boxes $tile $net $shapes
  }
  dict set tile_boxes $tile [list $x0 $y0 $x1 $y1]
}

# Own run of sign-off's analysis. Instances without a power get 0 W, since
# write_pg_spice stops on an instance node that has no current.
file mkdir $work
foreach net $nets {
  set settings [dict get $cluster_settings $net]
  dict for {layer ohms} [dict get $settings ohms] {
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer eq "NULL"} {
      stop "$cluster_ir/$net.tcl: no layer $layer"
    }
    $tech_layer setResistance $ohms
  }
  foreach supply_net [$block getNets] {
    if {[$supply_net getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$supply_net getName] -voltage $supply }
    if {[$supply_net getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$supply_net getName] -voltage 0 }
  }
  set watts [dict get $settings watts]
  foreach instance [$block getInsts] {
    set name [string map {\\ {}} [$instance getName]]
    set power 0.0
    if {[dict exists $watts $name]} { set power [dict get $watts $name] }
    psm::set_inst_power $instance [sta::cmd_scene] $power
  }

  # The solver feeds a net over its block pins. As in sign-off's run, the
  # pins become plain wires and the feed points become the pins.
  set db_net [$block findNet $net]
  if {$db_net eq "NULL"} {
    stop "no net $net in the cluster"
  }
  set wire [odb::dbSWire_create $db_net ROUTED]
  foreach port [$db_net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$db_net getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $db_net feed_$net]
  }
  set pin [odb::dbBPin_create $port]
  foreach source [dict get $settings sources] {
    lassign $source layer rectangle
    if {[$tech findLayer $layer] eq "NULL" || [llength $rectangle] != 4} {
      stop "$cluster_ir/$net.tcl: feed point '$source' is not a layer and a rectangle"
    }
    odb::dbBox_create $pin [$tech findLayer $layer] {*}$rectangle
  }
  $pin setPlacementStatus FIRM

  set own_map $work/$net.voltage.csv
  set deck $work/$net.sp
  if {[catch {
    analyze_power_grid -net $net -voltage_file $own_map
    write_pg_spice -net $net $deck
  } error]} {
    stop "analyze_power_grid on $net: $error"
  }

  # The own run must give every instance the voltage of sign-off's map,
  # which shows that it read the same layout, powers, resistances and feed.
  set expected {}
  foreach row [dict get $signoff_maps $net] {
    dict lappend expected [lindex $row 0]/[lindex $row 1] [lindex $row 5]
  }
  set own {}
  set tile_nodes {}
  foreach row [read_drop_map $own_map $net $supply] {
    lassign $row instance terminal layer x y voltage
    dict lappend own $instance/$terminal $voltage
    if {$instance in $tiles} {
      dict set tile_nodes $instance [list [string tolower $layer] [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $voltage]
    }
  }
  if {[dict size $own] != [dict size $expected]} {
    stop "$net: the own run has [dict size $own] instance pins, sign-off's map $cluster_ir/$net.voltage.csv [dict size $expected]"
  }
  set largest 0.0
  dict for {key voltages} $own {
    if {![dict exists $expected $key] || [llength [dict get $expected $key]] != [llength $voltages]} {
      stop "$net: $key is in the own run but not as often in sign-off's map"
    }
    foreach mine $voltages theirs [dict get $expected $key] {
      set largest [expr {max($largest, abs($mine - $theirs))}]
      if {abs($mine - $theirs) > 2e-6} {
        stop "$net: the own run gives $key $mine V and sign-off's map $theirs V, so its inputs are not sign-off's"
      }
    }
  }
  dict set agreement $net $largest

  # OpenROAD writes the solved voltages of instance pins alone, so the
  # grid's node voltages come from solving its netlist of the same network
  # in ngspice. write_pg_spice gives a ground net's sinks the power net's
  # direction, so they are turned round here.
  set file [open $deck]
  set text [read $file]
  close $file
  regsub -all -line {^\.(SAVE|END|OP)\M.*$} $text "" text
  if {$net eq "VSS"} {
    regsub -all -line {^(I\d+) (\S+) 0 DC } $text {\1 0 \2 DC } text
  }
  set raw $work/$net.raw
  file delete $raw
  set file [open $work/$net.cir w]
  puts $file $text
  puts $file ".options klu"
  puts $file ".control"
  puts $file "set filetype=ascii"
  puts $file "op"
  puts $file "write $net.raw"
  puts $file "quit"
  puts $file ".endc"
  puts $file ".end"
  close $file
  unset text
  set here [pwd]
  cd $work
  set failed [catch {exec timeout 1800 $ngspice -b $net.cir >& $net.ngspice.log} error]
  cd $here
  if {$failed} {
    stop "ngspice on $work/$net.cir: $error (see $work/$net.ngspice.log)"
  }
  if {![file exists $raw]} {
    stop "ngspice wrote no $raw (see $work/$net.ngspice.log)"
  }

  # Node voltages on the tiles' pin layer, and at each tile's own node.
  set pin_layers {}
  foreach tile $tiles {
    foreach shape [dict get $pin_boxes $tile $net] {
      if {[string tolower [lindex $shape 0]] ni $pin_layers} {
        lappend pin_layers [string tolower [lindex $shape 0]]
      }
    }
  }
  set wanted {}
  dict for {tile node} $tile_nodes {
    lassign $node layer x y
    dict set wanted "v(itermnode_${layer}_${x}_$y)" $tile
  }
  set file [open $raw]
  set lines [split [read $file] "\n"]
  close $file
  set variables [lsearch -exact $lines "Variables:"]
  set values [lsearch -exact $lines "Values:"]
  if {$variables < 0 || $values < 0 || ![regexp {^No\. Variables: (\d+)} [lsearch -inline -glob $lines "No. Variables:*"] -> count]} {
    stop "$raw is not an ASCII raw file"
  }
  set pin_nodes {}
  set solved {}
  for {set index 0} {$index < $count} {incr index} {
    set name [lindex [split [lindex $lines [expr {$variables + 1 + $index}]] "\t"] 2]
    set voltage [lindex [lindex $lines [expr {$values + 1 + $index}]] end]
    if {![is_number $voltage]} {
      stop "$raw: no value for $name"
    }
    if {[regexp {^v\(node_([a-z0-9]+)_(-?\d+)_(-?\d+)\)$} $name -> layer x y] && $layer in $pin_layers} {
      dict set pin_nodes $layer "$x $y" $voltage
    } elseif {[dict exists $wanted $name]} {
      dict set solved [dict get $wanted $name] $voltage
    }
  }
  unset lines

  # The netlist's solution must agree with the analysis at the tiles.
  set largest 0.0
  foreach tile $tiles {
    if {![dict exists $tile_nodes $tile] || ![dict exists $solved $tile]} {
      stop "$net: no solved node of $tile in $raw"
    }
    set difference [expr {abs([dict get $solved $tile] - [lindex [dict get $tile_nodes $tile] 3])}]
    set largest [expr {max($largest, $difference)}]
    if {$difference > 1e-5} {
      stop "$net: ngspice gives $tile [dict get $solved $tile] V and the analysis [lindex [dict get $tile_nodes $tile] 3] V"
    }
  }
  dict set netlist_agreement $net $largest
  file delete $deck $work/$net.cir $raw

  # Top's drop at each tile: its worst via landing on the tile's pins.
  set vias {}
  foreach wire [$db_net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL"} { set via [$box getTechVia] }
      lappend vias [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName] \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set landing [open $work/$net.landing.csv w]
  puts $landing "Instance,Layer,X location,Y location,Voltage"
  foreach tile $tiles {
    lassign [dict get $tile_boxes $tile] tile_x0 tile_y0 tile_x1 tile_y1
    set count 0
    set worst ""
    foreach via $vias {
      lassign $via bottom top x y via_x0 via_y0 via_x1 via_y1
      if {$x < $tile_x0 || $x > $tile_x1 || $y < $tile_y0 || $y > $tile_y1} continue
      set landed 0
      foreach shape [dict get $pin_boxes $tile $net] {
        lassign $shape layer x0 y0 x1 y1
        if {$layer eq $bottom && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set landed 1
          break
        }
      }
      if {!$landed} continue
      set layer [string tolower $bottom]
      if {![dict exists $pin_nodes $layer]} {
        stop "$net: ngspice solved no node on $bottom"
      }
      if {[dict exists $pin_nodes $layer "$x $y"]} {
        set voltage [dict get $pin_nodes $layer "$x $y"]
      } else {
        set voltage ""
        dict for {point value} [dict get $pin_nodes $layer] {
          lassign $point node_x node_y
          if {$node_x >= $via_x0 && $node_x <= $via_x1 && $node_y >= $via_y0 && $node_y <= $via_y1} {
            set voltage $value
            break
          }
        }
        if {$voltage eq ""} {
          stop "$net: no solved $bottom node under the $top via at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) on $tile"
        }
      }
      incr count
      puts $landing [format "%s,%s,%.4f,%.4f,%.6f" $tile $bottom [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $voltage]
      set drop [drop_of $net $supply $voltage]
      if {$worst eq "" || $drop > [lindex $worst 0]} {
        set worst [list $drop $bottom $top [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      }
    }
    if {$count == 0} {
      stop "$net: no via of the top lands on a pin of $tile"
    }
    dict set top_drop $tile $net [concat $worst $count]
  }
  close $landing
  unset pin_nodes
}

# Sum at 1.25 times peak. Static drop scales with current: the top's map
# is at the cluster workload's power, and the tile's own drop is scaled
# from its own run's power to the instance's.
set scale 1.25
set limit_pct 3.0
set top_share_pct 1.8
set tile_share_pct 0.6
set worst_pct 0.0
set worst_where ""
set rail_worst {}
set failures {}
set lines {}
foreach tile $tiles {
  foreach net $nets {
    lassign [dict get $top_drop $tile $net] drop bottom top x y count
    set top_mv [expr {1000 * $drop}]
    set ratio [expr {[dict get $macro_watts $tile] / [dict get $tile_watts $net]}]
    set tile_mv [expr {1000 * [lindex [dict get $tile_worst $net] 1] * $ratio}]
    set total_mv [expr {$scale * ($top_mv + $tile_mv)}]
    set pct [expr {$total_mv / (10 * $supply)}]
    lappend lines [format "%-8s %-4s %8.2f %8.2f %-23s %4d %8.2f %6.3f %10.2f %6.2f" \
      $tile $net [expr {1000 * [dict get $macro_watts $tile]}] $top_mv [format "%s (%.3f, %.3f)" $bottom $x $y] $count \
      $tile_mv $ratio $total_mv $pct]
    if {![dict exists $rail_worst $net] || $pct > [lindex [dict get $rail_worst $net] 1]} {
      dict set rail_worst $net [list $tile $pct]
    }
    if {$pct > $worst_pct || $worst_where eq ""} {
      set worst_pct $pct
      set worst_where "$tile $net"
    }
    if {$pct > $limit_pct} {
      lappend failures [format "%s %s %.2f%%, limit %.1f%%" $tile $net $pct $limit_pct]
    }
    dict set shares $tile $net [list [expr {$top_mv / (10 * $supply)}] [expr {$tile_mv / (10 * $supply)}]]

    set nearest ""
    foreach source [dict get $cluster_settings $net sources] {
      lassign [lindex $source 1] source_x0 source_y0 source_x1 source_y1
      set distance [expr {hypot(($source_x0 + $source_x1) / 2.0 / $dbu - $x, ($source_y0 + $source_y1) / 2.0 / $dbu - $y)}]
      if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    dict set feed_distance $tile $net $nearest
  }
}
set place_lines [lmap tile $tiles {
  lassign [dict get $tile_boxes $tile] x0 y0
  format "place %-8s %9.3f %9.3f %-4s feed_VDD %7.2f feed_VSS %7.2f" $tile [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
    [[$block findInst $tile] getOrient] [dict get $feed_distance $tile VDD] [dict get $feed_distance $tile VSS]
}]

file mkdir [file dirname $report]
set file [open $report w]
set out [list stdout $file]
foreach channel $out {
  puts $channel "cluster_ir $cluster_ir"
  puts $channel "tile_ir $tile_ir"
  puts $channel "own_run $work"
  puts $channel "supply_v $supply"
  puts $channel "scale $scale"
  puts $channel $macro_line
  foreach net $nets {
    lassign [dict get $tile_worst $net] cell drop
    puts $channel [format "tile_%s %.2f mV at %s at %.3f mW" $net [expr {1000 * $drop}] $cell [expr {1000 * [dict get $tile_watts $net]}]]
    puts $channel [format "reproduced_%s %.1f uV, largest difference from sign-off's map" $net [expr {1e6 * [dict get $agreement $net]}]]
    puts $channel [format "netlist_%s %.1f uV, largest difference of ngspice from the analysis at the tiles" $net [expr {1e6 * [dict get $netlist_agreement $net]}]]
  }
  puts $channel ""
  puts $channel "Drops in mV at the workload's power: the top's at the worst node under its"
  puts $channel "vias onto the instance's pins (of the vias counted), the tile's own worst"
  puts $channel "scaled by the instance's power over the tile run's (ratio), their sum at"
  puts $channel "$scale times, and that sum in % of the supply."
  puts $channel ""
  puts $channel "instance net  macro_mw   top_mv at                      vias  tile_mv  ratio   total_mv    pct"
  foreach line $lines {
    puts $channel $line
  }
  puts $channel ""
  puts $channel "Placement: lower-left corner in um and orientation, and the distance in um"
  puts $channel "from each net's worst node above to its nearest feed point."
  foreach line $place_lines {
    puts $channel $line
  }
  puts $channel ""
  puts $channel [format "Largest shares at the workload's power, against the plan's %.1f%% top and %.1f%% tile:" $top_share_pct $tile_share_pct]
  foreach net $nets {
    set top_worst [lindex [lsort -real -decreasing [lmap tile $tiles { lindex [dict get $shares $tile $net] 0 }]] 0]
    set tile_largest [lindex [lsort -real -decreasing [lmap tile $tiles { lindex [dict get $shares $tile $net] 1 }]] 0]
    puts $channel [format "share_%s top %.2f%% tile %.2f%%" $net $top_worst $tile_largest]
  }
  puts $channel ""
  dict for {net worst} $rail_worst {
    puts $channel [format "worst_%s %s %.2f%%" $net {*}$worst]
  }
  puts $channel [format "worst %s %.2f%% limit %.1f%%" $worst_where $worst_pct $limit_pct]
}
foreach failure $failures {
  puts "FAIL: $failure"
  puts $file "fail $failure"
}
set status [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts $file "result $status"
close $file
puts [format "IR drop per instance at %.2f x peak: worst %s %.2f%% against %.1f%%: %s" \
  $scale $worst_where $worst_pct $limit_pct $status]
exit [expr {$status ne "PASS"}]
