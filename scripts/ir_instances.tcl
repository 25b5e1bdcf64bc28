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
set platform $::env(FLOW_HOME)/platforms/asap7
set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}
set nets {VDD VSS}

# Cluster layout: the routed database that sign-off reads, or for a test
# a DEF with its LEFs.
set cluster_def [setting CLUSTER_DEF ""]
if {$cluster_def eq ""} {
  set cluster_db [setting CLUSTER_DB build/ppr_cluster/final.odb]
  if {![file exists $cluster_db]} {
    stop "$cluster_db is missing"
  }
  read_db $cluster_db
} else {
  set lefs [concat $platform/lef/asap7_tech_1x_201209.lef [setting CLUSTER_LEFS ""]]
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
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_box [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set boxes {}
foreach tile $tiles {
  set instance [$block findInst $tile]
  if {$instance eq "NULL"} {
    stop "no instance $tile in the cluster"
  }
  set box [$instance getBBox]
  dict set boxes $tile [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Supply of the power corner, which sign-off takes as the typical one.
set power_corner [setting POWER_CORNER TT]
set liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${power_corner}_nldm_220122.lib.gz
if {![file exists $liberty]} {
  stop "$liberty is missing"
}
set file [open $liberty]
zlib push gunzip $file
set header [read $file 20000]
close $file
if {![regexp {voltage_map\s*\(\s*VDD\s*,\s*([0-9.]+)\s*\)} $header -> supply]} {
  stop "no VDD in the voltage map of $liberty"
}

# Reads NET.voltage.csv into a list of {layer x y drop}. The header is
# held to exactly the columns expected, and every row to six fields with
# numbers where numbers belong, so that a changed format stops the check.
proc read_drops {folder net} {
  set path $folder/$net.voltage.csv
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
  set nodes {}
  set line_number 1
  set highest -1e9
  set lowest 1e9
  while {[gets $file line] >= 0} {
    incr line_number
    set line [string trimright $line "\r"]
    if {$line eq ""} continue
    set fields [split $line ","]
    if {[llength $fields] != 6} {
      close $file
      stop "$path line $line_number: [llength $fields] fields: $line"
    }
    lassign $fields instance terminal layer x y voltage
    foreach value [list $x $y $voltage] {
      if {![string is double -strict $value]} {
        close $file
        stop "$path line $line_number: '$value' is not a number"
      }
    }
    set highest [expr {max($highest, $voltage)}]
    set lowest [expr {min($lowest, $voltage)}]
    set drop [expr {$net eq "VSS" ? $voltage : $::supply - $voltage}]
    lappend nodes [list $layer $x $y $drop]
  }
  close $file
  if {![llength $nodes]} {
    stop "$path has no nodes"
  }

  # Voltages must be absolute, with the feed points at the rail.
  set margin [expr {0.1 * $::supply}]
  if {$net eq "VSS" && ($lowest < -1e-6 || $lowest > $margin)} {
    stop "$path: lowest voltage $lowest V, not near 0 V"
  }
  if {$net ne "VSS" && ($highest > $::supply + 1e-6 || $highest < $::supply - $margin)} {
    stop "$path: highest voltage $highest V, not near the supply of $::supply V"
  }
  return $nodes
}

# Tile: its own worst drop, fed at its pins.
set tile_drop {}
foreach net $nets {
  set worst 0.0
  foreach node [read_drops $tile_ir $net] {
    set worst [expr {max($worst, [lindex $node 3])}]
  }
  dict set tile_drop $net $worst
}

# Cluster: the worst drop on the layers that join the tile (its M6 pins
# and the M7 straps down to them) inside each instance's box.
set join_layers {M6 M7}
set cluster_drop {}
foreach net $nets {
  set nodes [read_drops $cluster_ir $net]
  lassign $die_box die_x0 die_y0 die_x1 die_y1
  foreach node $nodes {
    lassign $node layer x y drop
    if {$x < $die_x0 - 0.01 || $x > $die_x1 + 0.01 || $y < $die_y0 - 0.01 || $y > $die_y1 + 0.01} {
      stop "$cluster_ir/$net.voltage.csv: node at ($x, $y) lies outside the die"
    }
  }
  set joining {}
  foreach node $nodes {
    if {[lindex $node 0] in $join_layers} { lappend joining $node }
  }
  foreach tile $tiles {
    lassign [dict get $boxes $tile] x0 y0 x1 y1
    set count 0
    set worst 0.0
    foreach node $joining {
      lassign $node layer x y drop
      if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
      incr count
      set worst [expr {max($worst, $drop)}]
    }
    if {$count == 0} {
      stop "$cluster_ir/$net.voltage.csv: no $join_layers node inside $tile"
    }
    dict set cluster_drop $tile $net $worst
  }
}

# Static drop scales with current, and the sign-off runs are at the peak
# workload's power.
set scale 1.25
set limit_pct 3.0
set worst_pct 0.0
set worst_where ""
set rail_worst {}
set failures {}
set lines {}
foreach tile $tiles {
  foreach net $nets {
    set top_mv [expr {1000 * [dict get $cluster_drop $tile $net]}]
    set tile_mv [expr {1000 * [dict get $tile_drop $net]}]
    set total_mv [expr {$scale * ($top_mv + $tile_mv)}]
    set pct [expr {$total_mv / (10 * $supply)}]
    lappend lines [format "%-8s %-4s %8.2f %8.2f %10.2f %6.2f" $tile $net $top_mv $tile_mv $total_mv $pct]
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
  }
}

file mkdir [file dirname $report]
set file [open $report w]
puts $file "cluster_ir $cluster_ir"
puts $file "tile_ir $tile_ir"
puts $file "supply_v $supply ($power_corner)"
puts $file "scale $scale"
puts $file ""
puts $file "Drops in mV at the workload's power (cluster grid at the instance's pins,"
puts $file "tile's own worst), their sum at $scale times, and that sum in % of the supply."
puts $file ""
puts $file "instance net   top_mv  tile_mv  total_mv    pct"
foreach line $lines {
  puts $file $line
}
puts $file ""
dict for {net worst} $rail_worst {
  puts $file [format "worst_%s %s %.2f%%" $net {*}$worst]
}
puts $file [format "worst %s %.2f%% limit %.1f%%" $worst_where $worst_pct $limit_pct]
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
