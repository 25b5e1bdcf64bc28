# Clock insertion and skew across both levels at one corner
source scripts/flat_session.tcl

set report_dir [setting REPORT_DIR build/analysis/clock_insertion]
file mkdir $report_dir
set report $report_dir/$corner.rpt

# Latencies are nominal. The SDC's OCV derates belong to the slack
# checks, and with them the skew would grow by a tenth of the insertion.
unset_timing_derate

proc arrival {pin {side max}} {
  set time [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    return ""
  }
  return $time
}
proc instance_of {pin} {
  return [file dirname [get_full_name $pin]]
}

# the cluster pin
set source [arrival [sta::get_port_pin_error pin [get_ports clk]]]

# Flops, by level. Insertion is the late arrival, and skew runs from the
# earliest early arrival to the latest late one, as report_clock_latency
# gives it.
set flop_arrival {}
set owner_times {}
set owner_early {}
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set time [arrival $pin]
  set early [arrival $pin min]
  if {$time eq "" || $early eq ""} {
    incr unclocked
    continue
  }
  set instance [instance_of $pin]
  dict set flop_arrival $instance $time
  set owner [expr {[regexp {^(u_tile[0-7])/} $instance -> tile] ? $tile : "top"}]
  dict lappend owner_times $owner $time
  dict lappend owner_early $owner $early
}
if {$unclocked} {
  fail "$unclocked flops get no clock arrival"
}
foreach owner [concat top $tiles] {
  if {![dict exists $owner_times $owner]} {
    puts "FAIL: no clocked flops in $owner"
    exit 1
  }
}

# Tile clock pins. The arrival at a tile's pin is taken at the first cell
# that its clk net reaches inside the tile.
set pin_arrival {}
foreach tile $tiles {
  set times {}
  foreach pin [get_pins -of_objects [get_nets $tile/clk]] {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
    set time [arrival $pin]
    if {$time ne ""} { lappend times $time }
  }
  if {![llength $times]} {
    puts "FAIL: no clock arrival at the pin of $tile"
    exit 1
  }
  dict set pin_arrival $tile [tcl::mathfunc::min {*}$times]
}

# insertion and skew
set latest [tcl::mathfunc::max {*}[concat {*}[dict values $owner_times]]]
set earliest [tcl::mathfunc::min {*}[concat {*}[dict values $owner_early]]]
set total [expr {$latest - $source}]
set skew [expr {$latest - $earliest}]
set pins [dict values $pin_arrival]
set pin_skew [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}]
set to_pin_worst 0.0
set in_tile_worst 0.0
set tile_skew_worst 0.0
set tile_lines {}
foreach tile $tiles {
  set times [dict get $owner_times $tile]
  set to_pin [expr {[dict get $pin_arrival $tile] - $source}]
  set in_tile [expr {[tcl::mathfunc::max {*}$times] - [dict get $pin_arrival $tile]}]
  set tile_skew [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}[dict get $owner_early $tile]]}]
  set to_pin_worst [expr {max($to_pin_worst, $to_pin)}]
  set in_tile_worst [expr {max($in_tile_worst, $in_tile)}]
  set tile_skew_worst [expr {max($tile_skew_worst, $tile_skew)}]
  lappend tile_lines [format "%-8s %10.1f %13.1f %9.1f %7d" $tile $to_pin $in_tile $tile_skew [llength $times]]
}
set top_times [dict get $owner_times top]
lappend tile_lines [format "%-8s %10s %13s %9.1f %7d" top - - \
  [expr {[tcl::mathfunc::max {*}$top_times] - [tcl::mathfunc::min {*}[dict get $owner_early top]]}] [llength $top_times]]

