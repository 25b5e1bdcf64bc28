Run 027: slew limits at the tiles' inputs
=========================================

Run 026 passed sign-off, but two of the project's own checks missed.
Reading why flat timing missed setup by 1.2 ps at SS on
``tile_rst_n[7]`` to ``u_tile7/reset_n_port`` showed a larger fault
that no check had looked at. The tile's input hold cell there took
489 ps, because the top's wire reached it with a 789 ps edge. The
tile's timing views, written by ``write_timing_model``, give their
input pins no ``max_transition``, so neither the top's repair nor
sign-off judged slew at the tiles' edges, and the flat timing script
counted only slack.

Run 026 at the tiles' inputs
----------------------------

``report_check_types -max_slew`` in the flat session of both levels
(sign-off's netlists and parasitics of runs 025 and 026), now part of
``make flat-timing``:

======  ========  ==========================================
corner  pins      worst
======  ========  ==========================================
SS      419       ``u_tile7/hold22443/A``, 789 ps (320)
FF      328
======  ========  ==========================================

All but one of them are the first cells inside the upper tiles
(``u_tile1``, ``u_tile3``, ``u_tile5``, ``u_tile7``) on ingress bits,
and ``u_tile7/rst_n``. The wires, read from run 026's routed database:

========================  ==================================================
net                       route
========================  ==================================================
``tile_ing_data[3826]``   from the south strip at x 537 east to the 5 um
                          channel beside the die's east edge, 142 um up it
                          on M3, then west to ``u_tile7``'s pin
``tile_ing_data[2870]``   143 um on M3 and 84 um on M4
``tile_rst_n[7]``         127 um on M2 and 125 um on M4
========================  ==================================================

M7 over the lower tiles has no room for all 2,084 ingress bits of the
upper tiles, so the router takes some hundreds of them up the channels
between the lower tiles on M3 or M5. The top's repair never saw them:
at the tile's pin the timing view has a scalar setup constraint and no
slew limit.

The fix
-------

* The tile's views give each of its 574 inputs ``max_transition`` of
  320 ps, the kit's limit for the hold and input buffers that each input
  drives (flow/views.tcl, commit 8c8c753). The views differ from run
  025's in those lines only. The top's flow, sign-off (its electrical
  check) and the patch now see slew at the tiles' edges.
* ``make flat-timing`` fails on any pin over its slew limit. On run 026
  it fails at all four corners and modes (419 pins at SS, 328 at FF),
  and the case ``flat_timing_slew`` (a 1 ps limit) fails as expected.
* The patch keeps 8 ps of hold on paths from input ports, and gives
  them delay cells below 5 ps after its threshold swaps, since flat
  timing counts their port budgets from another register (4.3 ps
  earlier at FF in run 026).
* Nets still over the slew limit after routing get a buffer at the
  middle of their routed wire (``patch_slew_split``). The patch's old
  remedy, a new global route on M6 and M7, found no guide for
  ``tile_ing_data[798]`` (FLW-0087), since M7 over the tiles is full.

The top from the floorplan
--------------------------

With the new views, ``make ppr_cluster`` (``-o`` on the tile's
final.gds and final.odb) built the top again from the floorplan.

============================  ==========  ==========  ==================
stage                         run 026     run 027     note
============================  ==========  ==========  ==================
placement, slew violations    546         2,047       repair's third pass
placement WNS                 -62.1 ps    -130.5 ps
clock tree WNS                -126.8 ps   -151.6 ps
global route, slew repairs    173 nets    420 nets    667 buffers
global route repaired         +9.1 ps,    +7.9 ps,    setup, hold
                              +2.7 ps     +4.9 ps
detailed route                0 markers   4 markers   715 mm (704)
============================  ==========  ==========  ==================

At placement the estimates put every upper tile's ingress crossing
over the limit, and repair gave 1,502 of them a BUFx16f driver in the
south strip. At global route repair buffered 420 nets, most of them
the channel routes above. The detailed route ran 27 rounds in 31
minutes (12,873, 2,640, 1,851, 129, 51, 25, 25, 11, 5, 5, 5, then 4
for 16 rounds). Its 4 markers were M6 shorts on three ingress bits of
``u_tile7``: ``net33215`` jogged between two M7 tracks on M6 7.5 um
inside ``u_tile6``, and ``net40043`` and ``net33016`` reached M7 at
``u_tile6``'s east edge.

The patch
---------

===========  ===========================================  =====================================
commit       change                                       result
===========  ===========================================  =====================================
890bdca      input hold margin                            FLW-0087: 20 slew nets, no M6-M7
                                                          guide for ``tile_ing_data[798]``
0a83811      slew split (in flow/eco_fixes.tcl)           stopped: the floorplan sources that
                                                          file, so make started the top again
5cb4778      split moved into flow/eco_patch.tcl          RSZ-3017: a crossing held from repair
d7f60ae      split point on the wire's segments, held     DPL-0036: a buffer 43 um inside
             crossings released                           ``u_tile6``
7194be1      split point over a tile moved to the         see below
             nearest channel; markers' nets rerouted;
             nets of two pins at markers split too
===========  ===========================================  =====================================

Between d7f60ae and 7194be1 the markers' nets were routed again on
their old guides for two passes of 23 rounds each, and the same 4
shorts came back every round, so the last change splits them as well.

The patch at commit 7194be1 ran by hand in a scratch folder with the
flow's own command (``LEVEL=ppr_cluster STAGE_DIR=...
CORNERS="SS TT FF" openroad -no_init -exit flow/eco_patch.tcl``) on
run 027's ECO database, and its outputs went into build/ppr_cluster
with the key that ``make`` works out for the committed files. It took
91 threshold swaps, 2 delay cells, 8 cells for setup, one clock leaf
copy and 23 split buffers, routed 341 nets again and ended with no
marker (1,776, 41, 12, 1, 1, 0). Its timer read setup +18.6 ps and hold
+0.2 ps once routed, and 2 nets still over the slew limit at SS
(``wire31798/A`` 370.9 ps and ``u_tile1/ing_data[215]`` 328.9 ps).

