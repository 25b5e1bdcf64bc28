Run 023 routed and signed off; why the patch's route does not converge on the routed top
=========================================================================================

Run 023 (the flow of commit a285f01 through detailed route and ECO, on
run 014's tile) is the first top whose placement kept the reset fan-out
short. It went through detailed route, the ECO, two patches and a full
``signoff run`` with ``--record`` on its ECO database. Before its patch,
run 022's patch route (785 markers) was read net by net, and two
changes to the patch came of it (commits 7ee13d1 and 07ce8c6); run
023's patch showed the second to be wrong, and commit 58ef83c takes it
out and makes the finish stage choose the database itself.

Run 022's patch read again
--------------------------

Each net's wire of run 022's ECO database and of its patched database
was compared (number of wire entries per net, read in OpenROAD). 678
nets had changed: the split nets of the 43 new cells, and the nets of
every cell within 1 um of a new one. Of those 678, 390 had more than 8
pins or pins spread over more than 20 um (half-perimeter), and 614 of
the 785 markers lay on such nets alone, 271 of them more than 20 um
from any new cell. The worst pair, net31997 (3 pins, a wire buffer's
70 um net) and _06361_ (3 pins, 50 um), both neighbours of the 20 hold
cells stacked at x 155.8 um in the central channel, had been laid on
one M7 track (x 155.808) from y 151 to 192 um and carried 48 markers.
The router's last 25 rounds moved none of them. A net routed again
whole, far from the cell that called for it, goes where the incremental
global route sends it, and on a routed top those tracks are taken.

The patch now leaves the wires of a neighbour's net with more than 8
pins or a span over 20 um (settings patch_neighbour_pins and
patch_neighbour_span; the tile keeps its old rule, with no limit). A
pin that a new cell leaves without access is still caught by the
router's retry.

A second change routed again the signal net of each marker that the
detailed route had left, with the track beside a supply strap blocked
for the router where the marker was a spacing one. It was meant for the
M7 markers at the south strip straps' ends (below).

Run 023: detailed route and ECO
-------------------------------

The detailed route took 180 minutes at 12 threads (168 in its rounds,
peak 31.4 GB; run 022: 143 minutes) and ended at 11 markers after 30
rounds (15,479, 2,654, 1,963, 224 ... 62 for three rounds, then 22,
29, 21, 12 and 11 from round 20 on)::

  Metal Spacing  M7  VSS and 7 ingress crossings at y 14.97 to 15.12
                     (x 112.6, 224.9, 386.2, 389.1, 498.5, 550.4, 553.2)
  Metal Spacing  M3  VSS and net33674 at (2.88, 208.95)
  Metal Spacing  M3  VSS and net38843 at (547.38, 280.23)
  Short          M6  u_ingress5.out_valid with VSS and with u_tile4's
                     obstruction at (354.49, 16.64)

The seven M7 markers are the class of run 022's six: each ingress
crossing climbs to M7 on the track 0.04 um beside the end of a south
strip strap (0.16 um wide, x 224.76 to 224.92 um for the one at 224.9,
ending at the lower tiles' edge, y 15.12), where the kit's spacing
table asks 0.072 um beside a wire over 0.033 um wide. The two M3
markers are on scan-enable nets (over 8 pins) at the west and east
edges. The M6 short lies over u_tile4, 1.5 um inside its south edge,
and sign-off's LVS found it as a short of VSS to u_ingress5.out_valid.

Extracted, the routed database met setup (+4.8 ps at SS in the flow's
session) and missed hold by -2.5 ps at FF; the ECO's 8 threshold swaps
gave +5.3 ps and left hold at -2.5 ps.

Run 023: the patches
--------------------

The patch (commit 07ce8c6) found no late clock leaf, copied one leaf
for the two reset synchronizer flops (65.4 and 68.2 ps of clock slew
at TT against 55 in the flow), put 20 hold cells (17 of them with the
8 ps margin on paths from the tiles to reply_mid_data), and routed
again 280 nets, the 7 crossings and u_ingress5.out_valid among them.
It ended at 189 markers (570, 199, 196, 184, 183 ... 182, 205, 193
... 189 over 30 rounds). 100 of them are on the 7 crossings and
u_ingress5.out_valid: routed again from the south edge to the upper
tiles, they met the crossings over the lower tiles on M7 (80 M7
shorts). 6 more are the blockages themselves, which stood 0.032 um
from the next track's crossing where a 0.072 um wide shape needs
0.072 um. The other 83 lie beside the new cells in the south strip (x
279 to 303 um) and the channel east of u_tile4 (x 431 to 441 um).

So the routed markers' nets are not routed again any more (setting
patch_route_markers 0 at the top), and the finish stage now takes the
ECO's database when the patch's route left more markers than the ECO
database has (run 023: 189 against 11). On run 023 the stage chose the
ECO database and wrote the same DEF and netlist as the finish from the
ECO database by hand.

A second patch with the committed flow (commit 58ef83c: the neighbour
rule, no markers' nets) ran on a copy of the ECO database:
the same 20 hold cells and leaf copy, 272 nets routed again, and 92
markers after 30 rounds (430, 105, 104, 93, 92 ... 92). They are the
ECO database's 11 and 81 new ones, most of them beside the hold cells
in the south strip (x 279 to 303 um) and in the channel east of u_tile4
(x 431 to 441 um, y 120 to 200 um), mostly shorts and end-of-line
keep-outs on M2 to M4 between nets routed again and wires that kept
their routes. The finish stage would take the ECO database here too
(92 against 11). So the patch's route on a routed top does not converge
even with only short nets routed again, around cells put into rows
that were routed full. The hold misses and the slow clock pins are therefore left
open on run 023; mending them before the detailed route (a larger hold
margin on the tiles' paths at global route, and the reset
synchronizer's leaf checked against the clock slew limit there) is the
next step, not a patch after it.

Run 023: sign-off
-----------------

``signoff run signoff/ppr_cluster.toml --record`` (every check, -j 3
beside the patches) on the finished ECO database gave SIGNOFF FAIL with
24 checks passed; runs/signoff.csv now holds its figures.

=============  ============================  ============================
check          run 022 (ECO, no patch)       run 023 (ECO, no patch)
=============  ============================  ============================
slack          setup -73.1 ps (3 reset       setup +5.7 ps at SS, met at
               endpoints), hold -11.2 ps     every corner; hold -2.5 ps
               (15 endpoints)                at FF (4 endpoints, 6.8 ps
                                             in all)
clocks         passes (port skew 22.0 ps,    fails: clock-pin slew 68.2
               clock-pin slew 57.0 ps)       ps at TT on the 2 reset
                                             synchronizer flops; port
                                             skew 17.1 ps passes
lvs            passes                        fails: 1 short, VSS to
                                             u_ingress5.out_valid on V6
                                             at (354.51, 16.66)
routing        8 markers                     11 markers
electrical     8 slew pins at SS             5 slew pins at SS (worst
                                             wire38595/A 394.5 ps)
ir             VDD 1.34%, VSS 1.78%          VDD 1.68% (11.8 mV at
                                             clk_channels3_1_0_1_0_tree),
                                             VSS 1.7991% (12.6 mV at
                                             (551.2, 5.9))
drc            passes (337 of 1,682          passes (337 of 1,682
               windows)                      windows)
power          234.8 mW                      234.9 mW
=============  ============================  ============================

The reset fan-out that run 022 missed by 73.1 ps met with the new side
choice, and the next worst endpoints met too. The VSS drop now passes
by 0.001 points; the VDD worst point moved to a clock buffer in the
channel east of u_tile4. The two new failures are both in the router's
result: the LVS short is the M6 marker of u_ingress5.out_valid, and the
two slow clock pins are the reset synchronizer's, which the patch would
have moved to a copied leaf. The wire buffer wire38596 (BUFx24 at
(272.7, 141.2) in the middle channel) drives net38595 to wire38595 in
the south strip, 127 um below, and to load_slew31776 (293.2, 43.2):
that net's far end is the worst slew pin.

Run 023: the project's own checks
---------------------------------

On sign-off's netlists and parasitics of run 023, with run 014's tile.
``make clock-insertion``:

======  ==========  ==========  ==========  ==========  ==============
corner  tile pin    in tile     any flop    skew        strip to port
======  ==========  ==========  ==========  ==========  ==============
SS      253.7 ps    267.1 ps    526.7 ps    89.3 ps     -42.4 ps
TT      211.3 ps    215.0 ps    426.8 ps    81.2 ps     -32.4 ps
FF      188.6 ps    188.4 ps    377.0 ps    79.9 ps     38.0 ps
limit   270 ps      290 ps      595 ps      100 ps      20 ps
======  ==========  ==========  ==========  ==========  ==============

The skew over all flops is met at every corner for the first time (run
022: 124.0 ps at SS). The strip-to-port offset is set at SS and TT by
tile_ing_data[1589] against u_tile3/beat_data[53] (the strip flop
early) and at FF by tile_ing_data[3700] against u_tile7/beat_data[116]
(late): the sign changes with the corner, so no shift of the strip's
leaves meets both.

``make flat-timing``:

======  ======  ==========  ==========  =====================================
mode    corner  setup WNS   hold WNS    worst hold path
======  ======  ==========  ==========  =====================================
func    SS      +5.5 ps     +9.4 ps
func    FF      +152.0 ps   -8.8 ps     u_tile7/cfg_rsp_rdata[19] to
                                        reply_mid_data[243]
shift   SS      met         +21.1 ps
shift   FF      met         -2.5 ps     tile_ing_data[2283] to
                                        tile_ing_data[1558]
======  ======  ==========  ==========  =====================================

The next flat miss at FF, ing0_data[34] to tile_ing_data[34] (-8.6 ps),
is the port budget's reference register again (run 022's record).

``make ir-table RUN=023``: every instance within 3% at 1.25 times peak,
the worst u_tile6 on VSS at 2.04% (doc/ir_instances.rst). ``make
scan-shift`` and ``make reset-xsim`` on run 023's netlists:
both pass: 16 chains and 84,120 flops shift through, and the four-state
reset simulation leaves no control output unknown on the RTL, the
tile's netlist and run 023's top netlist.

Open after run 023
------------------

* Hold at FF (-2.5 ps, 4 endpoints) and the reset synchronizer's
  clock-pin slew (68.2 ps at TT): the patch mends both, but its route
  does not converge on the routed top (above).
* LVS short and the 2 M6 markers of u_ingress5.out_valid over u_tile4's
  south edge; the 7 M7 markers at the south strip straps' ends; 2 M3
  markers of scan-enable nets at the die's west and east edges.
* 5 slew pins at SS on long nets from the middle channel to the south
  strip.
* Flat hold at FF (-8.8 ps func, -2.5 ps shift) and the strip-to-port
  offset (-42.4 ps at SS, 38.0 ps at FF).

A study for the hold misses, not a check and not in the flow: sign-off
times the top with the kit's RVT Liberty as well as LVT and SLVT, while
the flow reads only LVT and SLVT. In an OpenROAD session that read run
023's signed-off database, its SS and FF parasitics, the kit's three
flavours and run 014's tile views, with the project's constraints, the
four endpoints read as at sign-off (-2.5, -2.3, -1.2 and -0.8 ps at
FF). Four swaps to the RVT flavour, each on the same footprint, so that
no wire moves, gave:

==================================  ======================  ==========  ==================
cell swapped to RVT                 endpoint                hold at FF  worst setup at SS
                                                                        through the cell
==================================  ======================  ==========  ==================
tile_ing_data[2283] (SDFHx1)        tile_ing_data[1558]/SI  +7.5 ps     +363.2 ps
tile_ing_data[2280] (SDFHx1)        tile_ing_data[1615]/SI  +8.8 ps     +373.7 ps
rebuffer33518 (BUFx2)               reply_mid_data[31]/SI   +2.5 ps     +529.5 ps
reply_mid_data[243] (SDFHx1, the    reply_mid_data[243]/D   +1.5 ps     +403.4 ps from it,
capture flop)                                                           +592.9 ps into it
==================================  ======================  ==========  ==================

Hold at SS and TT and the clock-pin slew were not read in that session.
A hold step of this kind (threshold swaps to RVT where setup allows,
applied as the ECO's swaps are, with no router) needs the flow to read
the RVT Liberty in its later stages; it is the next change to try for
the routed top's hold.
