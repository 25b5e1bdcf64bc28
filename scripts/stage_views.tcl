# Netlist and estimated parasitics of a flow stage, in sign-off's folder layout
source flow/load.tcl
# settings of the ECO, the patch and the finish (not keyed by earlier stages)
source flow/${level}_patch_settings.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
set out $::env(OUT)/$level
file mkdir $out/layout $out/parasitics
source flow/eco_fixes.tcl
# the RVT flavour where the patch swaps to it (flow/eco_fixes.tcl)
if {$hold_patch_vt_swap} {
  read_flavor_liberty RVT
}
read_db $build/$stage.odb

# netlist
write_verilog $out/layout/final.v

# Placement estimates, with the flow's wire RC, stand in for extraction.
# They do not change with the corner, so every corner gets the same file.
source $platform/setRC.tcl
if {$signal_wire_layer ne ""} {
  set_wire_rc -signal -layer $signal_wire_layer
}
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement -spef_file $out/parasitics/SS.spef
file copy -force $out/parasitics/SS.spef $out/parasitics/TT.spef
file copy -force $out/parasitics/SS.spef $out/parasitics/FF.spef
