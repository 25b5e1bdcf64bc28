Run 022 routed and signed off; the reset fan-out, grid pads, late clock leaf and tile-path hold margin
======================================================================================================

Run 022 (the flow of commit a071bde, which leaves out the rows in front
of the tiles' descriptor pins) went from its clock tree through global
route, detailed route, the ECO and the patch, and had a full
``signoff run`` with ``--record`` on run 014's tile. Four changes came
out of reading run 018's sign-off and run 022's global route; three of
them reach run 022 through its patch and finish stages, and the fourth
(placement) starts with run 023.

Run 022: global route
---------------------

The repair at global route ended at -25.6 ps (run 021: +1.1 ps), hold
+1.6 ps, with no overflow. All three failing endpoints are on the reset
fan-out::

  Startpoint: sync_rst_n$_DFF_P_
  Endpoint: tile_rst_n[7]$_DFF_P_
     1.22  548.31 ^ sync_rst_n$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    59.26  705.03 v _11724_/Y (INVx8_ASAP7_75t_SL)
   100.76  889.26 v rebuffer33661/Y (BUFx12f_ASAP7_75t_SL)
   119.00 1245.32 v wire32029/Y (BUFx16f_ASAP7_75t_SL)
          -25.61   slack (VIOLATED)

The synchronizer's output register drives the eleven reset registers
(one per tile, and those of the ingress, descriptor and configuration
logic) through one inverter, since the scan flop has only QN. Global
placement put the register at x 28.65 um, beside the synchronizer in
the west strip, and the inverter at x 29.21 um. The register overlapped
u_tile0's edge (x 29.952) by 0.7 um, and the step that moves cells off
the tiles chose the channel east of u_tile0 (x 155.8) for it: its cost
counted the wire to every pin of the cell's nets, the clock's 6,584 and
the scan enable's 6,585 among them, which pulled it to the middle of
the die (2,952 mm of summed wire east against 3,707 mm west). The inverter stayed in the west
strip, so the fan-out ran 127 um west and back. Run 021 had the same
placement and buffered it luckily. The step now leaves out nets of more
than 16 pins; the register's west side then costs 1.14 mm against 1.38
mm east. Run 022 was routed as it was, since placement again would have
cost the session's only detailed route.

Run 018 read again: three fixes for the patch and finish
--------------------------------------------------------

*Grid pads (M5.W.3).* The 72 markers of run 018 are the M5 pads of 232
VSS via stacks from M2 to M7 under the M7 strap at x 166.968 to
167.512, one every row along u_tile3's west edge. pdngen sizes a stack
to the overlap of rail and strap; the channel's rows end at the last
whole site, x 167.346, 6 nm before the tile's edge, which leaves 0.378
um of overlap and five cuts of the M4-M5 via. Its pad is then 0.336 um,
14 times the M5 width, and the rule forbids even multiples. Beside
u_tile2 (not mirrored) the rows end 36 nm earlier and the same stacks
have four cuts. The strip that the top closes over the tile starts at
x 167.352 and does not touch them. The floorplan and the finish stage
now give every such via one cut fewer at the same origin, with its M5
fill to match. On run 018's patched database the finish stage narrowed
232 vias, and sign-off's drc found no M5.W.3 and no new class (its
sample covered about 40 of the 232 pads), grid passed and the static
drop did not move.

*Late clock leaf.* scripts/clock_insertion.tcl on run 018 put the
earliest flop in a tile (u_tile4/records[92], 434.9 ps) and the latest
in the top (reply_mid_data[128], 545.8 ps). The tiles alone span 81.4
ps (12.1 ps of pin spread and 69.3 ps inside a tile), and every top
flop but 59 lay inside that span. The 59 are the lower half of the
central channel's tree, whose last leaf is fed from a node 62 um away
and drives 15 flops over about 80 um. The ECO's trim only slows early
branches, so it left that one. The patch now feeds a leaf that is more
than 8 ps later than the tiles' latest flop from a node of its own
branch within 20 um, the latest node that is early enough; more than
six such leaves stop the stage. On run 018's ECO database it moved that
one leaf, and sign-off's parasitics with the edit made in sta gave a
skew of about 94.8 ps at SS (78.7 ps at TT, 77.7 ps at FF), an
estimate without the new 14 um of wire.