# Strip flops against the tile port registers on the other side of each
# ingress and descriptor bit. Bits without a register on both sides (the
# reserved descriptor bits are constants) are counted apart.
set pairs 0
set unpaired 0
set offset_worst 0.0
set offset_where ""
set tile_offsets {}
set kind_offsets {}
set kind_strip {}
set kind_tile {}
foreach tile $tiles {
  set tile_pairs 0
  foreach boundary [get_pins $tile/*] {
    set port [file tail [get_full_name $boundary]]
    if {![string match ing_* $port] && ![string match desc_* $port]} continue
    set starts {}
    foreach pin [get_fanin -to $boundary -flat -startpoints_only] {
      if {[dict exists $flop_arrival [instance_of $pin]]} { lappend starts [instance_of $pin] }
    }
    set ends {}
    foreach pin [get_fanout -from $boundary -flat -endpoints_only] {
      if {[dict exists $flop_arrival [instance_of $pin]]} { lappend ends [instance_of $pin] }
    }
    if {![llength $starts] || ![llength $ends]} {
      incr unpaired
      continue
    }
    foreach start $starts {
      foreach end $ends {
        set offset [expr {[dict get $flop_arrival $end] - [dict get $flop_arrival $start]}]
        # by kind: the offsets, and the strip's and the tile's arrivals
        set kind [expr {[string match ing_* $port] ? "ingress" : "descriptor"}]
        set strip [expr {$kind eq "ingress" ? $start : $end}]
        set inner [expr {$kind eq "ingress" ? $end : $start}]
        dict lappend kind_offsets $kind $offset
        dict set kind_strip $kind $strip [dict get $flop_arrival $strip]
        dict set kind_tile $kind $inner [dict get $flop_arrival $inner]
        if {![dict exists $tile_offsets $tile]} {
          dict set tile_offsets $tile [list $offset $offset]
        }
        lassign [dict get $tile_offsets $tile] low high
        dict set tile_offsets $tile [list [expr {min($low, $offset)}] [expr {max($high, $offset)}]]
        if {abs($offset) >= abs($offset_worst)} {
          set offset_worst $offset
          set offset_where "$start to $end"
        }
        incr pairs
        incr tile_pairs
      }
    }
  }
  if {$tile_pairs == 0} {
    fail "no register pairs found across the ingress and descriptor pins of $tile"
  }
}

# limits
set limit_to_pin 270.0
set limit_in_tile 290.0
set limit_total 595.0
set plan_total 560.0
set limit_skew 100.0
set plan_tile_skew 40.0
set plan_pin_skew 30.0
set limit_offset 20.0
foreach {figure limit label} [list \
    $to_pin_worst $limit_to_pin "cluster pin to tile pin" \
    $in_tile_worst $limit_in_tile "tile pin to tile flop" \
    $total $limit_total "cluster pin to flop" \
    $skew $limit_skew "skew over all flops" \
    [expr {abs($offset_worst)}] $limit_offset "strip flop to tile port register"] {
  if {$figure > $limit} {
    fail [format "%s %.1f ps, limit %.0f ps" $label $figure $limit]
  }
}

set file [open $report w]
puts $file "corner $corner"
puts $file "mode $mode"
puts $file "tile_netlist $tile_netlist"
puts $file "cluster_netlist $cluster_netlist"
puts $file "tile_spef [expr {$tile_spef eq "" ? "none" : $tile_spef}]"
puts $file "cluster_spef [expr {$cluster_spef eq "" ? "none" : $cluster_spef}]"
puts $file "unannotated_drivers $unannotated"
puts $file "unloaded_drivers_without_parasitics $unloaded"
puts $file "derates none"
puts $file ""
puts $file "level    to_pin_ps tile_to_flop_ps  skew_ps   flops"
foreach line $tile_lines {
  puts $file $line
}
puts $file ""
puts $file [format "cluster_pin_to_tile_pin_ps %.1f limit %.0f" $to_pin_worst $limit_to_pin]
puts $file [format "tile_pin_to_flop_ps %.1f limit %.0f" $in_tile_worst $limit_in_tile]
puts $file [format "cluster_pin_to_flop_ps %.1f limit %.0f plan %.0f" $total $limit_total $plan_total]
puts $file [format "skew_ps %.1f limit %.0f" $skew $limit_skew]
puts $file [format "tile_skew_ps %.1f plan %.0f" $tile_skew_worst $plan_tile_skew]
puts $file [format "tile_pin_skew_ps %.1f plan %.0f" $pin_skew $plan_pin_skew]
puts $file [format "port_register_offset_ps %.1f limit %.0f (%s)" $offset_worst $limit_offset $offset_where]
puts $file "port_register_pairs $pairs"
# the offsets' range at each tile: the early (negative) and late ends
foreach tile $tiles {
  lassign [dict get $tile_offsets $tile] low high
  puts $file [format "port_register_offset_%s_ps %.1f %.1f" $tile $low $high]
}
puts $file "port_bits_without_pair $unpaired"
# By kind: an ingress pair's offset is the tile's register minus the
# strip flop, a descriptor pair's the strip flop minus the tile's
# register; then the clock arrivals of the strip flops and of the tile
# registers in those pairs.
proc spread {values} {
  set values [lsort -real $values]
  set n [llength $values]
  format "%.1f %.1f %.1f" [lindex $values 0] [lindex $values [expr {$n / 2}]] [lindex $values end]
}
dict for {kind values} $kind_offsets {
  puts $file "port_register_offset_${kind}_ps [spread $values] (min median max, [llength $values] pairs)"
  puts $file "strip_arrival_${kind}_ps [spread [dict values [dict get $kind_strip $kind]]] ([dict size [dict get $kind_strip $kind]] flops)"
  puts $file "tile_arrival_${kind}_ps [spread [dict values [dict get $kind_tile $kind]]] ([dict size [dict get $kind_tile $kind]] registers)"
}
close $file

finish $report [format "clock insertion %s: tile pin %.1f ps, in tile %.1f ps, total %.1f ps, skew %.1f ps, strip to port register %.1f ps" \
  $corner $to_pin_worst $in_tile_worst $total $skew $offset_worst]