Sign-off of the first round
---------------------------

``signoff run signoff/ppr_cluster.toml --record -j 12`` on the first
round (38 minutes, with the flat timing and clock-insertion scripts
running beside it) gave SIGNOFF FAIL with 28 checks passed and only
electrical failed:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 85 s
           fail slew/func/SS: 2 pins over; worst wire31798/A 0.3709 ns (at most 0.32),
                u_tile1/ing_data[215] 0.3289 ns (at most 0.32)
   PASS  slack        30 of 30 items passed, 86 s

Setup was +18.7 ps at SS and hold +0.15 ps at FF; routing, LVS, DRC,
clocks, IR drop and power (239.6 mW, against run 026's 234.6 mW) passed.
Sign-off now checks slew at the tiles' pins, which it could not before.
Flat timing on the same netlists:

======  ======  ===========  ==========  ===============
mode    corner  setup        hold        slew violations
======  ======  ===========  ==========  ===============
func    SS      +5.7 ps      +7.6 ps     2
func    FF      +155.4 ps    -6.5 ps     1
shift   SS      +5602.4 ps   +24.7 ps    2
shift   FF      +5736.3 ps   +0.4 ps     1
======  ======  ===========  ==========  ===============

So the flat setup miss of run 026 is gone, and 417 of its 419 slew
violations. The hold miss at FF moved from the ingress inputs to paths
from ``u_tile1``'s descriptor registers to the north strip
(``u_tile1/desc_data[2]`` to ``desc1_data[2]``, -6.5 ps), which the
patch's threshold swaps had taken to 0.0 ps on the tile's view but not
to the 7 ps that flat timing reads worse on such paths. Clock
insertion: strip flop to its tile's port register up to 55.0 ps at SS,
52.0 ps at TT and 60.7 ps at FF (run 026: 44.8, 38.1 and 42.6), tile
pin 268.7 ps at SS (at most 270), any flop 539.1 ps and skew 87.0 ps
met.

The second round
----------------

A second patch round on the first one's routed database (``make``'s
stage 6_2_patch, commit 3ae802c on) splits what the first round's
route left over the limit, each buffer driving the load farthest from
its driver, and since commit 196934d gives paths from the tiles'
registers delay cells below 7 ps after the swaps. Its first run
(commit 196934d) took one swap, 7 delay cells (HB1xp67, from about
3 ps to 12 ps on the tile's view) and 2 splits, and routed 159 nets
again with no marker; its timer then read setup +18.7 ps and hold
+3.1 ps, but ``wire31865/A`` at 328.3 ps, which had been under the
limit. From commit 4c92ced the split starts at 300 ps.

Its second run (commit 4c92ced) took one swap, 7 delay cells and 14
splits, routed 217 nets again (1,162, 4, 3, 2, 2, 0 markers) and read
setup +18.7 ps, hold +3.1 ps and one net at 306.8 ps, under the kit's
limit. The finish took its database.

Sign-off of the second round
----------------------------

``signoff run signoff/ppr_cluster.toml --record -j 12`` (about 26
minutes) gave **SIGNOFF PASS** with 29 checks:

==============  ==========================================================
check           figure
==============  ==========================================================
slack           setup +18.7 ps at SS (``config_rst_n`` to
                ``u_cfg_stage_tile7.request_valid_out``), hold +3.1 ps at
                FF (``tile_ing_data[1076]`` to ``tile_ing_data[517]``, a
                scan path), both modes
clocks          clock-pin slew 43.0 ps at TT (at most 60), port skew
                24.8 ps at SS (at most 41.7)
electrical      no pin over; worst slew 306.8 ps at SS at
                ``u_tile3/ing_data[139]`` (at most 320)
routing, lvs    no marker, open or short
drc             no marker outside the stock classes, in 337 of 1,682
                windows
ir              VDD 1.543%, VSS 1.684% (at most 1.8%)
power           239.6 mW at TT on the workload (run 026: 234.6 mW)
mutants         30 of 30 and 20 of 20 caught
==============  ==========================================================

Own checks on run 027
---------------------

On sign-off's netlists and parasitics of both levels:

==================  =====================================================
check               result
==================  =====================================================
flat timing         PASS in both modes at SS and FF: func setup +5.7 ps
                    at SS, hold +0.04 ps at FF (``u_tile3/cfg_rsp_rdata[18]``
                    to ``reply_mid_data[114]``), shift hold +0.4 ps at FF;
                    no pin over its slew limit
clock insertion     FAIL: strip flop to its tile's port register up to
                    55.0 ps at SS, 52.0 ps at TT, 60.7 ps at FF (20);
                    tile pin 268.7 ps at SS (270), any flop 539.1 ps,
                    skew over all flops 87.0 ps at SS
scan shift          PASS: 16 chains, 84,121 flops, 5,387 cycles
reset simulation    PASS on the RTL, the tile's netlist and the top's
SLVT share          5.24% (22,955 of 437,693 cells)
==================  =====================================================

The strip-to-port-register offset grew by 10 to 18 ps against run 026,
with the same clock tree scripts; the cause of the growth was not
analysed. It stays the one miss (signoff/pending).

Not run, and left open
----------------------

* ``make`` reached the ECO and the first patch round only with ``-o``:
  the commits after them changed the patch settings, which the ECO
  reads, and flow/eco_patch.tcl, whose later rule (a split buffer
  drives the farthest load) would split ``net40164`` differently in the
  first round. A plain ``make`` from a clean checkout runs both again
  and need not give this database. The floorplan's log in build/ is
  from a stopped start (commit 0a83811); its database is the one of
  commit 8c8c753.
* The tile's stages were not run again; its database and sign-off are
  run 025's, and only its views were written again (the added limits).
* The routed picture (doc/images/ppr_cluster_routed.png) and the drop
  map are redrawn from run 027. The per-instance drop (``make ir-table
  RUN=027``) meets 3%, worst u_tile6 on VSS at 2.14%.
* Release 1.0 (``signoff run --release``) was not attempted.
