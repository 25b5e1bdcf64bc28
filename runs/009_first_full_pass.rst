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

Routed tile
-----------

The capped detailed route ended with 777 markers::

    [INFO DRT-0199]   Number of violations = 777.

The final database was taken from the routed stage without the ECO
stage (``FINISH_SOURCE=5_route``), streamed to GDS, and its views written
at SS, TT and FF, each in a session of its own.

Sign-off
--------

``signoff run signoff/ppr_tile.toml``::

    FAIL  mutants      1 of 2 items passed   80 % (at least 85), 24 of 30 caught
    FAIL  structure    6 of 7 items passed   5 constant outputs not listed
    FAIL  electrical   1 of 13 items passed  357 pins over slew at SS, worst 1.234 ns
    FAIL  slack        21 of 30 items passed setup/func/SS -0.38166 ns, 865 endpoints
    FAIL  lvs          6 of 7 items passed   67 shorts
    FAIL  drc          3 of 8 items passed   5 rules beyond a stock block's
    FAIL  clocks       8 of 10 items passed  slew/func/TT 80.779 ps (at most 60)
    FAIL  routing      4 of 29 items passed
    PASS  power        22.594 mW     PASS  ir   0.537 % (limit 0.6)
    SIGNOFF FAIL ppr_tile (not signed off): 19 passed

Clock latency 258 ps (mean at SS), skew 79.7 ps, port skew 23.8 ps.

``signoff run signoff/ppr_cluster.toml`` on the unrouted top (SIGNOFF FAIL, 11 passed; equiv, rtl and crossings open): function
(design, bench, coverage, mutants, gatesim), size, structure, placement
and grid pass; the extraction-based checks cannot run (no routed net),
routing has 37,699 open nets, LVS finds the mirrored tiles off their
places in the GDS (and DRC then finds the GDS overlapping itself), and macros finds the tile's abstract changed since
the top was placed. Every failing item is in signoff/pending.

Own checks, on the tile netlist of the global-route stage (the routed database adds only fill) and the cluster's final netlist::

    SCAN SHIFT PASS: ppr_tile, 8 chains, 9693 flops, 1340 cycles
    SCAN SHIFT PASS: ppr_cluster, 16 chains, 84635 flops, 5419 cycles
    RESET XSIM PASS: ppr_tile_gates, 2 control outputs known after reset
    RESET XSIM PASS: ppr_cluster_gates, 11 control outputs known after reset
    SLVT share: 12158 of 407509 cells, 2.98% against 25%: PASS

Flat timing, the insertion and skew script and the per-instance IR
script were not run on final data, since they read the top's extracted
parasitics and drop.

Next
----

In order: route the top (pin access to the tile abstract, M7 crossings),
run the ECO stage on the tile, rebuild both levels at the proposed side
of 125.376 um, start each cluster chain at its tile so that the RTL can
state the tiles' scan inputs, tie the reserved descriptor bits in the
top, and fix the stream-out of mirrored tiles.
