Run 009: first full pass to GDS and sign-off
============================================

Both levels were taken as far as the session allowed and then through a
full ``signoff run``, so that every remaining miss is known. The tile's
chains are restitched along its tree (run 005), and the cluster has its
own tree (run 008).

Tile
----

The clock stage met setup (WNS -0.2 ps) and hold (with a 5 ps margin)
with 1,148 hold buffers, at 46,681 cells and 54.4%. Global routing had no
overflow (756.5 mm), but took 17 minutes and lifted non-default rules
from clock nets to get there. Timing repair on global-route parasitics
then closed at +0.03 ps, yet the incremental reroute of the repaired nets
reported -385.3 ps afterwards::

    424.88 1105.86 v _44120_/Y (NOR2x1_ASAP7_75t_L)

A NOR2x1 drives a net that the reroute made long. The ECO stage
(flow/eco.tcl: repair on extracted parasitics, reroute of the touched
nets only) is meant for this, but was not run in this pass, so sign-off
judges the routed database as it stands.

Detailed routing converged slowly::

    [INFO DRT-0199]   Number of violations = 40388.   (first route, 22 min)
    [INFO DRT-0199]   Number of violations = 11230.   (first repair round, 25 min)
    Completing 80% with 9644 violations.              (second round)

That full run was stopped, and the pass routes again with the first
route and two rounds of repair (``route_iterations 3``), so that it ends
within the session; what is left is listed by sign-off.

Cluster
-------

Global routing of the top overflowed by 136,682 over 20 rounds
(27 minutes). Of the overflowing regions, 19,760 lie over the tiles, 148
in the south strip and 92 in the other strips and channels. Over a tile
only M7 is free, and each region there reports capacity 0 at the tile's
pins or M7 full under the crossings::

    M2   1037956  472213  45.49%   8 / 1 / 30427
    M3   1218277  725590  59.56%   1 / 16 / 87396
    Total                          22 / 32 / 136682

The top was therefore not detail-routed in this pass. Its database for
sign-off is the clock stage's (run 008), with no signal wires, so the
routing, extraction-based timing, DRC and LVS checks at the top judge an
unrouted layout. The cause to work on next is the access to the tiles'
pins: the tile's abstract is written with ``-bloat_occupied_layers``,
which blocks M1 to M6 right up to the pins.
