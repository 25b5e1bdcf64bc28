# Flat setup and hold of the cluster with every tile's own parasitics
source scripts/flat_session.tcl

set report_dir [setting REPORT_DIR build/analysis/flat_timing]
file mkdir $report_dir
set name ${mode}_$corner
set report $report_dir/$name.rpt

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
if {$setup_wns < 0} {
  fail [format "setup WNS %.1f ps" $setup_wns]
}
if {$hold_wns < 0} {
  fail [format "hold WNS %.1f ps" $hold_wns]
}

# Slew at every cell pin, those behind the tiles' edges too, whose views
# sign-off reads at the top
set slew_violations [sta::max_slew_violation_count]
if {$slew_violations > 0} {
  fail "max slew at $slew_violations pins"
}

set file [open $report w]
puts $file "mode $mode"
puts $file "corner $corner"
puts $file "tile_netlist $tile_netlist"
puts $file "cluster_netlist $cluster_netlist"
puts $file "tile_spef [expr {$tile_spef eq "" ? "none" : $tile_spef}]"
puts $file "cluster_spef [expr {$cluster_spef eq "" ? "none" : $cluster_spef}]"
puts $file "unannotated_drivers $unannotated"
puts $file "unloaded_drivers_without_parasitics $unloaded"
puts $file "partially_annotated_drivers $partially"
puts $file "sdc_warnings [llength $sdc_warnings]"
puts $file [format "setup_wns_ps %.1f" $setup_wns]
puts $file [format "setup_tns_ps %.1f" $setup_tns]
puts $file [format "hold_wns_ps %.1f" $hold_wns]
puts $file "max_slew_violations $slew_violations"
close $file

# worst paths
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  > $report_dir/$name.setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  > $report_dir/$name.hold.txt

report_check_types -max_slew -violators > $report_dir/$name.slew.txt

finish $report [format "flat timing %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, %d slew violations" \
  $mode $corner $setup_wns $setup_tns $hold_wns $slew_violations]
