Runs 018 to 022: the top routed to two markers, its full sign-off, and four new runs before routing
===================================================================================================

Run 018 (the flow of commit eba97c2, with the repair at global route
still removing buffers) went through detailed routing, the ECO and the
patch, and had the first full ``signoff run`` of the top since run 011,
on run 014's tile. Runs 019, 020 and 021 each went to the repair at
global route with changes that came out of it; none of them was routed
in this pass. The figures of runs 019 to 021 are the flow's own
estimates, not sign-off's.

Run 018: routing, ECO and patch
-------------------------------

The detailed route ended at 2 markers after its 30 rounds (run 015:
205), in 120 minutes at 12 threads: 15,172, 3,035, 2,155, 249, 94, 72 and
70 markers in the first rounds, then one round of 54 minutes (memory up
to 40 GB) that took it to 7, and 2 from round 19 on. Both are M4 spacing
just outside the west edges of u_tile0 and u_tile4. The floorplan's
changes of run 018 (pin exits kept clear of the grid's stacks, the
tiles' open strip closed, M7 closed inside the configuration edges)
took away the four classes that made run 015's markers.

The ECO stage trimmed two branches on the routed wires (the flow's
timer, SS): channels3 from 495.7 to 511.9 ps (4 of its 10 delay buffers
swapped to LVT) and north from 479.2 to 506.8 ps (all 6), against the
tiles' port registers at 519.0 ps; the rest were within 12 ps of it and
were left. Setup went from -1.9 ps routed to +5.1 ps after 11 threshold
swaps.

The patch put 10 hold cells on misses of up to -3.3 ps at FF
(reply_mid_data and one scan input), took the clock rule off 25 nets,
routed 292 nets again and wrote its database: the router's crash of
runs 015 and 018's first attempt did not come. The route ended at the
same 2 markers. Shortening found tiles_ch4 at 430.6 ps at TT against
422.0 ps, with no delay buffer left to take out.

Run 018: sign-off
-----------------

``signoff run signoff/ppr_cluster.toml`` (every check) gave SIGNOFF FAIL
with 21 checks passed. Of the failed checks, lvs, clocks and levels
failed only because their pending rows no longer had a miss under them:

=============  ==========================================================
check          run 018
=============  ==========================================================
lvs            passes (run 011: 14 shorts)
clocks         passes: port skew and clock-pin slew within their limits
               (run 015: port skew 57.6 ps against 41.7 ps)
levels         passes on run 014's tile
slack          setup +11.4 ps at SS; hold -5.3 ps at FF on 4 of 17,727
               endpoints (ingress inputs, ing0_data[400] to
               tile_ing_data[400]); run 015: -31.4 ps on 175
routing        2 router markers; 4 shorts between VSS and the lower tiles'
               obstructions on M2 at their south edges (y 15.124)
drc            one rule that stock blocks do not break: 72 M5.W.3 at x
               167.0 to 167.3, y 160 to 200 (run 011: 52,530 in 12 rules)
ir             VDD 4.75% (33.2 mV) at desc7_data[40] on the north strip
               over u_tile7; VSS 5.26% (36.8 mV) on the south strip's top
               row (run 015: 2.11% and 6.0%)
electrical     71 slew pins at SS, 37 at TT, 16 at FF (run 015: 84, 52, 26)
record         runs/signoff.csv holds run 011's figures
=============  ==========================================================

The M5.W.3 markers are the M5 pads of one VSS M7 strap's via stacks in
channel 1 (x 166.968 to 167.512), which the strip that the top closes
over u_tile3 (from x 167.352) cuts to 0.336 um; no other tile's edge
meets a strap there. The VDD drop over u_tile7 is in the north strip's
second row, within the 0.6 um in front of the descriptor pins in which
the floorplan keeps the grid's stacks out.

Run 018's clock insertion (scripts/clock_insertion.tcl at SS on
sign-off's netlists and parasitics, with run 014's tile): cluster pin to
tile pin 237.3 to 249.4 ps (at most 270; run 015: 277.2 ps), to any flop
545.8 ps (at most 595), skew over all flops 110.9 ps (at most 100: the
tile's own 70.3 ps and the top's 82.6 ps), strip flop to its tile's port
register 28.6 ps (at most 20; run 015: 72.0 ps).

