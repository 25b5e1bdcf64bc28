Run 014: the tile signs off, and the top's repair at global route completes
==========================================================================

This run began on a new machine with an empty build folder, so both
levels were built again from the committed flow. The tile went through
every stage to GDS and signed off. The top reached global route with its
repair finished for the first time, and was then routed to 234
markers. Figures are
from the flow of commit 309e4d8 (the tile's stages ran its commands
before that commit's change to the top's incremental routing, which
leaves the tile's commands as they were).

Tile: rebuilt and signed off
----------------------------

The rebuilt placement matches run 012 exactly (-13.2 ps, 48,079 cells).
From global route on, the flow differs from run 012's, and so do the
figures: +5.8 ps and +1.3 ps hold after the repair at global route
(run 012: +4.9 ps and -8.8 ps). Detailed routing converged in six
rounds (29,995, 7,799, 7,008, 387, 24 and 0 markers) in 60 minutes,
with a peak of 25.8 GB. The timing ECO swapped two thresholds.

The patch stage then found the same four slow clock pins as in run 013
and moved them to the nearest sibling leaves of the extractor's gated
clock (clknet_3_4 and clknet_3_1). In its TT and FF session it found 23
hold misses of -2.2 to 0 ps, all on ingress port registers (beat_data
and beat_empty) along the south edge, and put an HB1 delay cell ahead of
each. It took out 1,141 fill cells beside the new cells and routed 788
nets again. The route converged in seven rounds (1,912, 354, 320, 44, 7,
7 and 0 markers) in 42 minutes. Run 013's attempts started from run
012's database and its single hold cell in the crowded corner; why they
did not converge is still not known.

The first sign-off failed only on the two pending rows of the tile,
under which nothing failed any more. With the rows removed, the second
run gave::

    SIGNOFF PASS ppr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

=================================  ====================  ====================
figure                             run 012 database      run 014
=================================  ====================  ====================
setup at SS                        +3.7 ps               +5.5 ps
hold at FF                         -7.6 ps (1 endpoint)  +1.6 ps
clock-pin slew at TT               82.9 ps (4 pins)      58.3 ps
insertion at SS, mean              257 ps                256.8 ps
skew                               60.1 ps               54.7 ps
port register skew at FF           not read              29.4 ps (41.7 allowed)
power at TT, workload              23.75 mW              23.76 mW
cell area                          8,229 um2             8,232 um2
=================================  ====================  ====================

The gate-level scan shift (8 chains, 9,693 flops, 1,340 cycles) and the
four-state reset simulation pass on the signed-off netlist.

Mutants
-------

The first sign-off's mutation check passed with two survivors. The bench
now kills the first (``beat_keep[19]`` stuck at 1 in comparator offset
9), since every tile, tile 0 included, reads a type word cut by the
packet's end at every even byte from 14 to 44 (the edges run, 252 more
cycles). The second (bit 31 of a tile counter's increment stuck at 0)
needs 2^31 events and stays; the specification's Verification section
lists it.

Top: why the repair at global route did not finish
--------------------------------------------------

The repair runs in the router's incremental mode, which the flow opened
with ``global_route -start_incremental`` and no other option. That
call also turns the first pass's ``-allow_congestion`` off, and with
overflow left on the route each incremental update rerouted every net
through the overflow as well as the few nets that the repair touched.
Two sessions on one database (a top placed on the tile's placement
views, global route with 814 overflow) showed it, with
``repair_design -verbose``:

==============================================  ===================================
incremental mode                                repair_design
==============================================  ===================================
``-start_incremental`` (the flow until now)     3,000 nets within 3 minutes, then
                                                14 minutes without reaching 4,000;
                                                stopped
``-start_incremental -allow_congestion``        all 34,503 nets in 14.5 minutes
==============================================  ===================================

The incremental calls now take the level's global route options, which
are empty at the tile, so the tile's commands are unchanged.

Top: global route with the repair
---------------------------------

The top was built on the tile's views written from its routed database
before the ECO (their LEF is the same as the final one), to start
before the tile had finished.

=====================================  ==================================
stage                                  figures
=====================================  ==================================
placement                              -147.1 ps, TNS -973.6 ps
clock tree                             -322.7 ps, hold +4.6 ps; branches
                                       balanced to 554.6 ps
global route before repair             -220.4 ps, TNS -8,759 ps, hold
                                       -33.4 ps, overflow 255 (240 on M6);
                                       tile pins 264.9 to 280.0 ps, strips
                                       and channels 557.7 to 595.5 ps
repair at global route                 699 buffers on 270 slew and 31
                                       capacitance misses; setup repair
                                       -287.1 to -223.7 ps, 104 to 7
                                       endpoints; hold repair from -56.0 ps
global route after repair              -224.0 ps, TNS -5,850 ps, hold
                                       -26.0 ps, 31,037 cells
=====================================  ==================================

Three tile pins read over the top's share of 270 ps (tiles_ch1 277.7,
ch2 280.0, ch3 278.8 ps), and the strips' and channels' flops reach
595.5 ps by estimate, at the limit. The worst path runs from the shared
request register in the middle channel to a tile request register at
the east end (request_mid_address[5] to request_tile_address[61]), with
two wire segments of 376 ps and 276 ps between BUFx16f repeaters.
The request chain to the upper tiles' configuration stages runs from
one vertical channel to the next at y 195 um, which the placement's
Steiner tree and its repeaters take straight over tile 5. No layer
runs sideways over a tile, so the global route takes the segment from
(294, 195) to (431, 196) up M3 to the north strip, along it on M4 at
y 278 um and down M7 again, about 300 um with no repeater between
(its guides in the database). The same global route with
``-resistance_aware`` changed the worst path by 1.1 ps (-219.3 ps, TNS
-7,290 against -8,759 ps before repair), so the layers are not the
cause; the repeaters of nets that cross a tile need to sit on the
route's detour, or the chain on a path that has a sideways layer.

