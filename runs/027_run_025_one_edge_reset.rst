Run 025: the one-edge reset, the tile signed off again and the top stopped in detailed routing
============================================================================================

A reset sampled low at one edge only let every port send one descriptor
from before the reset. We mended the top's RTL, added the case to the
testbench and rebuilt both levels on a new machine, whose build folder
started empty again. The tile signed off as in run 024. The top went
through global route with no overflow and positive slack. Its detailed
route stalled at 32 markers, and it stops with the session, so run 025
has no routed top.

The one-edge reset
------------------

The branch registers of the reset tree are one stage after the
synchronizer, and each tile registers its reset once more at its port.
With ``rst_n`` sampled low at edge F only, the descriptor strip was in
reset at edge F+3 and the tiles at F+4. At F+3 a tile's ``desc_valid``
loaded the class of a window from before the reset. At F+4 the strip,
out of reset again, took it and sent it to the pins. With two or more
low edges the strip is still in reset at F+4 and drops it.

The strip's reset is now the AND of ``descriptor_rst_n`` and a copy of
it one cycle later (commit 58002af). It stays in reset at F+3 and F+4,
and with longer resets it leaves reset at the tiles' last reset edge, as
before, so no edge of the interface's Reset table moves.

We went through the other paths on which a strip or the unit leaves
reset one edge before the tiles behind it:

=========  ====================================================  ===========
path       one low edge                                          outcome
=========  ====================================================  ===========
ingress    the strip passes beats from F+4; the tile, in reset   as the
           at F+4, drops what it takes then                      table says
requests   ``request_tile_valid`` after F+4 comes from           nothing
           ``request_mid_valid``, which was reset at F+3         reaches a
                                                                 tile
replies    the stages take one reply that a tile loaded at F+3;  not seen at
           it is in the unit's merge register after F+7 (edge 6  ``cfg_out``
           of the rise). The unit stores reply data only for
           reads issued after the reset (edge 16 at the
           earliest)
=========  ====================================================  ===========

The reply path was left as it is. Holding the request and reply stages
in reset one edge longer too passed the whole testbench, but changes
nothing that a test at the pins can see, so no test could tell the two
apart.

Testbench
---------

``run_reset_one_edge`` gives six one-edge resets while every port
completes a one-beat IPv4 and TCP window in every cycle, each at
another point of a stream of 36 reads and writes, then reads the
registers back and programs the tiles again. A new check in
``check_descriptors`` fails on any ``descP_valid`` from edge 3 after
the fall until a window taken after the rise can be due (edge 14 after
the rise). Sign-off's design check holds the bench to 12 runs, so the
case runs inside ``+test=reset`` rather than as a run of its own (a
13th entry failed that check).

=========================================  ===================================
RTL                                        result
=========================================  ===================================
before the mend, the case alone            FAIL, 96 error lines (6 resets x
                                           8 ports x 2 checks), e.g. port 0
                                           descriptor 0x4438_0005_0000 at
                                           edge 4 after the fall
before the mend, ``+test=reset``           FAIL, 41 error lines from cycle 884
mended                                     all 12 runs pass
mended, the strip's reset put back alone   FAIL, 96 error lines
=========================================  ===================================

The case takes 692 cycles (0.1 s). Sign-off's lock, design, bench,
coverage and mutants groups were run on the mended RTL and bench
(build/signoff/fn_cluster2).

Run 025: the tile
-----------------

``make ppr_tile`` rebuilt the tile from a clean checkout on this
machine: synthesis to global route took 15 minutes and the detailed
route 49 minutes at 10 threads, in the same six rounds as run 024
(29,995, 7,799, 7,008, 387, 24 and 0 markers). ``signoff run --record``
gave SIGNOFF PASS with 27 checks, and every figure in runs/signoff.csv
came out as in run 024 (setup +5.7 ps, hold +1.6 ps, 23.756 mW).

Run 025: the top to global route
--------------------------------

=====================  =========  =========  ======================
stage                  setup      hold       run 024
=====================  =========  =========  ======================
placement              -62.1 ps   +37.8 ps   +0.6 ps
clock tree             -127.0 ps  -20.9 ps   -8.9 ps
global route           -9.3 ps    -18.3 ps   -11.0 ps
global route repaired  +8.2 ps    +5.0 ps    -2.8 ps, +5.1 ps
=====================  =========  =========  ======================

The placement and the tree missed on one path, from ``config_rst_n`` in
the west strip to ``u_cfg_stage_tile7.request_valid_out`` at the east
margin, 558 um away through 13 wire buffers. ``config_rst_n`` drives
``cfg_in_ready``, so it is a port register and sits on the ports branch,
which reached it 76 ps after the capture flop's branch at the tree
stage. After the branches were balanced again on the global route's
estimate the path was no longer among the worst, and the repair left
setup at +8.2 ps with 30,934 cells and 759 mm of wire, with no overflow.

Run 025: the detailed route
---------------------------

