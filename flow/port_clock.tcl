# Clock arrival at the tile's port registers, one corner per session, for
# the top's clock tree (flow/clock_branches.tcl). The specification's
# clock tree section balances the strip flops to the tile port registers
# that they talk to; the timing view gives only the tile's earliest and
# latest flop, while the registers behind the ingress and descriptor
# ports are clocked at different times by the tile's own tree. For each
# such port this writes how much earlier than the tile's latest flop the
# register behind it is clocked. The tile is read as views.tcl reads it
# (its routed database and the corner's extracted parasitics, no input
# driver, no source latency), so that the figures count from the same
# latest flop as the view's max_clock_tree_path.
source flow/load.tcl

read_db $build/final.odb
set ::env(SDC_VIEW) 1
set ::clock_tree_built 1
read_constraints
set spef $build/${level}_$corner.spef
if {![file exists $spef]} {
  utl::error FLW 101 "$spef is missing: the tile's views of $corner are written first"
}
read_spef $spef
set_clock_latency -source 0 [all_clocks]

proc clock_arrival {register} {
  set pin [get_pins -quiet [get_full_name $register]/CLK]
  if {$pin eq ""} {
    utl::error FLW 102 "[get_full_name $register] has no CLK pin"
  }
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    utl::error FLW 103 "[get_full_name $register] gets no clock arrival"
  }
  return $time
}

# the tile's latest flop
set latest ""
foreach pin [all_registers -edge_triggered -clock_pins] {
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || abs($time) > 1e6} continue
  if {$latest eq "" || $time > $latest} { set latest $time }
}
if {$latest eq ""} {
  utl::error FLW 104 "no clocked flops in the tile"
}

# every ingress and descriptor port, and the registers behind it
set lines {}
set ports 0
foreach port [get_ports {ing_* desc_*}] {
  set name [get_full_name $port]
  if {[get_property $port direction] eq "input"} {
    set pins [get_fanout -from $port -flat -endpoints_only]
  } else {
    set pins [get_fanin -to $port -flat -startpoints_only]
  }
  set times {}
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    if {![[[sta::sta_to_db_inst $cell] getMaster] isSequential]} continue
    lappend times [clock_arrival $cell]
  }
  # a descriptor bit without a register (a constant) pairs with nothing
  if {![llength $times]} continue
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  lappend lines [format "%s %.1f %d" $name [expr {$latest - $mean}] [llength $times]]
  incr ports
}
if {!$ports} {
  utl::error FLW 105 "no ingress or descriptor port reaches a register"
}

set file [open $build/${level}_port_clock_$corner.txt w]
puts $file "# Written by flow/port_clock.tcl from $build/final.odb and $spef."
puts $file "# Corner $corner. Each line: port, how much earlier than the tile's latest"
puts $file "# flop ([format %.1f $latest] ps after the clock pin) the registers behind it are"
puts $file "# clocked on average (ps), and how many registers that is."
puts $file [join $lines "\n"]
close $file
puts "Port clock: $ports ports, latest flop [format %.1f $latest] ps"
