Run 024: both levels rebuilt from a clean checkout on a new machine
=================================================================

The machine that held runs 014 to 023 and their databases was replaced,
so ``make`` rebuilt both levels from the repository into an empty build
folder: the tile through its views and sign-off, and the top through
global route and into detailed route. This is the first run of the
tile from a clean checkout since run 014, and the first of the top with
the floorplan's own strap-end cut (commit dd252a0).

The tile
--------

``make ppr_tile`` at commit dd252a0 took 1 h 56 min (synthesis at
11:02, views at 12:58), at 4 threads outside detailed routing and 10
in it. Every stage up to the ECO matches run 014 figure for figure
(placement -13.2 ps, clock tree -33.4 ps, global route repaired +5.8 ps
and hold +1.3 ps with 50,588 cells; detailed route in six rounds,
29,995, 7,799, 7,008, 387, 24 and 0 markers, in 61 minutes). The
patch, whose code changed since run 014 (the tile's settings leave its
new parts off), made the same moves as run 014's: four clock pins to
sibling leaves and 23 HB1 cells on ingress hold misses. Its route took
four rounds (1,678, 120, 86, 0) where run 014's took seven.

``signoff run signoff/ppr_tile.toml --record`` (-j 6, 17 minutes) gave
SIGNOFF PASS with 27 checks:

===============  ====================  ====================
figure           run 014               run 024
===============  ====================  ====================
setup at SS      +5.5 ps               +5.7 ps
hold at FF       +1.6 ps               +1.6 ps
clock-pin slew   58.3 ps at TT         58.8 ps at TT (60)
static drop      0.537%                VDD 0.537%, VSS 0.503%
power at TT      23.76 mW              23.76 mW
wire length      653,383 um            653,352 um
===============  ====================  ====================

The settings split (below) changed the key of the tile's ECO, patch
and finish stages, so they were run again at commit 6b03d4e in a copy
of the build folder. The DEF, netlist, LEF and the three Liberty views
came out byte for byte the same, and the SPEF files differed only in
their date line; the databases and GDS differ in their binary stamps.
The copy's outputs and keys replaced the first ones, and the tile was
signed off again on them (-j 3), so that the sign-off record names the
files that the top reads.

Settings split
--------------

Every stage reads the level's settings file, and its key holds that
file, so a change to a patch setting (such as the wire edits, which
name one route's statements) started the top again at the floorplan:
about five hours. The settings that only the ECO, patch and finish read
now stand in ``flow/ppr_cluster_patch_settings.tcl``, which only those
stages read. The tile's stay in its main settings, since moving them
would change the key of every tile stage, and its patch settings file
says so.

The top
-------

The floorplan cut 232 strap ends on M7 back to their last via (VDD
straps to y 14.917 um, above the via stack of the rail at 14.85 um;
VSS straps to 14.647 um), the cut that the patch had made on run 023's
ECO database. The top then ran as run 023 did:

=====================  =====================  =====================
stage                  run 023                run 024
=====================  =====================  =====================
placement              -1.8 ps, 24,695 cells  +0.6 ps, 24,686 cells
clock tree             -18.5 ps, hold -21.6   -8.9 ps, hold +4.2
global route           -29.4 ps, 749 mm       -11.0 ps, 749 mm
global route repaired  +2.5 ps, hold +5.0     -2.8 ps, hold +5.1
overflow               none                   none
=====================  =====================  =====================

The estimate after the repair reads setup 2.8 ps short at SS, where
run 023 read +2.5 ps and came out of detailed routing at +4.8 ps.
Detailed routing started at 13:27 (12 threads).

Strip flops against the tiles' port registers, at global route
----------------------------------------------------------------

Run 023's clock-insertion check missed the strip-to-port offset (-42.4
ps at SS, 38.0 ps at FF, against 20 either way), and run 018's
arrivals had shown that no shift of the strip leaves met both corners.
To find out why, ``scripts/clock_insertion.tcl`` was run on run 024's
global-route database: the top's netlist with the flow's placement
estimates (scripts/stage_views.tcl, the clock wires estimated on M6)
and the tile's sign-off netlist and parasitics, with an added breakdown
of the pairs by kind (a copy of the script outside the repository; the
committed script now gives the range at each tile). An offset is the
capturing register's clock arrival minus the launching one's, so that
for the 4,168 ingress pairs it is the tile's register minus the strip
flop, and for the 736 descriptor pairs the strip flop minus the tile's
register.

======  ========  ==============================  ==============================
corner  kind      range                           median
======  ========  ==============================  ==============================
SS      ingress   -0.4 to 44.0 ps                 14.5 ps
SS      desc.     8.9 to 45.2 ps                  22.5 ps
FF      ingress   8.1 to 53.9 ps                  29.7 ps
FF      desc.     0.1 to 36.2 ps                  16.9 ps
======  ========  ==============================  ==============================

