Run 028: strip flops balanced to their tiles' port registers
============================================================

Run 027 passed sign-off, but the project's clock insertion check put
the strip flops up to 55.0 ps (SS), 52.0 ps (TT) and 60.7 ps (FF) from
the tile port registers that they talk to, against the specification's
20 ps (Clock tree) and past the figure that the miss had been listed
with since run 023 (42.4, 32.4 and 38.0 ps).

What moved between runs 023 and 027
-----------------------------------

Run 026 and run 027 used the same clock-tree scripts. Read on each run's
routed database with its sign-off parasitics at SS, top alone and
without derates (a scratch session, the strips' flops by leaf buffer):

======================  ======================  ======================
flops                   run 026                 run 027
======================  ======================  ======================
south strip (4,168)     484.4 to 518.4 ps       495.5 to 514.3 ps
north strip (394)       483.5 to 502.2 ps       501.1 to 532.3 ps
======================  ======================  ======================

The tile registers that they pair with did not move (``make
clock-insertion`` at SS: ingress registers 490.5 to 534.8 ps in run 026,
487.8 to 535.4 ps in run 027; descriptor registers 475.7 to 506.3 and
473.0 to 506.8 ps). The strips did: the south strip about 17 ps later
at its median, the north strip 20 ps later and spread over 31.2 ps
instead of 18.7 ps, most of it at one leaf
(``clk_north_0_1_1_0_0_tree``, 525.6 to 532.3 ps), whose flops pair
with ``u_tile3``'s descriptor registers (the 55.0 ps at SS).

The cause is the same in every run since the strips got branches of
their own:

* Each strip was one branch, balanced by its mean to the tiles' latest
  flop (the timing view's ``max_clock_tree_path``, 262.3 ps at SS), not
  to the registers that it pairs with. The tile's own tree clocks its
  ingress registers 0 to 34.8 ps before its latest flop and its
  descriptor registers about 49 ps before it (the routed tile of run
  025 at SS), and the tile pins arrive up to 14.4 ps apart at SS and
  24.1 ps apart at FF. The window that a single strip branch would have
  to hit is thus wider than 40 ps on its own.
* Where each strip then lay inside that window was set by the routed
  trims, by whole buffers and threshold swaps against the same wrong
  target: in run 026 the patch took one 21 ps delay buffer out of the
  south branch; in run 027 the ECO slowed it by two threshold swaps
  (522.9 to 531.2 ps by the ECO's timer). The north branch's upper
  levels drive wires of over 100 um along the strip, which routed
  slower in run 027 (its first node 62 ps against 50 ps in run 026).
* The south strip hung on the trunk's root buffer and shared only that
  buffer with the tiles. Its path is mostly delay cells and took 1.50
  times as long at SS as at FF, against 1.40 for the tile's (run 024),
  so a strip centred at SS ran about 15 ps early at FF.

The change
----------

* ``flow/port_clock.tcl`` (``make ppr_tile-views``) reads the routed
  tile with the SS view's parasitics, as the views are written, and
  lists for each ingress and descriptor port how much earlier than the
  tile's latest flop the register behind it is clocked
  (``build/ppr_tile/ppr_tile_port_clock_SS.txt``: 565 ports, latest flop
  275.4 ps after the pin in that session).
* ``flow/clock_branches.tcl``: every strip flop that talks to a tile
  port joins a branch of that tile, its kind (ingress or descriptor) and
  its register's lead, in bins of 10 ps (4 ingress and 2 descriptor
  branches a tile, 48 in all). The flops on descriptor bits that the
  tile ties to a constant take their kind's mean lead, since they are
  port registers of the top. Each tile's two feeds stand beside its tap
  on the spine net, so that root, trunk, centre and spine are common to
  a strip flop and its tile's register. A bin is balanced to its tile's
  pin latency plus the tile's insertion less its lead, with leads over
  45 ps counted as 45 ps so that the descriptor flops stay within
  sign-off's port-register window (5% of the period from the mean).
* At global route the bins get whole buffers on the arrivals measured
  before any edit, and threshold swaps after a fresh route; the ECO's
  trim takes each bin to its target within 3 ps, and the patch's
  shorten takes buffers out of a bin that runs late.

A first start (commit 1146d93) measured the bins at global route after
cutting buffers into their feeds' nets. Such a net then has no
parasitics, so the bins behind it read the feed's wire as none and
were given too much delay: once routed again, the bins of tiles 0 and 7
ran 42 to 45 ps late and those of tiles 1, 2, 5 and 6 about 14 ps. The
repair at global route then put hold cells of up to 446 ps on ingress
inputs and ended at -54.7 ps of setup; the run was stopped in detailed
routing. Commit fd0a7b4 counts the buffers on the arrivals measured
first and makes the swaps after a fresh route; the bins then lay -4.6
to +7.6 ps from their targets at global route, and the repair ended at
+1.1 ps of setup and +4.7 ps of hold with 63 hold buffers (run 027:
+7.9 and +4.9 ps).

The ECO's first start, with the bins trimmed to their targets, was
read by a scratch session on its database and extracted parasitics
(the port registers of sign-off's clocks check and their nominal
arrivals at SS; on run 027's ECO database the same session gave
25.6 ps, where sign-off gave 24.8 ps on the final layout): the
configuration port registers, which stay with the top's other branches
at the tiles' latest flop, sat 43.6 ps over the mean of all port
registers, past sign-off's 41.7 ps, since the strips, 4,560 of the
4,792, now run ahead of that flop. They have 5 ps of setup slack, so
they can't come earlier. Commit 8690543 holds the strip bins 10 ps
after their targets in the routed trims; the same session then gave
36.2 ps, and the patch was started again from the ECO.

Run 028
-------

Run 027's placement (commit 8c8c753); clock tree, global and detailed
route at commit fd0a7b4; ECO, patch rounds and finish at commit
8690543, reached by ``make`` with ``-o`` for the clock tree, global
route and detailed route databases (commit 8690543 changed
flow/clock_branches.tcl, which those stages read, in the routed trims
only). Figures by stage are in the run table.

=====================  =====================  =====================
stage                  run 027                run 028
=====================  =====================  =====================
clock tree, hold       4,440 hold buffers     2,621 hold buffers
global route repaired  setup +7.9 ps, hold    setup +1.1 ps, hold
                       +4.9 ps, 32,766 cells  +4.7 ps, 34,659 cells
detailed route         4 M6 shorts, 715 mm    1 M6 short, 720 mm
patch rounds           34 and 21 cells        59 and 6 cells
sign-off               PASS, setup +18.7 ps,  PASS, setup +2.4 ps,
                       hold +3.1 ps           hold +2.1 ps
=====================  =====================  =====================

``signoff run signoff/ppr_cluster.toml --record -j 12``: SIGNOFF PASS,
29 checks (25 minutes); setup +2.4 ps at SS on ``u_cfg.head_data[3]``
to ``u_cfg.command_count[14]``, hold +2.1 ps; clock-pin slew 46.3 ps at
TT; port registers within 36.0 ps of their mean at SS (at most 41.7;
``tile_ing_data[191]``), 34.8 ps at TT, 33.5 ps at FF; worst slew
295.6 ps; IR drop VDD 1.570%, VSS 1.756% (at most 1.8%); 244.0 mW;
720.7 mm of wire.

``make clock-insertion`` on sign-off's netlists and parasitics, with
run 025's tile:

======  ===========  ===========  ===========  ===========  ===============
corner  tile pin     in tile      any flop     skew         strip to port
======  ===========  ===========  ===========  ===========  ===============
SS      283.4 ps     266.8 ps     550.2 ps     96.3 ps      -25.6 ps
TT      238.2 ps     214.8 ps     452.9 ps     89.0 ps      -28.4 ps
FF      214.4 ps     188.1 ps     402.5 ps     93.0 ps      -33.6 ps
run 27  268.7 ps     266.8 ps     539.1 ps     87.0 ps      55.0, 52.0,
                                                            60.7 ps
limit   270 ps       290 ps       595 ps       100 ps       20 ps
======  ===========  ===========  ===========  ===========  ===============

By kind (min, median, max):

======  ==========================  ==========================
corner  ingress pairs (4,168)       descriptor pairs (736)
======  ==========================  ==========================
SS      -2.6, 9.3, 20.2 ps          -25.6, -21.4, -1.8 ps
TT      -2.3, 12.6, 23.0 ps         -28.4, -22.0, -4.5 ps
FF      0.1, 17.0, 29.2 ps          -33.6, -24.5, -7.6 ps
======  ==========================  ==========================

The strip offsets come within the figures listed for the miss (42.4,
32.4 and 38.0 ps) and about half of run 027's, but still miss 20 ps,
and the cluster pin to tile pin figure now misses the plan's 270 ps at
SS. Read from these reports and the flow's logs:

* Descriptor pairs. Each tile's ``desc_valid`` register enables all of
  that tile's descriptor strip flops, so the check pairs each of them
  with its data register and with the valid register, which the tile
  clocks 19 ps later at SS (lead 30.0 ps against 48.1 to 49.6 ps). The
  worst pair at every corner is a valid register against a descriptor
  strip flop. The flow pairs each strip flop with its data register
  only.
* Derates. The routed trims read the flow's timer, whose arrivals carry
  the SDC's 5% late derate, against the timing view's
  ``max_clock_tree_path``, which does not; the check's times are
  nominal. The strips thus come out about 15 ps early against the
  check (the ingress median is +9.3 ps at SS where the trims aimed at
  -10 ps).
* Scaling. The ingress median moves from 9.3 ps at SS to 17.0 ps at FF:
  the strip path, beyond the tap, still has more of its delay in cells
  than the tile's.
* Tile pins. Before any balance at the clock tree stage, the tile
  branches without delay buffers came out at 528.2 to 534.7 ps against
  515.9 to 519.7 ps in run 027 (same tree, same placement): the
  sixteen feeds (BUFx24) on the spine nets slowed them, and every other
  branch is balanced up to the tiles. The latest pin is ``u_tile0``'s at
  283.4 ps at SS.

Own checks on run 028
---------------------

==================  =====================================================
check               result
==================  =====================================================
flat timing         PASS: func setup +2.4 ps at SS, +128.8 ps at FF, hold
                    +8.1 ps at SS, +0.5 ps at FF (``scan_in[1]`` to
                    ``u_tile0/entries[828]``); shift hold +15.7 and
                    +3.1 ps; no pin over its slew limit
clock insertion     FAIL: above
scan shift          PASS: 16 chains, 84,121 flops, 5,387 cycles
reset simulation    PASS: RTL, the tile's netlist and the top's netlist
SLVT share          PASS: 5.31% (23,360 of 439,590 cells)
IR per instance     PASS: worst ``u_tile6`` on VSS, 2.22% at 1.25 times peak
==================  =====================================================

Not done
--------

* The strip feeds' load on the spine, the descriptor valid pairs and
  the derate in the trims' targets are not mended; each is a change of
  the flow and another layout run. The balance is still made at SS
  only.
* The tile was not signed off again: its database, views and sign-off
  inputs are run 025's; it only gained the port clock table, written
  from that database.
* The release run (``signoff run --release``) was not run.