The route started at 01:34 at 12 threads. Markers by round: 15,223,
2,962, 2,046, 158, 56, 33, 32, 32. The first six rounds took about 30
minutes. From then on each round took 10 to 12 minutes with about one
core busy (cpu 14 minutes in 12), the sign of one clip that the router
cannot solve. The report of each round (5_route_drc.rpt-N.rpt, written
since commit 5c5e242) shows the same markers from round 5 on:

* 17 shorts, 13 of them on M7 along the whole crossing from the south
  strip to the upper tile (y 14.9 to 140.7, 126 um), each between two
  ingress crossings on one track: at x 154.7 to 155.3 (tile 1's bits,
  beside tile 0's east edge at 155.33), 429.6 to 430.0 (tile 5's, at
  tile 4's edge at 430.13) and 566.8 to 567.1 (tile 7's, at tile 6's
  edge at 567.53);
* 14 M3 spacing markers with VSS or VDD, in the south strip (y 1 to 15)
  and at the west edge (x 3, y 150 to 165);
* 1 cut spacing marker.

The global route's guides show the cause of the M7 shorts. A gcell is
0.57 um wide, which holds 8.9 M7 tracks, and at mid-height of the lower
row the route put 12 or 13 M7 wires through the gcell columns at each
lower tile's east edge (x 155.04, 292.98, 429.78 and 566.58). M7's
adjustment of -0.9 gives back the capacity that the router halves over
the tiles, but at those columns it also nearly doubles real tracks.
We tried a region adjustment of 0.1 on M7 over the four channels beside
the lower tiles' east edges. The router then reported 47.0 million
units of M7 resource against 3.76 million without it, so that trial
tells us nothing, and it was stopped. Two global routes of run 025's
tree database with M7's whole-layer adjustment at -0.75 and -0.6 (in
copies of the build folder, not routed further) left the worst column
at 11 wires, with no overflow, 759 mm and 775 mm of wire and setup
-9.6 and -9.3 ps before repair. A smaller doubling alone thus does not
bring those columns down to their tracks. The wires are counted at
y 80 um from the guide files: for -0.9 the guides that the detailed
route read, for the trials those of their first pass.

============================  =======  =======  ========
M7 adjustment                 -0.9     -0.75    -0.6
============================  =======  =======  ========
M7 resource (router's units)  3.76 M   3.59 M   3.18 M
worst column, wires           13       11       11
columns over 8.9 wires        16       16       17
overflow                      0        0        0
============================  =======  =======  ========

A region adjustment, tried again
--------------------------------

The region adjustment was tried once more at 0.5, over M7 from 0.6 um
inside each lower tile's east edge to the next tile (to the die's edge
after tile 6), in a copy of the build folder from run 025's tree
database, with the detailed route at 8 threads. The router again
reported about 47 million units of M7 resource, but the guides changed
as intended: at y 80 um only one gcell column held more than 8.9 M7
wires, the column at x 566.58 (10 wires) that the region covered only
in part. The repair ended at setup +9.1 ps and hold +2.7 ps, with no
overflow.

=====  ========================  ===========================
round  run 025 (M7 -0.9 alone)   trial (region 0.5 added)
=====  ========================  ===========================
0      15,223                    13,346
1      2,962                     2,577
2      2,046                     1,897
3      158                       149
4      56                        37
5      33                        21
=====  ========================  ===========================

After round 5 the trial had one M7 short along a crossing, at x 567.0
in that partly covered column, against 13 in run 025. The others were
M3 markers between signal nets and the VDD and VSS rails or straps, in
the south strip (y 2 to 5), at the west edge (x 3, y 150 to 171) and at
x 29 beside u_tile0, and one M6 marker against an obstruction. The
trial's route was stopped in its sixth round (21 markers at 70% of it).

The flow now applies this adjustment at every global route of the top
(``tile_edge_m7_adjustment`` 0.5 and ``tile_edge_m7_reach`` 1.0 um in
the top's settings, so that the column at x 566.58 is covered, and
``set_tile_edge_m7_adjustment`` in flow/load.tcl). No run has used
these settings yet.

Run 026 took the top from these settings (commit 2d9f295) on run 025's
tile views, started near the end of the session. Placement and the tree
came out as in run 025 (-62.1 ps and -126.8 ps), the global route had
no overflow and 757 mm of wire, and the repair left setup +9.1 ps and
hold +2.7 ps. At y 80 um no gcell column held more than 7 M7 wires
(run 025: 13). Its detailed route started at 04:18 and stops with the
session.

Not done
--------

* The top's detailed route stops with the session, so there is no ECO,
  patch, finish or sign-off of run 025, and run 023's misses stand for
  a top on the RTL before the mend.
* The M7 adjustment beside the lower tiles' east edges is in the flow
  but has only been tried at 0.6 um reach, up to round 5 of a detailed
  route; the router's M7 resource report with a region adjustment (47
  million units) is not understood.
* The M3 markers against the rails in the south strip and at the west
  edge, which run 023 also had in part, have no fix.
* The reply path's stale reply stays (above).
