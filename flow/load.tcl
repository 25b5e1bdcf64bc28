# Kit views, settings and constraints of one level
set level $::env(LEVEL)
set build [expr {[info exists ::env(STAGE_DIR)] ? $::env(STAGE_DIR) : "build/$level"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set_thread_count 4

# kit
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
if {$level eq "ppr_cluster"} {
  read_lef build/ppr_tile/ppr_tile.lef
}
source $platform/liberty_suppressions.tcl

# Liberty of one corner, or of several for hold repair across corners
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach view_corner $corners {
  set corner_arg [expr {[llength $corners] > 1 ? [list -corner $view_corner] : {}}]
  foreach vt {LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty {*}$corner_arg $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $view_corner]
    }
  }
  if {$level eq "ppr_cluster"} {
    read_liberty {*}$corner_arg build/ppr_tile/ppr_tile_$view_corner.lib
  }
}
source flow/${level}_settings.tcl

# Reads the level's SDC in the flow's variant. Every warning while reading
# it is fatal, so that a name which matches nothing stops the stage.
proc read_constraints {{file ""}} {
  if {$file eq ""} { set file constraints/$::level.sdc }
  set ::env(FLOW_SDC) 1
  utl::teeStringBegin
  set failed [catch {read_sdc $file} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    utl::error FLW 1 "$file: $message"
  }
  set warnings [regexp -all -inline {\[WARNING [A-Z]+-[0-9]+\][^\n]*} $log]
  if {[llength $warnings]} {
    utl::error FLW 2 "$file: [join $warnings {; }]"
  }
}

proc write_checkpoint {name} {
  write_db $::build/$name.odb
}