Top: what sends wires over the tiles
------------------------------------

On the placement-view database, 121 of the 167 congestion entries are
horizontal gcells of zero capacity over the lower tiles. They lie on
the ingress nets of the upper tiles, which cross the lower tiles on M7
in a straight line from their drivers in the south strip (the driver
and the pin share their x). The top's M7 straps over a tile are 0.544 um
wide and alternate every 4.32 um, which is about one gcell (0.57 um), so
the gcell column that holds a strap has almost no M7 track left. The upper
tile's ingress pins are spread evenly at up to six per gcell column, so
the wires under a strap must step sideways, and over a tile no layer
runs that way: the M6 over the tiles is the tiles' own, and M8 is
power. Capacity is not short on average (about 8.6 crossings per um
against 13.4 free M7 tracks), only in the strap columns. Keeping the
ingress pins of the tile out of the top's strap columns (pins and straps
on one pitch, with the tiles' x offsets a multiple of it) would remove
the cause; it changes the tile's pins, so it is for a later run.

Top: detailed route
-------------------

The router ran its 30 rounds in 96 minutes with 12 threads and ended at
234 markers (20,445 after the first round, 572 after five, 315 from the
27th to the 29th, 234 after the last; run 011: 631 after four rounds).

=====================  ===============================================
class                  markers
=====================  ===============================================
kind                   163 shorts, 26 metal spacing, 40 end-of-line,
                       5 cut
layer                  M6 106, M5 48, M4 43, M3 18, M2 14, V3 5
where                  152 over the lower tiles (u_tile4 73, u_tile6
                       50, u_tile2 23, u_tile0 6), 9 over the upper
                       tiles, 73 in the strips and channels; 140 of
                       those over a tile lie within 3 um of its edge
=====================  ===============================================

They lie where the global route left its overflow: over the lower
tiles, near their edges, on M6, which over a tile is the tile's own
layer. They stay until the crossings no longer step sideways there.

The timing ECO on the routed top (threshold swaps, routing kept) read
-182.9 ps setup (TNS -228.2 ps) and -48.6 ps hold on extracted wires,
in the flow's session with SS and FF loaded. This is the flow's figure,
not sign-off's.

Not run
-------

The top's patch, finish and sign-off; flat timing, clock insertion,
per-instance IR, the top's scan shift and reset simulation. The top's
figures in signoff/pending are still run 011's, with run 014's global
route added.