Every tile shows the same range (0 to 45 ps at SS, 0 to 54 ps at FF);
the tile pins lie within 11.1 ps of each other at SS and 17.4 ps at FF.
So the miss is not a tile that runs early or late: each kind's pairs
spread over 36 to 46 ps, about the width of the whole window (40 ps),
and at FF both strips run earlier against the tiles than at SS (the
ingress median by 15.2 ps, the descriptor median by 5.6 ps), as paths
with a larger share of cell delay do. All descriptor flops hang on the north strip's branch and all
ingress flops on the south strip's, and both branches are balanced to
the tiles' latest register (the timing view's max_clock_tree_path,
262.3 ps at SS, where its min_clock_tree_path is 201.0 ps), not to the
registers that they pair with. Balancing each strip to the middle of
its own pairs would centre SS, but the spread alone (44.4 ps for the
ingress pairs at SS, 45.8 ps at FF) leaves no room: the flops would
need targets by bit, taken from the tile's own arrival at each port's
register at both corners, which the tile's views do not carry. That is
the next step for this miss, not yet in the flow.

The clock arrivals behind those offsets, in the same sessions (times
from the cluster pin, u_tile0 for the tile's registers; the other tiles
read alike):

==================================  ====================  ====================
registers                           SS                    FF
==================================  ====================  ====================
south strip (4,096 ingress flops)   489.3 to 494.5 ps     326.4 to 330.4 ps
u_tile0 beat_data (512)             497.0 to 530.2 ps     353.1 to 381.1 ps
north strip (384 descriptor flops)  514.8 to 522.3 ps     355.0 to 359.3 ps
u_tile0 desc_data (43)              482.2 to 483.6 ps     339.6 to 341.3 ps
==================================  ====================  ====================

``make clock-insertion`` now writes these figures for every tile
(scripts/clock_insertion.tcl, lines port_register_offset_KIND,
strip_arrival_KIND and tile_arrival_KIND); on the same inputs at SS it
gives the ingress pairs' tile registers 490.5 to 534.8 ps over all
eight tiles and the descriptor pairs' 475.7 to 506.3 ps.

Both strips are tight (5 to 8 ps). The descriptor strip runs 31 to 40
ps after the tile's descriptor registers at SS and 14 to 20 ps after
them at FF: it is balanced to the tile's latest register, and the
descriptor registers are among the earliest. Balanced to those
registers instead, it would meet the window at both corners. The
ingress side has two causes: the tile's own beat_data registers spread
over 33 ps at SS and 28 ps at FF, most of the window, and the south
strip's path scales from SS to FF by 1.50 (491.0 to 327.6 ps at the
median) where the tile's path to beat_data scales by 1.40 (505.4 to
361.5 ps): the strip's delay buffers (BUFx4, SLVT) ahead of its root
make up more of its delay than cells do of the tile's, so a strip
centred at one corner is off at the other. All 512 beat_data registers of
u_tile0 sit behind nine buffer stages (BUFx8, BUFx12 and BUFx24) and no
clock gate, so their spread is the tree's own skew between its leaves.
Closing it needs the tile's
port registers balanced among themselves and a strip path that scales
as the tile's does (for example a branch fed beside each tile's clock
pin through buffers like the tile's own tree), which is a change of
both levels' trees and has not been tried.

Long nets at global route
-------------------------

Run 023's 5 slew pins were long wire-buffer nets that the repair at
global route had read under the limit with its 45% margin, and the
patch's reroute of them onto M6 and M7 left markers (run record 025).
To compare the estimate with the extracted wires once run 024 is
routed, scripts/long_net_slew.tcl (a list, not a check; it stops with
FLW-0093 when no net is long enough, seen on the tile's route with a
span of 100,000 um) routed run 024's repaired global-route database
again and wrote the estimated slew at SS of each
signal net whose pins span 80 um or more (2,753 nets). 101 read over
320 ps: 97 ingress crossings (tile_ing_data, up to 514.0 ps at
u_tile7/ing_data[353]), 2 tile_rst_n branches (up to 589.5 ps) and 2
wire-buffer nets (net31560, 357.2 ps; net31603, 326.9 ps). The
crossings are held from repair (the flow keeps them as placed), and in
run 023 sign-off read none of them over the limit, while wire-buffer
nets of this kind came out over it: the estimate errs high on the M7
crossings and low on the long M3 nets in the channels. The same list
on the routed and extracted database (STAGE=5_route) gives each class
its own factor; that comparison waits for the route.

The reset synchronizer's clock pin, 68.2 ps at TT at run 023's
sign-off, reads 43.1 ps at TT on run 024's global-route database with
the flow's placement estimate (u_reset_sync.first_stage, at the end of
clk_west_0_0_0_0_0_0_tree, a BUFx8 with 14 loads), so the tree stage
does not see that miss either; the patch's leaf copy stays its cure.

Detailed route
--------------

The detailed route started at 13:27 at 12 threads. Its first rounds
came down faster than run 023's (15,479, 2,654, 1,963, 224 ...; here 14,751, 2,499, 1,974, 149, 59, 39, 38, 38
markers in rounds 0 to 7, about an hour, peak 18.0 GB),
after which the stubborn-tile rounds ran on about two threads' worth of
work: round 8 ran from 14:29 to about 16:00 and ended at 16 markers,
and round 9 was under way (16 markers at 60% of it) at 16:05, when the
session had to land; the detailed route stops with the session, so
run 024's top has no routed database.
The next run starts again from its global route (the stage keys hold),
or from the floorplan on a machine without this build folder.

Open after run 024
------------------

* The top: detailed route, ECO, patch, finish and sign-off of run 024;
  every miss of run 023 stands until then.
* The strip-to-port offset (above): a change of both levels' clock
  trees, not tried.
* The long nets' estimate against extraction, by class, on the routed
  database (scripts/long_net_slew.tcl at 5_route).

