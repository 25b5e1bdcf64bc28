# SLVT share of the cells of both levels, each tile instance counted
proc setting {name default} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return $default
}
proc stop {message} {
  puts "FAIL: $message"
  exit 1
}

set signoff_out [setting SIGNOFF_OUT build/signoff]
set netlists [list \
  [setting TILE_NETLIST $signoff_out/ppr_tile/layout/final.v] \
  [setting CLUSTER_NETLIST $signoff_out/ppr_cluster/layout/final.v]]
set top ppr_cluster
set report [setting REPORT build/analysis/slvt_share.rpt]
set limit 0.25

# Masters of each module. A gate-level netlist has only declarations,
# continuous assignments and instances, so any other statement stops the
# count rather than being skipped.
set masters {}
foreach netlist $netlists {
  if {![file exists $netlist]} {
    stop "$netlist is missing"
  }
  set file [open $netlist]
  set text [read $file]
  close $file
  regsub -all {//[^\n]*} $text "" text
  regsub -all {/\*.*?\*/} $text "" text
  set module ""
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    while {[regexp {^endmodule\s*(.*)$} $statement -> rest]} {
      set module ""
      set statement $rest
    }
    if {$statement eq ""} continue
    if {[regexp {^module\s+(\S+?)\s*(\(|$)} $statement -> name]} {
      if {[dict exists $masters $name]} {
        stop "$netlist: module $name is defined twice"
      }
      set module $name
      dict set masters $module {}
      continue
    }
    if {$module eq ""} {
      stop "$netlist: statement outside a module: [string range $statement 0 60]"
    }
    if {[regexp {^(input|output|inout|wire|reg|supply0|supply1|tri|assign)\s} $statement]} continue
    if {[regexp {^([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $statement -> master]} {
      dict update masters $module counts {
        dict incr counts $master
      }
      continue
    }
    stop "$netlist: unparsed statement in $module: [string range $statement 0 60]"
  }
}
if {![dict exists $masters $top]} {
  stop "no module $top in [join $netlists {, }]"
}

# Leaf cells under a module, through every instance of a module.
proc leaf_counts {module} {
  set leaves {}
  dict for {master count} [dict get $::masters $module] {
    if {[dict exists $::masters $master]} {
      dict for {leaf leaf_count} [leaf_counts $master] {
        dict incr leaves $leaf [expr {$count * $leaf_count}]
      }
    } else {
      dict incr leaves $master $count
    }
  }
  return $leaves
}

# Fill, decap and tap cells carry no logic and are left out, as in the
# placed cell count of sign-off.
set cells 0
set physical 0
set flavors {L 0 R 0 SL 0}
dict for {master count} [leaf_counts $top] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    incr physical $count
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavor]} {
    stop "$master is neither a kit cell nor a module of the netlists"
  }
  dict incr flavors $flavor $count
  incr cells $count
}
if {$cells == 0} {
  stop "no cells counted"
}
set slvt [dict get $flavors SL]
set share [expr {double($slvt) / $cells}]

# per module
set lines {}
dict for {module counts} $masters {
  set own 0
  set own_slvt 0
  dict for {master count} $counts {
    if {[dict exists $masters $master] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    incr own $count
    if {[string match *_ASAP7_75t_SL $master]} { incr own_slvt $count }
  }
  lappend lines [format "%-12s %8d %8d %6.1f%%" $module $own $own_slvt [expr {$own ? 100.0 * $own_slvt / $own : 0.0}]]
}

file mkdir [file dirname $report]
set file [open $report w]
puts $file "netlists [join $netlists { }]"
puts $file ""
puts $file "module   own_cells     slvt   share"
foreach line $lines {
  puts $file $line
}
puts $file ""
puts $file "cells $cells"
puts $file "lvt_cells [dict get $flavors L]"
puts $file "rvt_cells [dict get $flavors R]"
puts $file "slvt_cells $slvt"
puts $file "physical_cells_left_out $physical"
puts $file [format "slvt_share_pct %.2f limit %.0f" [expr {100 * $share}] [expr {100 * $limit}]]
set status [expr {$share > $limit ? "FAIL" : "PASS"}]
puts $file "result $status"
close $file
puts [format "SLVT share: %d of %d cells, %.2f%% against %.0f%%: %s" $slvt $cells [expr {100 * $share}] [expr {100 * $limit}] $status]
exit [expr {$status ne "PASS"}]