*Hold on paths from the tiles.* ``make flat-timing`` on run 018's
sign-off netlists and parasitics with run 014's tile gave:

======  ======  ==========  ==========
mode    corner  setup WNS   hold WNS
======  ======  ==========  ==========
func    SS      +5.5 ps     +3.3 ps
func    FF      +151.8 ps   -8.4 ps
shift   SS      met         +13.6 ps
shift   FF      met         -3.0 ps
======  ======  ==========  ==========

Of the flat session's misses at FF, 10 endpoints start in a tile (worst
u_tile1/cfg_rsp_rdata[18] to reply_mid_data[50], -5.9 ps) and 13 in the
top. The top's own session on its routed ECO database read
reply_mid_data[50] at +1.1 ps, so flat timing reads such a path up to
7 ps worse than the tile's timing view. The patch now mends hold at FF
with a margin of 8 ps on paths launched inside a tile (31 endpoints on
run 018's ECO database), and 0 ps elsewhere. The worst flat miss,
ing0_data[400] to tile_ing_data[400] (-8.4 ps flat, -5.3 ps at
sign-off), differs for another reason: the port budgets count from the
register whose clock arrives nearest the mean, and in the flat session
that mean includes the tiles' flops, so the reference register is one
inside u_tile1 rather than sign-off's.

Run 022: detailed route and ECO
-------------------------------

The detailed route took 143 minutes at 12 threads (peak 39.1 GB) and
ended at 8 markers after 29 rounds (16,192, 2,863, 2,103, 246, 139 ...
85 for three rounds, one of them the long one, then 22, 14 and 8 from
round 23 on). Six are M7 spacing between ingress crossings and VSS at
y 14.97 to 15.12, where the south strip's extra M7 straps end at the
lower tiles' edge; one is M3 spacing at (288.1, 1.6) and one an M6
short against u_tile0's obstruction at its east edge (155.3, 102.7).
Run 018's two M4 markers beside the tiles' west edges are gone.

Extracted, the routed database read -73.1 ps at SS on the same three
reset endpoints (tile_rst_n[6], [5] and [7]); the next worst endpoint
met by +7.8 ps. The ECO's 13 threshold swaps left it there, since the
fan-out's buffers are already SLVT and only a new placement shortens
its wire.

Run 022: the patch
------------------

The patch stage pulled two late clock leaves of the central channel
(clk_channels2_0_0_1_0 and _1_1, 455.8 and 470.5 ps against the tiles'
latest flop at 437.5 ps at TT; two others had no node near enough),
copied one clock leaf for seven slow clock pins, and put 43 hold cells
on misses at FF, 34 of them on reply_mid_data registers fed by the
tiles. A scan-enable pin then had no access point (DRT-1231), so its
whole net was routed again. The route did not converge:

::

  Patch: 43 cells, 690 nets routed again
  [ERROR DRT-1231] Pin tile_ing_data\[2510\]$_DFF_P_/SE does not have access point
  Patch: tile_ing_data[2510]$_DFF_P_/SE has no access point, net33432 routed again
  Number of violations = 2333, 853, 817, 791, 790, 788 ... 786, 785
  Patch: 785 router markers after routing the touched nets

Of the 785 markers, 485 lie in the west strip (x under 30 um, y 140 to
220 um, the configuration unit's rows) and 414 are shorts. Run 018's
patch of 10 cells and 292 nets kept the route's 2 markers. The cause was
not settled in this pass; the patched database was not signed off, and
the finish stage took the ECO database instead.

Run 022: sign-off
-----------------

``signoff run signoff/ppr_cluster.toml --record`` (every check) on the
finished ECO database gave SIGNOFF FAIL with 24 checks passed; runs/
signoff.csv now holds its figures.

=============  ==========================  ==========================
check          run 018 (patched)           run 022 (ECO, no patch)
=============  ==========================  ==========================
ir             VDD 4.75%, VSS 5.26%        passes: VDD 1.34% (9.38 mV
                                           at wire32022), VSS 1.78%
                                           (12.5 mV at (551.7, 5.9))
drc            72 M5.W.3                   passes (337 of 1,682
                                           windows)
routing        2 markers, 4 VSS shorts     8 markers
slack          setup +11.4 ps, hold        setup -73.1 ps (3 reset
               -5.3 ps (4 endpoints)       endpoints), hold -11.2 ps
                                           (15 endpoints)
electrical     71 slew pins at SS          8 slew pins at SS
clocks         passes                      passes (port skew 22.0 ps,
                                           clock-pin slew 57.0 ps)
lvs, levels    pass                        pass
=============  ==========================  ==========================

The static drop now meets the top's share with every tile at 23.76 mW.
Run 022 is the first signed-off run with the grid changes of runs 019
to 022 (the rows on the tiles' edges and in front of the descriptor
pins left out, and two more M7 straps a net in the south strip), so
their parts in the change were not measured one by one. The VSS figure
leaves 0.02 points of margin.

Run 022: the project's own checks
---------------------------------

On sign-off's netlists and parasitics of run 022, with run 014's tile.
``make clock-insertion``:

======  ==========  ==========  ==========  ==========  ==============
corner  tile pin    in tile     any flop    skew        strip to port
======  ==========  ==========  ==========  ==========  ==============
SS      256.6 ps    267.1 ps    563.2 ps    124.0 ps    36.3 ps
TT      214.0 ps    215.0 ps    448.1 ps    100.8 ps    33.8 ps
FF      191.1 ps    188.4 ps    385.8 ps    87.0 ps     42.2 ps
limit   270 ps      290 ps      595 ps      100 ps      20 ps
======  ==========  ==========  ==========  ==========  ==============

``make flat-timing``:

======  ======  ==========  ==========  =====================================
mode    corner  setup WNS   hold WNS    worst hold path
======  ======  ==========  ==========  =====================================
func    SS      -73.1 ps    +8.5 ps
func    FF      +114.6 ps   -18.3 ps    u_tile4/cfg_rsp_rdata[12] to
                                        reply_mid_data[140]
shift   SS      met         +21.7 ps
shift   FF      met         -8.6 ps     reply_mid_data[149] to
                                        reply_mid_data[140]
======  ======  ==========  ==========  =====================================

Without the patch, the late leaf of the central channel was not pulled
and no hold cell went in, so these are the ECO database's figures.
``make ir-table RUN=022`` on sign-off's drop map: every instance within
3% at 1.25 times peak power, the worst u_tile6 on VSS at 2.04% (top
7.90 mV and tile 3.52 mV at the workload's power; run 015: 2.00%). The
gate-level scan shift (16 chains, 84,120 flops) and the four-state
reset simulation passed on run 022's netlist.

Run 023: placement with the new choice of side
----------------------------------------------

Run 023 is the flow of commit a285f01 from the floorplan on: the grid's
pads narrowed after pdngen (232 vias, as on run 018) and the side
choice off the tiles without the nets of more than 16 pins. The flow's
timer at SS and FF:

=============================  =============  =============
stage                          run 022        run 023
=============================  =============  =============
placement                      -190.1 ps      -1.8 ps
clock tree                     -257.1 ps      -18.5 ps
global route                   -118.6 ps      -29.4 ps
global route repaired          -25.6 ps       +2.5 ps
hold after repair (FF)         +1.6 ps        +5.0 ps
cells added by the repair      1,271          614
global route wire              780 mm         749 mm
=============================  =============  =============

Run 022's worst placed endpoints were all on the reset fan-out
(tile_rst_n[6] at -190.1 ps, then [5], [7], [4] and [3]). In run 023
the worst is u_cfg.slot_data[55] at -1.8 ps, and the reset fan-out is
no longer among them. Every flop that global placement leaves over a
tile's edge goes through the same choice, and only the reset fan-out's
change was traced here. Run 023 was not routed.

Not done
--------

* The patch's route on run 022 (785 markers) was not diagnosed beyond
  where the markers lie; the patched database was not signed off.
* Run 023 was not routed, so the side choice, the pulled clock leaves
  and the hold margin on tile paths have no sign-off figure yet.
* The strip flops' match to their tiles' port registers (36.3 ps at
  SS) needs each tile's strip flops on a branch that follows its own
  tile pin; no change was made.
* ``make signoff`` from a clean checkout was not run: the tile's stage
  keys changed with the flow, and its rebuild alone takes over two
  hours.
