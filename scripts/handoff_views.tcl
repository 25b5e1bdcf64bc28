# One hand-off view of a level's final database
source flow/load.tcl
# settings of the ECO, the patch and the finish (not keyed by earlier stages)
source flow/${level}_patch_settings.tcl
source flow/eco_fixes.tcl
# the RVT flavour where the patch swaps to it (flow/eco_fixes.tcl)
if {$hold_patch_vt_swap} {
  read_flavor_liberty RVT
}
read_db $build/final.odb
set out $::env(HANDOFF_DIR)
set spef $out/$level.spef

switch $::env(VIEW) {
  parasitics {
    if {$level eq "ppr_cluster"} {
      write_abstract_lef -bloat_occupied_layers $out/$level.lef
    }

    # The flow's extraction, with the kit's via resistances, gives the
    # same SPEF as sign-off's. ASAP7 has one extraction rule set, so this
    # one file stands for SS, TT and FF alike.
    source $platform/setRC.tcl
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
  }

  liberty {
    read_spef $spef

    # Written as flow/views.tcl writes the tile's: without the input
    # driver, with scan enable free, and with no source latency, which
    # write_timing_model would add into every arc.
    set ::env(SDC_VIEW) 1
    set ::clock_tree_built 1
    read_constraints
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib
  }

  sdc {
    read_spef $spef

    # The mode's constraints as sign-off reads them, with scan enable
    # held by case analysis. The port delays count from the register
    # nearest the mean clock arrival, found here at SS on the extracted
    # wires.
    set mode $::env(SIGNOFF_MODE)
    set ::env(FLOW_SDC) 0
    set ::clock_tree_built 1
    utl::teeStringBegin
    read_sdc constraints/$level.sdc
    set log [utl::teeStringEnd]
    if {[regexp {\[WARNING [A-Z]+-[0-9]+\][^\n]*} $log warning]} {
      error "constraints/$level.sdc, mode $mode: $warning"
    }
    write_sdc -no_timestamp $out/${level}_$mode.sdc
  }

  default {
    error "unknown view $::env(VIEW)"
  }
}
