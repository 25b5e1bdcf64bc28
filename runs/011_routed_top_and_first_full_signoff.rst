Run 011: both levels routed and signed off
==========================================

Run 010 left the top at global route with 3,191 of overflow and setup
at -1.09 ns, and the routed tile without a sign-off. This run signs off
the tile, finds why the flow's timing of routed wires disagreed with
sign-off, clears the top's channels and takes the top through detailed
routing to its first full sign-off.

Tile: sign-off of run 010
-------------------------

The tile of run 010 (three rounds of detailed routing, no ECO) was
signed off in full: FAIL, 20 checks passing. Structure, clocks and
record pass now, and their pending rows went. The misses::

    setup/func/SS: -0.1739 ns, u_extract.entry_select[4] to key[19]; 229 of 19492 endpoints
    router_violations 720, drc_violations 40, 78 shorts, 209 slew pins at SS
    hold +0.7 ps (FF), IR 0.513% (limit 0.6%), power 22.8 mW, insertion 257 ps, skew 60 ps

Tile: routed wires were timed as free
-------------------------------------

The ECO stage first read the routed tile at +82.8 ps of setup, where
sign-off read -173.9 ps. ``extract_parasitics`` keeps its result in the
database, and the timer sees it only once a SPEF is written and read
back, so the ECO stage and the tile's timing views had timed the routed
tile with no wire load at all (``EST-0027 no estimated parasitics`` in
the log). The flow now extracts through ``extract_routed``
(flow/load.tcl), which reads the SPEF for every loaded corner. The ECO
stage then reads -173.9 ps and +0.7 ps of hold, sign-off's figures to
the tenth of a picosecond. The tile's views were written again from
the SPEF; desc_valid's clock-to-output at SS is 411 ps (443 ps in the
views of the clock stage that the top had used).

Tile: the ECO stage
-------------------

On extracted wires the ECO stage's full repair closed the tile: setup
from -173.9 ps to +0.005 ps with 684 cells resized (488 of them to
another threshold), 89 pin swaps and 8 clones, and 13 hold buffers. Its
detailed route did not serve. The router routed every net with guides
over the wires already there, and a third of the way through its first
round it counted 1.34 million markers at 30 GB. Clearing the guides of
the 45,615 nets that kept their wires changed nothing. A full repair
therefore needs the whole block routed again (about two and a half
hours for the tile), which did not fit this pass.

The stage's default is now a repair by threshold swaps alone
(``eco_reroute 0``), since a cell's flavours share one footprint and so
every wire can stay. Three tries were needed:

* ``repair_timing -sequence vt_swap`` crashed in ``swapMaster`` unless
  the router's incremental mode was open, and with it open it still
  swapped 27 pins and changed footprints in its last pass (DPL-0033 at
  the final placement check). Sizing, pin swaps, cloning, buffering and
  the last pass are now switched off.
* The swaps made under the router's incremental mode cut the wires of
  the swapped cells' nets: sign-off found 3,273 of 47,161 nets open,
  twice, whether the mode was closed or not. The stage now only chooses
  the swaps, and a fresh session with no router attached applies them
  to the routed database (flow/eco_swap.tcl).
* Extraction drops the router's patches from the wires it reads, so a
  database that is to be written is extracted in a session of its own
  (flow/extract.tcl).

With 1,088 swaps applied that way the tile reads -96.9 ps of setup
(23 of 19,492 endpoints, TNS -0.78 ns) and +0.7 ps of hold, and its
SLVT share rose from 3.1% to 4.1%.

Top: one configuration bus
--------------------------

Each tile had its own copy of the two request and two reply registers,
so 600 wires (42 request and 33 reply bits for each of seven tiles) ran
along the 12 um channel between the rows, which holds about 415
horizontal tracks on M4 and M6 after the reserves. That was 2,644 of run
010's 3,191 overflow. The first request register is now shared by all
tiles, and the replies, zero unless valid, are merged by an OR into one
reply register at the unit, which is what the unit did with eight reply
registers before. The outputs are the same in every cycle; the bench
passes its 12 runs, and sign-off's design, bench, coverage and mutants
checks pass on the new RTL. The top's own logic fell from 16,740 to
15,923 cells and from 6,707 to 6,188 scan flops.

Top: what the placer could not know
-----------------------------------

With the bus shared, the top's global route still left 554 of overflow,
496 of it in gcells over the tiles, where no layer runs east or west.
Three kinds of net ran sideways there:

* An ingress flop has only QN, so an inverter drives the tile pin. For
  the upper tiles the placer put these inverters in the channel between
  the rows, beside the pins, and repair then buffered the long nets from
  the flops in the side channels. The inverter and any buffer between a
  strip flop and its tile pin now join the flop's strip group.
* Tile 6's configuration registers were placed beside tile 4, and the
  reply merge gates in a side channel at the height of the tile. Each
  tile's registers now have a region in the channel beside its pins,
  and the shared request register and the merge a region in the channel
  between the rows.
* Ingress crossings over a tile turned sideways where a power strap
  takes an M7 column. M7 keeps 5% in reserve now (15% before), since
  its straps already take 13%.

Overflow went from 554 to 169, and to 242 with the clock change below;
what is left is single wires in gcells over the tiles (capacity 0), on
nets whose straight path is free, which the detailed router routes.

Top: the tiles' clock
---------------------

At global route tile 3 was clocked at 639 ps at FF, 421 ps after its
leaf buffer::

    30.34  217.70 ^ clk_tiles_0_1_tree/Y (BUFx24_ASAP7_75t_SL)
   421.33  639.03 ^ u_tile3/clk (ppr_tile)

