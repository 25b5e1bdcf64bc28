# Hand-off views of both levels
package require json

set handoff $::env(HANDOFF)
set source $::env(HANDOFF_SOURCE)
set record [expr {[info exists ::env(HANDOFF_RECORD)] ? $::env(HANDOFF_RECORD) : ""}]
set levels {ppr_tile ppr_cluster}

# Files copied as built, by their name in the build folder and in the hand-off
set copies {
  ppr_tile {final.gds ppr_tile.gds final.v ppr_tile.v ppr_tile.lef ppr_tile.lef
            ppr_tile_SS.lib ppr_tile_SS.lib ppr_tile_TT.lib ppr_tile_TT.lib ppr_tile_FF.lib ppr_tile_FF.lib}
  ppr_cluster {final.gds ppr_cluster.gds final.v ppr_cluster.v}
}

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# inputs
set missing 0
foreach level $levels {
  foreach name [concat [dict keys [dict get $copies $level]] final.odb] {
    if {![file isfile $source/$level/$name]} {
      puts "FAIL: $source/$level/$name is missing"
      set missing 1
    }
  }
  if {[file normalize $handoff/$level] eq [file normalize $source/$level]} {
    fail "the hand-off folder $handoff/$level is the build folder"
  }
}
if {$record ne "" && ![file isfile $record]} {
  puts "FAIL: $record is missing"
  set missing 1
}
if {$missing} {
  exit 1
}

# The tile's views and the cluster's layout must be the files that the
# cluster's sign-off read, which its record lists by their paths in the
# configuration, with SHA-256 sums.
set judged {ppr_tile/ppr_tile.lef ppr_tile/ppr_tile_SS.lib ppr_tile/ppr_tile_TT.lib ppr_tile/ppr_tile_FF.lib
            ppr_tile/final.gds ppr_cluster/final.odb ppr_cluster/final.gds}
if {$record ne ""} {
  set channel [open $record]
  set report [json::json2dict [read $channel]]
  close $channel
  set inputs [dict get $report inputs]
  set differ 0
  foreach name $judged {
    if {![dict exists $inputs build/$name]} {
      puts "FAIL: $record lists no build/$name"
      set differ 1
    } elseif {[lindex [exec sha256sum $source/$name] 0] ne [dict get $inputs build/$name]} {
      puts "FAIL: $source/$name is not the file that the cluster's sign-off read ($record)"
      set differ 1
    }
  }
  if {$differ} {
    exit 1
  }
  set judgement "the tile's LEF, Liberty and GDS and the cluster's database and GDS are the files in $record (verdict [dict get $report verdict])"
} else {
  set judgement "not compared with a sign-off record"
  puts "NOTE: the tile's views were not compared with the cluster's sign-off record"
}

# One OpenROAD session; its log is kept and its output must appear.
proc session {level view outputs args} {
  set name [join [list $level $view {*}[lmap setting $args { lindex [split $setting =] 1 }]] _]
  set log $::handoff/logs/$name.log
  set start [clock seconds]
  foreach output $outputs {
    file delete $::handoff/$level/$output
  }
  if {[catch {exec env LEVEL=$level STAGE_DIR=$::source/$level HANDOFF_DIR=$::handoff/$level \
                 TILE_VIEW_DIR=$::handoff/ppr_tile VIEW=$view {*}$args \
                 openroad -no_init -exit scripts/handoff_views.tcl >& $log}]} {
    puts [exec tail -n 20 $log]
    fail "$name: the session failed, see $log"
  }
  foreach output $outputs {
    if {![file size $::handoff/$level/$output]} {
      fail "$name: $::handoff/$level/$output was not written, see $log"
    }
    dict lappend ::written $level $output
  }
  puts "$name: $outputs, [expr {[clock seconds] - $start}] s"
}

file mkdir $handoff/logs {*}[lmap level $levels { string cat $handoff/ $level }]
foreach level $levels {
  file delete $handoff/$level/MANIFEST.txt
}

# copies
set written {}
foreach level $levels {
  dict for {name copy} [dict get $copies $level] {
    file copy -force $source/$level/$name $handoff/$level/$copy
    dict lappend written $level $copy
  }
}

# tile: parasitics and modes
session ppr_tile parasitics ppr_tile.spef
foreach mode {func shift} {
  session ppr_tile sdc ppr_tile_$mode.sdc SIGNOFF_MODE=$mode
}

# Cluster: abstract, parasitics, a timing model per corner and the modes.
# Every session reads the tile's views from the hand-off folder.
session ppr_cluster parasitics {ppr_cluster.lef ppr_cluster.spef}
foreach corner {SS TT FF} {
  session ppr_cluster liberty ppr_cluster_$corner.lib CORNER=$corner SIGNOFF_MODE=func
}
foreach mode {func shift} {
  session ppr_cluster sdc ppr_cluster_$mode.sdc SIGNOFF_MODE=$mode
}

# manifests
set commit [exec git rev-parse HEAD]
if {[exec git status --porcelain --untracked-files=no] ne ""} {
  append commit -dirty
}
foreach level $levels {
  set channel [open $handoff/$level/MANIFEST.txt w]
  puts $channel "$level hand-off views"
  puts $channel "commit: $commit"
  puts $channel "source: $source/$level"
  puts $channel "sign-off: $judgement"
  puts $channel "parasitics: $level.spef for SS, TT and FF (one extraction rule set in the kit)"
  puts $channel ""
  foreach file [lsort [dict get $written $level]] {
    set sum [lindex [exec md5sum $handoff/$level/$file] 0]
    puts $channel [format "%-24s %12d  %s" $file [file size $handoff/$level/$file] $sum]
  }
  close $channel
  puts "$handoff/$level/MANIFEST.txt"
}
