# Flat session of the cluster at one corner and mode, tiles from their own netlist
sta::set_thread_count 4
suppress_msg 1212

proc setting {name default} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return $default
}

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

set corner [setting CORNER SS]
set mode [setting SIGNOFF_MODE func]
set signoff_out [setting SIGNOFF_OUT build/signoff]
set tile_netlist [setting TILE_NETLIST $signoff_out/ppr_tile/layout/final.v]
set cluster_netlist [setting CLUSTER_NETLIST $signoff_out/ppr_cluster/layout/final.v]
set tile_spef [setting TILE_SPEF $signoff_out/ppr_tile/parasitics/$corner.spef]
set cluster_spef [setting CLUSTER_SPEF $signoff_out/ppr_cluster/parasitics/$corner.spef]
set sdc [setting SDC constraints/ppr_cluster.sdc]
# the three flavours: the patch swaps cells to RVT for hold
set vts [setting VTS {LVT SLVT RVT}]
set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}
set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(SIGNOFF_MODE) $mode

# Liberty, as the flow and its patch read it
set liberty {}
foreach vt $vts {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    lappend liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
  }
}

# every input present
foreach file [concat $liberty [list $tile_netlist $cluster_netlist $sdc] $tile_spef $cluster_spef] {
  if {![file exists $file]} {
    puts "FAIL: $file is missing"
    exit 1
  }
}

foreach file $liberty {
  read_liberty $file
}

# The cluster's netlist names ppr_tile without defining it, so the tile's
# own netlist gives the module behind u_tile0 to u_tile7. Taps, decaps
# and fill have no Liberty and become black boxes, and any other cell
# without a model stops the session.
sta::redirect_string_begin
set link_failed [catch {
  read_verilog $tile_netlist
  read_verilog $cluster_netlist
  link_design ppr_cluster
} linked]
set link_log [sta::redirect_string_end]
set missing {}
foreach {line master} [regexp -all -inline -line {module (\S+) not found} $link_log] {
  dict incr missing $master
}
foreach line [split $link_log "\n"] {
  if {$line ne "" && ![regexp {module (\S+) not found} $line]} { puts $line }
}
dict for {master count} $missing {
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    puts "FAIL: no model for $master"
    exit 1
  }
  puts "note: $master has no Liberty and is linked as a black box"
}
if {$link_failed || !$linked} {
  puts "FAIL: ppr_cluster did not link: $linked"
  exit 1
}
foreach tile $tiles {
  if {[llength [get_cells -quiet $tile/*]] == 0} {
    puts "FAIL: $tile has no cells after linking"
    exit 1
  }
}

# Parasitics. An empty setting reads none (netlists of a placed stage),
# and the session then fails however its slack comes out.
if {$cluster_spef eq ""} {
  fail "no parasitics read for the cluster"
} else {
  read_spef $cluster_spef
}
if {$tile_spef eq ""} {
  fail "no parasitics read for the tiles"
} else {
  foreach tile $tiles {
    read_spef -path $tile $tile_spef
  }
}

# Constraints, with the tree taken as built. Every warning while reading
# the SDC is a failure.
set ::clock_tree_built 1
sta::redirect_string_begin
set sdc_failed [catch {read_sdc $sdc} sdc_message]
set sdc_log [sta::redirect_string_end]
puts -nonewline $sdc_log
if {$sdc_failed} {
  fail "$sdc: $sdc_message"
}
set sdc_warnings [regexp -all -inline -line {^Warning.*$} $sdc_log]
foreach warning $sdc_warnings {
  fail "$sdc: $warning"
}
foreach clock [all_clocks] {
  if {![$clock is_propagated]} {
    set_propagated_clock $clock
  }
}

# Parasitic annotation. A driver whose net has no load (a buffer that
# repair left dangling) is counted apart, since sign-off asks parasitics
# of every loaded net.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set counts {}
set unannotated 0
set partially 0
set unloaded 0
set kind ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
    dict set counts $kind $count
    continue
  }
  set name [string trim $line]
  if {$name eq "" || $kind eq ""} continue
  set pin [sta::find_pin $name]
  if {$pin ne "NULL" && $pin ne "" && [llength [get_fanout -from $pin -flat -pin_levels 1]] <= 1} {
    incr unloaded
    continue
  }
  if {$kind eq "unannotated"} {
    if {$unannotated < 10} { puts "unannotated: $name" }
    incr unannotated
  } else {
    if {$partially < 10} { puts "partially annotated: $name" }
    incr partially
  }
}
if {[dict size $counts] != 2} {
  puts "FAIL: report_parasitic_annotation gave no counts"
  exit 1
}
puts "drivers without parasitics: $unannotated loaded, $unloaded without a load; partially annotated: $partially"
if {$unannotated > 0} {
  fail "$unannotated drivers have no parasitics"
}
if {$partially > 0} {
  fail "$partially drivers are partially annotated"
}

# Closes a check: the report file, the summary line and the exit code.
proc finish {report summary} {
  set status [expr {[llength $::failures] ? "FAIL" : "PASS"}]
  set file [open $report a]
  foreach failure $::failures {
    puts $file "fail $failure"
  }
  puts $file "result $status"
  close $file
  puts "$summary: $status"
  exit [expr {$status ne "PASS"}]
}