The balanced tree had paired the tiles of each column, whose clock pins
face opposite sides of the column, and the router took the leaf net
round by the north strip (480 um, partly on M2). Each tile pin now has
a leaf buffer of its own beside it. Setup at global route went from
-751.5 to -414.5 ps and hold from -346.4 to -91.4 ps. Two of the nets
that feed the leaf buffers of tiles 3 and 5 still go round by the north
strip (508 and 459 um); that is open.

Top: repair and routing
-----------------------

The top's repair_design on global-route parasitics ran for more than 30
minutes at its first iteration without a result, both in run 010 and
here, since every buffer reroutes in a grid whose channels are full.
The top is therefore routed without repair at global route
(``global_route_repair 0``), so its sign-off shows the misses of the
unrepaired wires.

The detailed router then stopped in pin access (DRT-0073, no access
point for ``u_tile1/ing_data[101]``). The kit's track offsets are a
quarter pitch, so a tile mirrored about the vertical axis cannot have
both its M3 and its M5 pins on track; with the M5 pins on track, the
M3 pins sit 6 nm off. Moving the upper tiles by 6 nm only moved the
failure to the M5 pins (``u_tile1/desc_data[0]``). The route stage now
adds a track pattern through each run of off-track pin centres
(``add_pin_tracks``, 1,040 tracks on M3), after which pin access
completes.

Top: detailed route
-------------------

Four rounds of detailed routing (``route_iterations 4`` in this pass)
took the markers from 16,867 to 2,894, 727 and 616. Most of what is left
are M6 and M4 shorts and M3 spacing near the east edges of tiles 2 and
4 (x 250 to 450 um, y 50 to 150 um), where global routing had left
single wires in gcells over the tiles.

Sign-off
--------

Both levels were signed off in full on the final databases of this
run, the top on the tile views written from the tile's ECO database,
one corner per session.

.. list-table::
   :header-rows: 1

   * - check
     - tile
     - cluster
   * - verdict
     - OPEN, 22 checks pass
     - FAIL, 14 checks pass (8 more fail only on pending rows that no
       longer apply, and are removed)
   * - setup at SS (func)
     - -96.9 ps, 23 endpoints
     - -489.5 ps, 232 endpoints; cfg_out -121.0 ps
   * - hold at FF
     - +0.7 ps
     - -138.7 ps, 2,202 endpoints
   * - router markers
     - 720
     - 631
   * - deck markers (rules stock blocks do not break)
     - 40 in 9 rules
     - 52,530 in 12 rules, 52,416 of them V6 spacing in the grid's
       M2-to-M7 via stacks
   * - shorts traced in the GDS
     - 78
     - 14, one joining VDD and VSS
   * - slew pins over the limit at SS
     - 190
     - 1,072
   * - static IR drop
     - 0.513% at 22.9 mW
     - 3.35% (VDD), 2.61% (VSS) at 47.2 mW
   * - clock
     - 257 ps insertion, 60.1 ps skew, 55.3 ps slew
     - 546 ps mean at the top's flops, 106.9 ps skew, 98.0 ps slew on 14
       pins, port skew 52.9 to 56.4 ps on 34 to 181 registers

The top's passing checks include equivalence, RTL comparison,
structure, crossings, gate-level simulation, coverage, mutants, grid,
placement, macros, parasitics, corners, power and the SDC checks.

What was not done
-----------------

* The top was not repaired on routed or global-route parasitics, so its
  slew, setup and hold misses are those of unrepaired wires.
* The full ECO repair of the tile (which closed setup) was not routed.
* The nets that feed the leaf clock buffers of tiles 3 and 5 still run
  round by the north strip.
* The V6 spacing markers of the top grid need a cut pitch on its M2-to-M7
  stacks, as the tiles' M6-to-M7 vias already have.
* The top's IR drop (3.35%) was not traced to its cause.
* The top's power run counts the tiles only by their Liberty views,
  which state no power (``power.macro_mw`` is not set), so the top's
  drop of 3.35% leaves out the tiles' 183 mW.

Checks across the levels
------------------------

The project's scripts ran on both levels' sign-off outputs
(``make analysis``)::

    flat timing func SS: setup WNS -500.0 ps, TNS -34050.5 ps, hold WNS -64.5 ps: FAIL
    flat timing func FF: setup WNS -314.8 ps, TNS -1614.6 ps, hold WNS -156.9 ps: FAIL
    flat timing shift SS: setup WNS 5267.2 ps, TNS 0.0 ps, hold WNS -64.5 ps: FAIL
    flat timing shift FF: setup WNS 5476.7 ps, TNS 0.0 ps, hold WNS -156.9 ps: FAIL
    FAIL: cluster pin to tile pin 504.1 ps, limit 270 ps
    FAIL: cluster pin to flop 771.9 ps, limit 595 ps
    FAIL: skew over all flops 257.5 ps, limit 100 ps
    FAIL: strip flop to tile port register 218.5 ps, limit 20 ps
    SLVT share: 22534 of 402057 cells, 5.60% against 25%: PASS
    FAIL: build/signoff/ppr_cluster/ir/VDD.voltage.csv: no M6 M7 node inside u_tile0

The clock insertion lines are at SS (at TT: 447.4, 657.9, 247.3 and
224.3 ps; at FF: 417.2, 598.8, 247.9 and 229.7 ps). The per-instance IR script stops because sign-off's drop map
now lists each instance's supply pin, with one entry per tile, rather
than the grid's nodes on M6 and M7; read by hand, the tiles' pins sit at
most 0.40% below VDD (u_tile6) and 0.29% above VSS, but with no tile
current in the top's run that figure does not yet mean much. The scan
shift through every chain and the four-state reset simulation pass on
the final netlists of both levels.
