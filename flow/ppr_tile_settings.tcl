# Tile floorplan and flow settings

# size
set utilization 0.52
# Scan swap, port buffers, repair and the clock tree grow the synthesized
# area before the tile is final; the side is sized for that area.
set growth 1.11
# Fixed at RTL freeze (504162e): the final cell area of 7,885 um2 at 52%.
set side 125.376
# The side is 0.096 um above a multiple of 0.144 um (the common pitch of
# M3 and M5 tracks), so that with 12 um channels every unmirrored tile in
# the cluster has its pins on the cluster's tracks.
set side_step 0.144
set side_offset 0.096
set core_margin 1.08
# Cells and taps grew 4.9% from placement to the routed tile in run 012
# (7,845 to 8,229 um2; 7% in run 009, whose placement repaired on the
# kit's unscaled wire estimate).
set place_growth 1.049

# pins
set ingress_layers {M5 M3}
set descriptor_layer M5
set west_layer M4

# rows and grid
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set strap_pitch 5.4

# routing
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4
set layer_adjustment 0.25
# Global routing keeps more of M2 and M3 free for pin access, where the
# first detailed route of run 009 left most of its 40,388 markers. With
# 0.45 and 0.40 there (run 010) the router still had overflow after 100
# rounds and lifted the tree's non-default rules.
set layer_adjustments {M2 0.35 M3 0.30 M4 0.25 M5 0.20 M6 0.20}
set global_route_spare_layer ""
set global_route_repair 1
# repair_timing may remove buffers at global route (flow/global_route.tcl)
set global_route_buffer_removal 1
# no slew or capacitance margin in that repair, as in run 014
set global_route_slew_margin 0
set global_route_cap_margin 0
# The ECO and patch sessions read the constraints before the parasitics,
# as in the signed-off run 014 (the top reads them after; flow/eco_patch.tcl)
set constraints_after_parasitics 0
set congestion_iterations 100
set global_route_options {}
set signal_wire_layer ""
# On the 376 nets of the 40 worst paths of the routed tile (run 011) the
# extracted wire capacitance was 1.52 times the placement estimate (2,298
# against 1,513 fF), and the worst endpoint read +41.9 ps estimated and
# -173.9 ps extracted: the long nets of the extractor take detours and
# the lower layers. Resistance and capacitance per um are scaled by that
# ratio until global routing gives the router's own estimate.
set signal_wire_scale 1.5

# placement
set input_delay_cell ""
set input_delay_ports {}
set place_density 0.62
set keep_resize_overflow 1.0
set scan_chains 8
set scan_tile_chains 0
set scan_never_last ""
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}

# clock tree
set clock_branches 0
# SLVT buffers keep the tree inside its 290 ps; they are a few hundred cells.
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_wire_layer M5
set clock_cluster_size 20
set clock_cluster_diameter 30
set gated_root_buffer BUFx8_ASAP7_75t_SL
set clock_cell_padding 2
set clock_max_wire_length ""
set hold_margin 5
set hold_buffer_percent 20
# Hold repair may use the kit's delay cells, which the placement bars.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set route_threads 10
# Detailed routing runs until the markers are gone or 30 rounds have
# passed. Run 010 stopped after three rounds (33,463, 9,318 and 984
# markers) with 720 left, while it was still converging.
set route_iterations 30
# The ECO stage swaps thresholds only and keeps the routing: its full
# repair closed the tile (-173.9 ps to +0.005 ps, run 011), but the
# whole block must then be routed again, about two and a half hours.
set eco_reroute 0
set fill_cells {}
foreach flavor {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavor
  }
}
# Patch after the ECO: clock pin slew at TT, and hold misses at FF only,
# since a margin there put delay cells on ingress inputs whose setup at SS
# the patch session (TT and FF) does not see.
set clock_patch_slew 55
set clock_patch_buffer BUFx8_ASAP7_75t_SL
# the clock pins' slew at every loaded corner (TT and FF)
set clock_patch_corner ""
set hold_patch_margin 0
set hold_patch_tile_margin 0
set hold_patch_limit 40
# Nets of the cells beside a new one: every one is routed again (0: no
# limit on pins or span), as in run 014.
set patch_neighbour_pins 0
set patch_neighbour_span 0
# The routed markers are left to sign-off (the tile's route left none).
set patch_route_markers 0
# The patch's fixes without new cells are not used at the tile, which
# was signed off without them (run 014): no threshold swaps for hold, no
# slew nets taken up, no supply or wire edits (flow/eco_fixes.tcl).
set hold_patch_vt_swap 0
set hold_patch_swap_setup_margin 0
set hold_patch_cell_limit 0
set patch_slew_layers ""
set patch_slew_nets 0
set patch_strap_trim_layer ""
set patch_strap_trim_reach 0
set patch_marker_stacks 0
set patch_wire_edits {}
set patch_clock_branches 1
set patch_marker_rounds 0
# port buffers moved beside their ports once the scan chains are stitched
set port_buffers_at_ports 0
set port_buffer_reach 50
