# Final database, netlist and DEF for sign-off and stream-out
source flow/load.tcl
# settings of the ECO, the patch and the finish (not keyed by earlier stages)
source flow/${level}_patch_settings.tcl
source flow/checks.tcl
source flow/blocks.tcl

# The patch's database, unless its route left more router markers than
# the ECO's database has, or an earlier one (FINISH_SOURCE) for a first
# look at sign-off while the later stages run. The patch's route on a
# routed top did not converge twice: 785 markers against the ECO's 8
# (run 022) and 189 against 11 (run 023), and sign-off took the ECO
# database both times.
proc marker_count {file} {
  if {![file exists $file]} {
    utl::error FLW 78 "no marker report $file"
  }
  set handle [open $file]
  set count [llength [regexp -all -inline {violation type} [read $handle]]]
  close $handle
  return $count
}
if {[info exists ::env(FINISH_SOURCE)]} {
  set source $::env(FINISH_SOURCE)
} else {
  set round [expr {[info exists ::env(PATCH_ROUND)] ? $::env(PATCH_ROUND) : 1}]
  set source 6_${round}_patch
  set patch_markers [marker_count $build/${source}_drc.rpt]
  set eco_markers [marker_count [expr {$eco_reroute ? "$build/6_eco_drc.rpt" : "$build/5_route_drc.rpt"}]]
  if {$patch_markers > $eco_markers} {
    utl::warn FLW 79 "the patch left $patch_markers router markers against the ECO's $eco_markers: finishing from the ECO's database"
    set source 6_eco
  }
}
puts "Finish from $source"
source flow/eco_fixes.tcl
# the RVT flavour where the patch swaps to it (flow/eco_fixes.tcl)
if {$hold_patch_vt_swap} {
  read_flavor_liberty RVT
}
read_db $build/$source.odb

# Pads narrowed here too, for a database floorplanned before the
# floorplan did it
puts "Grid vias narrowed for their M5 pad: [narrow_m5_pads]"

set ::clock_tree_built 1
read_constraints
global_connect
check_stage

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [list TAPCELL* FILLER* DECAP*] $build/final.v
write_verilog -include_pwr_gnd -remove_cells [list TAPCELL* FILLER* DECAP*] $build/final_pg.v
