Run 013: a patch stage for the tile's last misses, and the top's repair at global route
=====================================================================================

Run 012 left the tile with one hold endpoint (-7.6 ps at FF) and four
clock pins over the slew limit (82.9 ps at TT), and the top at global
route with its repair stopped on ``EST-0104``. This run adds a patch
stage after the timing ECO and works on the top's repair. Neither level
was signed off from it: the tile's patch did not route clean, and the
top's repair did not run.

Tile: the four slow clock pins
------------------------------

Read with sign-off's TT parasitics and its path divider, the four pins
are the far loads of one leaf of the extractor's gated clock,
``clknet_3_3__leaf_u_extract.position_clk``: a BUFx24 at (44, 111) um
drives 19 flops, 15 of them within 10 um and four 30 to 40 um away at
(61, 82), (58, 84), (35, 82) and (44, 74) um. Their wire adds 23 to 27
ps, and their slew reads 76.5 to 83.5 ps (sign-off: 82.9 ps). The four
lie in the crowded corner of the rule registers and clock gates that
run 010's markers showed.

The patch stage (flow/eco_patch.tcl, 6_1_patch) finds clock pins over
55 ps at TT and hold misses at FF on the routed database, mends them,
legalizes only the new cells and routes only the nets that they touch,
with their neighbours' nets. A first margin of 3 ps put delay cells on
15 ingress inputs whose setup at SS the patch session does not load, so
it mends only misses.

===========================================  ==========  ===============================
attempt                                      markers     what happened
===========================================  ==========  ===============================
BUFx24 copy of the leaf beside the four      485         incremental route of 159 nets
pins, hold cell at proto_kind[2]/SI                      stopped on DRT-1231 once, then
                                                         ended at 485 markers
BUFx8 copy, neighbours' nets routed too,     480, 480    incremental route (137 nets)
then every net routed again on its guides                1,968, 807, 772, 527 ... 480;
                                                         the full reroute 30,281, 8,047,
                                                         7,159, 767 ... 480 after 30
                                                         rounds (60 minutes)
each pin moved to the nearest sibling leaf   678, 439,   incremental route (41 nets),
of the same gated clock (clkbuf_3_4 and      440         stopped after three rounds
clkbuf_3_1), no new clock cell
as above, fill taken out only within 3 um    625, 386,   incremental route (41 nets);
of the hold cell (131 cells) and placed      387, 194    a first try was killed for
again after routing                                      memory (25 GB, beside a sign-off
                                                         run); stopped at the session's
                                                         end while still falling
===========================================  ==========  ===============================

In every attempt the hold cell mended the scan path (-7.6 ps to +3.7 ps
before routing), and the patched slews were under the limit before
routing, but the markers stayed in the same square (x 40 to 60 um, y 75
to 100 um), on the nets of the placement buffers there and on VDD and
VSS. Only the last attempt, which leaves the fill in place away from
the new cell, was still falling (194 markers after four rounds) when it
was stopped; it is the one to run to the end next. Run 012's full route from the global route's guides converged to
no marker; routes from the guides of an incremental global route did
not, with or without the wires of the other nets. The cause is not
found. The tile's database and views are run 012's again (the patch's
database was taken through the final stage once and then set aside), and
its pending rows stand with run 012's figures. Signed off again on
that database with the pending rows as they now read::

    SIGNOFF OPEN ppr_tile (not signed off): 25 passed; open: slack, clocks
    setup_slack_ns=0.003743 hold_slack_ns=-0.007553 power_mw=23.751

Every patch session also stopped once with ``DRT-1231`` on
``entries[1550]/SE``, a pin that no patch touched; the stage now routes
that pin's net again and starts the router once more, up to five times.
The stage's log was overwritten by its extraction's (both wrote
6_1_patch.log), which is also true of the ECO stage's 6_eco.log in
earlier runs; extraction now logs to ``*_extract.log``.

Top: repair at global route
---------------------------

Placement was run again with two changes:

* A scan input's port buffer was placed beside the far flop that it fed
  before the chains were stitched, and repair laid four wire buffers
  towards it (280 ps before tile 0's scan pin, -239.4 ps at placement).
  Port buffers farther than 50 um from their port now move beside it
  after stitching (25 of 4,728). Moving all of them to the edge left the
  second global route unfinished.
* Cells that repair puts over a tile go to the side nearest the pins of
  their nets, not to the nearest edge.

==========================  =========================  =================
figure                      run 012                    run 013
==========================  =========================  =================
placement, setup            -54.3 ps                   -148.5 ps
clock tree, setup           -159.2 ps                  -262.6 ps
global route, setup         -392.9 ps                  -197.3 ps
global route overflow       39                         286
tile pins after rebalance   264 to 294 ps              262.2 to 280.7 ps
==========================  =========================  =================

Placement's worst paths are now the synchronous reset of the
configuration stages (``config_rst_n`` to tile 7's stage, -148.5 ps);
at global route they are the request registers into tile 0 and one
ingress crossing to tile 5 (-125.2 ps). Three of the five tile branches
reach their tile pins within the top's share of 270 ps; tiles_ch4 reads
270.9 ps and tiles_ch0 280.7 ps.

The global route did not settle: after its 20 passes the router
dropped the wide rule of one clock net after another (``GRT-0273``, on
clk_tiles_ch0, the ports and west repeaters and the west spine), 20
passes each, and ended at 286 overflow. Run 012's route, from a
placement without the two changes above, ended at 39 after 20 passes;
which change moved the overflow is not yet known.

The repair at global route stopped with ``EST-0104`` twice more:

* with the rebalance's delay buffers inserted by the resizer's
  ``insert_buffer`` in the repair's incremental session (the insertion
  itself then crashed in the detailed placer, signal 8 in
  ``pointOffMacro``, once global-route parasitics had been estimated);
* with the rebalance done by odb on a first route without congestion
  passes, and the whole route made again from the start before the
  repair's incremental session.

So any session in which the clock tree has been edited through odb
stops in repair. The rebalance now runs in a session of its own
(flow/clock_rebalance.tcl, database 5_0_clock_rebalance), and the
global route stage reads its database. Run so, the global route read
-230.5 ps before repair with 236 overflow (the router again dropped the
wide rule of one clock net), and every tile pin came within the top's
share: 254.2 to 267.5 ps, the strips' and channels' branches 512.7 to
544.8 ps. The repair then started without EST-0104, but
``repair_design`` had not finished its first iteration (35,061 nets to
check) after 30 minutes, as in run 011, and the run was stopped at the
session's end. Which nets make it slow is still to be found (the
closure's item 5).

Not run: the top's detailed route and sign-off, the tile's sign-off on
a patched database, flat timing, clock insertion, per-instance IR, scan
shift and reset simulation on new databases.
