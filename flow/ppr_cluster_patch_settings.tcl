# Cluster settings of the ECO, the patch and the finish stages, which
# only those stages read (flow/eco.tcl, flow/eco_patch.tcl and
# flow/finish.tcl), so that a change here starts the flow again at the
# ECO, not at the floorplan, as a change to flow/ppr_cluster_settings.tcl
# does: every stage reads that file and is keyed on it.
# After routing, early branches are slowed by swapping their delay
# buffers to these flavours, in order, until within the tolerance (ps)
# of the tiles' port registers (flow/clock_branches.tcl). Run 015 came
# out of routing with its south strip about 55 ps early against them.
set clock_trim_masters {BUFx4_ASAP7_75t_L}
set clock_trim_tolerance 8
# At the patch, a leaf later than the tiles' latest flop by more than the
# tolerance is fed from a node of its branch within the reach (um), and
# more late leaves than the limit stop the stage.
set clock_pull_reach 20
set clock_pull_limit 6
# The ECO stage swaps thresholds only and keeps the routing.
set eco_reroute 0
# Patch after the ECO: clock pin slew at TT, hold at FF with the margin
# below, and setup at SS, all in one session of the three corners.
# The ECO and patch sessions read the constraints after the routed
# parasitics, so that the port budgets' reference register is sign-off's
# (flow/eco_patch.tcl).
set constraints_after_parasitics 1
set clock_patch_slew 55
set clock_patch_buffer BUFx8_ASAP7_75t_SL
# the clock pins' slew at TT alone, sign-off's corner for it, since the
# patch loads SS as well
set clock_patch_corner TT
# Hold margin (ps) of the swaps and delay cells at the patch's timer: the
# patch times the shortened clock nets before they are routed again, and
# run 026's second patch, repaired to 0 ps, read -0.9 ps once routed where
# sign-off read -1.4 ps (ing4_data[26] to tile_ing_data[2074], 46
# endpoints at FF). The swaps keep their setup guard at SS.
set hold_patch_margin 3
# Paths from the tiles' registers read up to 7 ps worse in flat timing
# than on the tile's view (run 018), so they keep a larger margin and get
# delay cells below 7 ps after swaps: run 027's first patch left
# u_tile1/desc_data[2] to desc1_data[2] at 0.0 ps after two swaps, and
# flat timing read -6.5 ps at FF.
set hold_patch_tile_margin 8
set hold_patch_tile_cell_limit 7
# Paths from the input ports read 4.3 ps worse in flat timing than at
# sign-off, whose port budgets count from another register (run 026), so
# they keep a larger margin and get delay cells below 5 ps after swaps.
set hold_patch_input_margin 8
set hold_patch_input_cell_limit 5
set hold_patch_limit 300
# Nets of the cells beside a new one are routed again only when short:
# at most this many pins and this span (um) of their pins
# (flow/eco_patch.tcl, from run 022's patch).
set patch_neighbour_pins 8
set patch_neighbour_span 20
# The routed markers' signal nets are routed again in the patch
# (flow/eco_patch.tcl). Run 027's route ended with 4 M6 shorts, three
# ingress bits of u_tile7 against u_tile6's edge where they climb to M7.
# Run 023's patch did the same for its 7 M7 markers at the south strip
# straps' ends, with each offending track blocked: those 7 ingress
# crossings came back with 100 markers on them, most of them M7 shorts
# with the crossings that they met over the tiles, and the blockages
# stood closer than 0.072 um to the next tracks' crossings (6 more).
# Run 026's route had no marker.
set patch_route_markers 1
# Run 027's 4 markers stayed through every round of routing their nets
# again on their old guides, so nets of two pins at the markers get the
# slew split's buffer as well (flow/eco_patch.tcl).
set patch_split_markers 1
# Rounds of routing the markers' nets again after the patch's route
# (flow/eco_patch.tcl)
set patch_marker_rounds 2
# Hold misses left by the ECO are mended first by slower flavours on
# their paths, which move no wire (flow/eco_fixes.tcl): in a study on run
# 023's signed-off database, 4 such swaps met its 4 endpoints at FF with
# setup through the cells over 363 ps at SS. A swap stands while setup
# through the cell keeps 20 ps at the patch's timer. Delay cells go only
# where a miss stays under sign-off's limit after the swaps.
set hold_patch_vt_swap 1
set hold_patch_swap_setup_margin 20
set hold_patch_cell_limit 0
# Nets over the slew limit are routed again on the clock layers (M6 and
# M7): run 023's worst (394.5 ps at SS) ran 128 um on M3.
set patch_slew_layers M6-M7
set patch_slew_nets 1
# Since the tiles' views limit the slew at their inputs (run 027), most
# such nets are ingress bits of the upper tiles that climb a channel
# between the lower tiles, and M7 over the tiles has no room for them
# (run 027's patch: no guide on M6-M7 for tile_ing_data[798]). Each gets
# a buffer at the middle of its wire instead (flow/eco_patch.tcl).
set patch_slew_split BUFx12f_ASAP7_75t_L
# slew (ps) from which a net is split, 20 ps under the kit's limit
set patch_slew_split_limit 300
# Off since run 026, whose layout needs neither: cutting the south
# strip's strap ends back on a database floorplanned before the floorplan
# did it (commit dd252a0), and taking out the supply via stacks at the
# routed route's spacing markers with scan enable nets (run 023's 2 M3
# markers). Both ran on run 023's ECO database from commit 1b82791 on,
# and found nothing on run 026's (0 strap ends, 0 via stacks, with the
# flow of commit 8c05177); their procedures stay in flow/eco_fixes.tcl.
set patch_strap_trim_layer ""
set patch_strap_trim_reach 0.5
set patch_marker_stacks 0
# A branch later than the tiles' port registers by more than the trim's
# tolerance at SS loses delay buffers at the root's end of its chain
# before the hold misses are counted (flow/eco_patch.tcl): run 026's
# routed south strip ran 20 ps late at SS and put 815 ingress registers
# under hold at FF.
set patch_clock_shorten 1
# The patch leaves the top's clock leaves where the tree put them
# (flow/clock_branches.tcl): run 023 met sign-off's skew and port skew
# without pulling late leaves up their tree, which reroutes clock leaves
# of up to 15 pins and would come after the hold swaps had been chosen.
set patch_clock_branches 0
# Setup misses on the routed wires are repaired by the resizer, with a
# margin (ps) at the patch's timer, which read run 023's setup within a
# few ps of sign-off.
set patch_setup_repair 1
set patch_setup_margin 5
# Wire edits of a route, by net: pairs of a DEF wire statement and its
# replacement (flow/eco_fixes.tcl). A route that does not have the old
# statements stops the patch (FLW-0084), so the list belongs to one route.
# Run 023's held seven for u_ingress5.out_valid, which climbed to M7 on
# one track, jogged on M6 1.5 um inside u_tile4 (a short with the tile's
# VSS and obstruction) and went on up the next track; the edit moved the
# jog down to the M6 wire under the tile's edge (check_drc clean round
# it); that edit ran at commit 1b82791. The floorplan's strap ends
# changed after that route, and run 026's route needs no edit, so the
# list is empty and the patch calls no edit.
set patch_wire_edits {}
