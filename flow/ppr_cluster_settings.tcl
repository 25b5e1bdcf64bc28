# Cluster floorplan and flow settings

# tile array
set columns 4
set channel 12.0
set south_strip 15.0
set north_strip 10.0
set west_strip 30.0
set east_margin 5.0
set core_margin 1.08
set lower_orientation R0
set upper_orientation MY

# pins
set ingress_layers {M5 M3}
set descriptor_layer M5
set west_layer M4
set clock_layer M5

# rows
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
# The south strip's top rail lies on the lower tiles' edge, where pdngen
# can't put via stacks, so its row hung on a rail fed from far away (VSS
# 20.5 mV there against 12.8 mV one row below, run 014). Rows that end
# within 0.1 um of a tile's upper or lower edge are left out, which takes
# that row and the one under each upper tile.
set tile_row_halo 0.1
# Over each tile's descriptor pins, and this far past the outer ones,
# rows that start within 1 um of the tile's north edge are left out
# (flow/cluster_floorplan.tcl), so that no rail and no stack lies in
# front of those pins. The first two rails over the pins had kept 7 or 8
# stacks over a tile's width against 14 or 15 on the rest (runs 018 and
# 021). By the flow's own static IR method at the clock tree (uniform
# activity, which reads about 0.5 to 0.65 of sign-off's drop) the north
# strip's worst went from 14.0 mV (run 021) to 5.5 mV (run 022).
set descriptor_row_gap 1.0
set descriptor_row_margin 1.0

# Power grid. Each 20 um bump pad must cover at least two straps of its
# own net on M9. The strips' current reaches them sideways over M8 from
# bumps 100 um apart, which gave most of the south strip's drop of
# 18.3 mV with straps of 1.6 um every 8 um (run 011), so M8 and M9 take
# the widest strap that the kit allows (2.0 um) every 6 um, 1.7 times the
# conductance. M7 stays within 15% of its tracks over a tile.
set bump_pitch 50.0
set bump_origin 25.0
set bump_pad 20.0
set m7_width 0.544
set m7_pitch 8.64
set m8_width 2.0
set m9_width 2.0
set top_strap_pitch 6.0
# The south strip's drivers drew up to 0.22 mA from one 8.64 um rail
# segment between M7 straps (VSS 18.4 mV halfway along it, run 014). Two
# more straps a net in the strip leave 2.88 um between a net's straps
# there (VSS 11.7 mV, VDD 9.4 mV on run 014's placement, at 0.288 um).
# They are 0.16 um wide (the kit's next width under 0.288): at 0.288 they
# took 5.5 of the 135 M7 tracks in each 8.64 um apiece in the strip, where
# the upper tiles' ingress crossings climb to M7, and the global route had
# 5 overflow on M6 in two gcells just inside tile 0, where two crossings
# to tile 1 stepped sideways onto the tile (run 019). At 0.16 um each
# takes 3.5 tracks; a strap's own drop is a small share of the rails'.
set strip_m7_width 0.16

# Pin exits at the tiles' edges, kept clear of the grid's via stacks
# (flow/cluster_floorplan.tcl): depth out from the edge and half width
# across the pin, um. Stacks 0.42 um and more from a pin's end left no
# router markers in run 015.
set pin_exit_depth 0.6
set pin_exit_half_width 0.1
# M7 closed this far inside each tile's configuration edge, um: 5 of the
# 9 M7 tracks of the gcell column on the edge lie inside the tile there.
set tile_edge_m7_keepout 0.45