The hold misses, and the reference register
-------------------------------------------

The patch session read the four ingress misses as met. Its timer and
sign-off differed in the register from which the port budgets count:
the constraints pick the register whose clock arrives nearest the mean
when they are read, and the flow read them before the routed
parasitics. On run 018's patched database at FF the flow's order picked
reply_column_data[22] and read tile_ing_data[400] at +0.78 ps; read
after the parasitics it picked tile_ing_data[372] and read -5.26 ps,
sign-off's figure. The top's ECO and patch now read the constraints
after the parasitics (the tile keeps its run-014 order).

Runs 019 to 021: to global route
--------------------------------

Run 019 left out the rows on the tiles' edges and added two 0.288 um M7
straps a net in the south strip; run 020 narrowed those straps to
0.16 um, widened the ports branch of the clock and gave the repair at
global route its 45% slew margin; run 021 stitched the scan chains by
bands of y. The flow's timer at SS and FF:

=====  ==========  ==========  ========  =====================
run    GR wns      GR hold     overflow  after repair
=====  ==========  ==========  ========  =====================
019    -126.1 ps   -17.2 ps    5         +2.9 ps, hold -2.3 ps
020    -243.5 ps   -18.7 ps    0         -67.6 ps, hold +2.7 ps
021    -130.3 ps   -21.2 ps    0         +1.1 ps, hold +4.7 ps
=====  ==========  ==========  ========  =====================

Run 019's 5 overflow were two gcells just inside tile 0's south edge,
where two crossings to tile 1 (tile_ing_data[821] and [854]) stepped
sideways onto the tile: each 0.288 um strap took 5.5 of the 135 M7
tracks of an 8.64 um pitch in the strip, where the crossings climb to
M7. At 0.16 um (3.5 tracks each) run 020 had none.

Run 020's worst path was a scan hop: the chains took the east flops in
slices of x, so the eastern chains came back from the east margin to
the west strip in one hop, desc7_data[5] to u_cfg.slot_data[263], 624
um of wire and 20 repeaters, 824 ps. The same stage of run 020 without
the slew margin (a copy of the flow with both margins 0, from the same
clock-tree database) read -111.5 ps on the same path, so the margin was
not its cause. Run 021 deals the east flops out in bands of y, each
chain out east from its tile and back west through its band: the
longest scan hop at placement went from 624 um to 290 um, and the
repair at global route met setup and hold by the estimate.

Run 021's detailed route, ECO and patch were started after this; their
results are not part of this record.

Run 022: the north strip's rows
-------------------------------

The VDD drop of run 018 sits on the first two rails over the upper
tiles' north edges. The floorplan keeps the grid's stacks out of the
0.6 um in front of the descriptor pins (97 pins at 0.624 um over about
60 um of each tile's edge), and every 0.544 um stack over that span
lands on some pin's exit: those rails kept 7 or 8 stacks over a tile's
width against 14 or 15 on the rails above, in runs 018 and 021 alike
(run 015, before the exits: 14 or 15). Run 022 leaves out the rows that
start within 1 um of a tile's north edge over its descriptor pins and
1 um past them (9 rows cut), so that no rail lies in front of the pins.
It placed and legalized, and went through the clock tree (-257.1 ps,
hold +3.9 ps). A static IR solve with OpenROAD's own solver on the
clock-tree databases (TT, a uniform activity of 0.1, each tile at
23.76 mW, sign-off's layer resistances; this method read 0.5 to 0.65 of
sign-off's drop on run 018, with its worst VSS at sign-off's cell and its worst VDD on the same rail 2.7 um away) gave the
north strip's worst as 5.5 mV, against 14.0 mV at desc7_data[40] in run
021 and 15.9 mV in run 018; the worst point of the die is then over
u_tile7 (9.3 mV VDD). Run 022 was not routed and has no sign-off IR.

Not done
--------

* Runs 019 to 021 have no detailed route, extraction or sign-off here.
* The M5.W.3 pads at u_tile3 have no fix in the flow yet; the north
  strip's rows (run 022) have no sign-off IR figure yet.
* ``make flat-timing`` was not run on run 018, the clock insertion only
  at SS, and the sign-off record was not rewritten (--record).
