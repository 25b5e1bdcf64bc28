# Worst input-pin slew of each long signal net of a level, at the
# session's corner, for comparing the global route's estimate with the
# extracted wires (run record 026). Not a check: it writes a list.
#
#   LEVEL=ppr_cluster CORNERS=SS STAGE=5_1_global_route OUT=FILE openroad -no_init -exit scripts/long_net_slew.tcl
#   LEVEL=ppr_cluster CORNERS=SS STAGE=5_route OUT=FILE openroad -no_init -exit scripts/long_net_slew.tcl
#
# At 5_1_global_route the repaired database is routed globally again (a
# guide file gives the router no parasitics) and estimated as the flow
# does; at 5_route and later it is extracted with the kit's rules. Each
# line: net, span of its pins (um, half perimeter), worst slew (ps), pin.
source flow/load.tcl
set stage $::env(STAGE)
set out_file $::env(OUT)
set min_span [expr {[info exists ::env(MIN_SPAN)] ? $::env(MIN_SPAN) : 80.0}]
read_db $build/$stage.odb
set ::clock_tree_built 1
read_constraints
set_wire_estimates
set_global_routing_layers
if {[string match 5_1_* $stage]} {
  global_route -congestion_iterations $congestion_iterations {*}$global_route_options
  estimate_parasitics -global_routing
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $out_file w]
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set box [$net getTermBBox]
  if {$box eq "NULL"} continue
  set span [expr {([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / double($dbu)}]
  if {$span < $min_span} continue
  set worst 0.0
  set where ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} continue
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      utl::error FLW 92 "no slew at [get_full_name $pin]"
    }
    if {$slew > $worst} {
      set worst $slew
      set where [get_full_name $pin]
    }
  }
  puts $out [format "%s %.1f %.1f %s" [$net getName] $span $worst $where]
  incr count
}
close $out
if {$count == 0} {
  utl::error FLW 93 "no net spans $min_span um at $stage"
}
puts "Long nets: $count written to $out_file"