# routing
set min_routing_layer M2
set max_routing_layer M7
# The top's clock trunks run hundreds of um, and on the lower layers that
# the router gave them they came out 50 to 100 ps slower than estimated,
# unequally between branches (hold -473 ps at global route, run 010).
# They are kept on M6 and M7 and estimated with M6.
set min_clock_layer M6
set layer_adjustment 0.25
# Horizontal wires share the 12 um channel between the rows, which the
# flat 0.25 left over capacity (run 010), so M4 and M6 keep little in
# reserve. Over the tiles M7 carries the 521 crossings of each tile next
# to power straps that take 13% of it, and with 15% in reserve crossings
# turned sideways over the tile, where nothing runs that way (run 011).
#
# The router takes M7 for a transition layer (its via is wider than 80%
# of the track pitch) and halves M7's capacity over every obstruction on
# M6 that spans gcells, which over a tile is the whole tile. The 521
# crossings of a tile then found about four tracks per gcell where they
# need five, and went round by the channels: 255 overflow and 1,012 mm
# of wire on run 014's placement, against none and 737 mm with M7's count
# doubled. Nothing over a tile drops to M6, so M7's adjustment of -0.9
# gives most of it back there. It also doubles M7's count in the strips
# and channels, where M3 and M5 carry most of the vertical wiring.
set layer_adjustments {M4 0.05 M5 0.15 M6 0.05 M7 -0.9}
# That doubling also counts twice the real tracks beside the lower tiles'
# east edges, where the crossings to the upper tiles bunch. Run 025's
# global route put 12 or 13 M7 wires through gcell columns of 8.9 tracks
# there, and the detailed route left 13 shorts along whole crossings,
# two nets on one track. With M7 at 0.5 over the channel east of each
# lower tile, from 1 um inside its edge, the crossings over the channels
# at the three inner edges fitted their tracks and those shorts did not
# come back (run record 027); the east margin's column, which that trial
# covered only in part, kept one.
set tile_edge_m7_adjustment 0.5
set tile_edge_m7_reach 1.0
# The top's first pass is routed with whatever overflow is left after
# 20 rounds, so that detailed routing and sign-off show every miss; the
# ingress strips hold the hold buffers of run 007.
set global_route_spare_layer M8
set congestion_iterations 20
set global_route_options -allow_congestion
# Repair at global route, on the placement's repair with the kit's
# average wire (run 011's placement used M7's and left the global route
# 1,072 slew pins to repair).
set global_route_repair 1
# no buffer removal in the repair at global route (GRT-0228, run 016;
# flow/global_route.tcl)
set global_route_buffer_removal 0
# Repair at global route works to a slew limit 45% under the kit's and
# a capacitance limit 10% under it. Run 015 came out of routing with 84
# slew pins over 320 ps at SS, on 47 nets that the repair had left
# because the estimate read them under the limit. On the routed netlist
# their extracted slew was 1.48 times the estimate at the median and
# 1.83 times at the 90th percentile, which gives the margin (1 - 1/1.83).
# The worst are reply register outputs that run 130 to 150 um on M7 over
# the lower tiles, beside the crossings, at 0.20 to 0.27 fF/um extracted
# against the estimate's 0.147 fF/um. The one capacitance pin (_17157_/Y
# at FF) was estimated 0.2% under its limit and extracted 0.9% over it.
set global_route_slew_margin 45
set global_route_cap_margin 10
# The long nets that repair sees run in the strips and channels on M2 to
# M6 (the crossings over the tiles are left alone), not on M7, on which
# they were estimated before. On the 153 nets of the routed top's 40
# worst paths (run 011) the extracted wire capacitance was 1.41 times
# the kit's average estimate, and the reply merge read +101 ps on that
# estimate against -489.5 ps extracted, so the average is scaled by 1.4.
set signal_wire_layer ""
set signal_wire_scale 1.4

# placement
set input_delay_cell HB4xp67_ASAP7_75t_L
set input_delay_ports {ing*}
set place_density 0.60
# A single tie cell drove the buffers of the 384 reserved descriptor bits
# along the north edge (1.34 ns slew at sign-off, run 014).
set tie_separation 0.5
# Buffers that timing-driven placement keeps join no group and scatter
# over the tiles, so the top keeps none and repairs after placement.
set keep_resize_overflow 0.0
set scan_chains 16
# every cluster chain runs through four of its tile's chains
set scan_tile_chains 8
set scan_never_last u_reset_sync.first_stage*
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}

# Clock tree of our own: a trunk from the pin, and a balanced tree for
# each branch (tiles' pins, the three strips, the channels), balanced to
# the tiles' pins plus the tiles' own insertion (flow/clock_branches.tcl).
# For each branch by name: leaf size, leaf buffer, node buffer, largest
# leaf span (um). Each tile pin has a leaf buffer of its own beside it: a
# leaf shared by a lower and an upper tile of one column served pins on
# opposite sides of the column, and the router took two of those nets
# round by the north strip, 480 um, which clocked tile 3 at 639 ps at FF
# against 217 ps at its leaf's input (run 011).
set clock_branches 1
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_branch_trees {
  clk_tiles_ch* {1 BUFx8_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL 0}
  clk_channels* {20 BUFx8_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL 0}
  * {20 BUFx8_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL 0}
}
set clock_delay_buffer BUFx4_ASAP7_75t_SL
set clock_wire_layer M6
set clock_cell_padding 0
# The clock-net repair's own limit of 108 um put BUFx2 and BUFx3
# repeaters on the trunk and spine, 40 to 48 ps a hop ahead of each
# BUFx24 (run 012, 375 ps to the far tile pin by estimate). Those nets
# are at most 146 um, which a BUFx24 drives.
set clock_max_wire_length 160
set hold_margin 5
# The 4,176 ingress bits need hold delay at FF beyond their port delay
# cells, about a buffer each (run 010).
set hold_buffer_percent 30
# Hold repair may use the kit's delay cells, which the placement bars.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# Twelve threads: the top routes alone, and three cores stay for sign-off
# runs beside it.
set route_threads 12
# Detailed routing runs to convergence, as at the tile (run 011 stopped
# after four rounds with 631 markers).
set route_iterations 30
set fill_cells {}
foreach flavor {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavor
  }
}
# South strip strap ends on M7 at the lower tiles' edge are cut back to
# their last via, 0.5 um at most below the edge, at the floorplan
# (flow/cluster_floorplan.tcl), so that the detailed route sees them: run
# 023's 7 M7 markers (flow/eco_fixes.tcl; the patch's own cut is in
# flow/ppr_cluster_patch_settings.tcl).
set strap_trim_layer M7
set strap_trim_reach 0.5
# port buffers moved beside their ports once the scan chains are stitched
set port_buffers_at_ports 1
set port_buffer_reach 50
