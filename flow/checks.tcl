# Checks that stop a stage: legal placement, connected supplies, constrained endpoints

proc check_stage {} {
  # placement
  check_placement -verbose

  # supplies
  global_connect
  set unconnected {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $unconnected]} {
    utl::error FLW 30 "[llength $unconnected] supply pins unconnected, first [lindex $unconnected 0]"
  }
  check_power_grid -net VDD
  check_power_grid -net VSS

  # Unconstrained endpoints. OpenSTA lists an endpoint that only a
  # set_max_delay bounds (the asynchronous reset) too, so an endpoint
  # with a finite slack passes.
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  set log [utl::teeStringEnd]
  set problems {}
  foreach line [split $log "\n"] {
    if {[string trim $line] eq "" || [regexp {unconstrained endpoints?\.$} $line]} continue
    if {[regexp {^\s+(\S+)$} $line -> name]} {
      set object [get_pins -quiet $name]
      if {$object eq ""} { set object [get_ports -quiet $name] }
      if {$object ne "" && abs([get_property $object slack_max]) < 1e20} continue
    }
    lappend problems [string trim $line]
  }
  if {[llength $problems]} {
    utl::error FLW 31 "check_setup is not clean: [lrange $problems 0 4]"
  }
}

# Hold repair within a share of new buffers. When the share runs out
# (RSZ-0060) the stage goes on, and the misses that are left show in its
# report and in sign-off.
proc repair_hold {margin buffer_percent} {
  if {[catch {repair_timing -hold -hold_margin $margin -max_buffer_percent $buffer_percent} message]} {
    if {![string match *RSZ-0060* $message] && ![string match "*Max buffer count*" $message]} {
      error $message
    }
    utl::warn FLW 32 "hold repair stopped at its buffer share: $message"
  }
}
