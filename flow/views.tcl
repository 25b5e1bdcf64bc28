# Tile views for the cluster, one corner per session
source flow/load.tcl

set stage [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "3_place"}]
read_db $build/$stage.odb

# Written without the input driver, which write_timing_model would count
# into every arc, and with scan enable free so that both capture and
# shift arcs are in the model.
set ::env(SDC_VIEW) 1
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}
read_constraints
source $platform/setRC.tcl
if {$stage eq "final"} {
  extract_routed $build/${level}_$corner.spef
} else {
  estimate_parasitics -placement
}

# write_timing_model includes the source latency in the model
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner $build/${level}_$corner.lib

# Input slew limit
# write_timing_model gives the pins no max_transition, so the top's
# repair and sign-off would leave the slew at the tile's edge unchecked.
# Each input drives a hold or input buffer a few um inside, so the pin
# gets the kit's limit for those cells (320 ps at every corner). In run
# 026 the top reached 789 ps at u_tile7/rst_n, a net of about 250 um on
# M2 and M4, and up to 615 ps on upper tiles' ingress bits that climb a
# side channel on M3.
set input_max_transition 320
set inputs {}
foreach port [all_inputs] {
  dict set inputs [get_full_name $port] 1
}
set file [open $build/${level}_$corner.lib]
set lines [split [read $file] "\n"]
close $file
set text {}
set pin ""
set limited 0
foreach line $lines {
  lappend text $line
  if {[regexp {^(\s*)pin\("([^"]+)"\) \{} $line -> indent pin]} continue
  if {$pin ne "" && [dict exists $inputs $pin] && [string trim $line] eq "direction : input;"} {
    lappend text "$indent  max_transition : $input_max_transition;"
    incr limited
  }
  set pin ""
}
if {$limited != [dict size $inputs]} {
  utl::error FLW 95 "$limited of [dict size $inputs] inputs limited in $build/${level}_$corner.lib"
}
set file [open $build/${level}_$corner.lib w]
puts -nonewline $file [join $text "\n"]
close $file
puts "Views: max_transition $input_max_transition on $limited input pins"
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
