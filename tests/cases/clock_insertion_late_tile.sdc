# Cluster constraints with 250 ps more on the clock wire into u_tile3
source constraints/ppr_cluster.sdc
foreach load [get_pins -of_objects [get_nets u_tile3/clk] -filter "direction == input"] {
  foreach driver [get_fanin -to $load -flat -pin_levels 1] {
    if {$driver ne $load} {
      set_assigned_delay -net -from $driver -to $load 250
    }
  }
}
