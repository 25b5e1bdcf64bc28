Run 026: the top routed clean, patched and signed off
====================================================

Run 026 is the top with the descriptor strip's one-edge reset mend
(commit 58002af) and the M7 adjustment beside the lower tiles' east
edges (commit 2d9f295), on run 025's tile views. Run record 027 covers
it up to global route. This record covers its detailed route, its ECO
and the patch, which needed three changes before sign-off read it met.

The detailed route
------------------

``make ppr_cluster`` (with ``-o`` for the tile's views, final.gds and
final.odb, whose keys the change to flow/load.tcl in commit 2d9f295
moved) restarted the detailed route from run 026's global route at
12 threads. It ended with no marker after 12 rounds, in 29 minutes for
the stage (19.5 minutes in the rounds):

=====  =======  =====  =======
round  markers  round  markers
=====  =======  =====  =======
0      13,148   6      15
1      2,534    7      5
2      1,679    8      2
3      137      9      1
4      34       10     1
5      15       11     0
=====  =======  =====  =======

Run 025, with the whole-layer M7 adjustment alone, held at 32 markers
from round 5, 13 of them M7 shorts between ingress crossings (record
027). In run 026 no M7 marker was left after round 5; the 15 markers
there were M3 spacing and shorts between signal nets and VDD or VSS in
the south strip and at the west edge, which the later rounds cleared.
This is the first detailed route of the top without a marker; the wire
is 704 mm.

The ECO
-------

On the routed parasitics, before the ECO's swaps, the top read setup
-14.4 ps and hold -37.0 ps (the flow's timer, SS and FF together).

* Setup: three configuration input paths at SS, -15.2 ps at worst,
  ``cfg_in_valid`` to ``u_cfg.waiting[1]`` (+9.1 ps at global route).
  The data path kept its delay (305 ps, of which 89 ps in one XOR2x2
  behind a BUFx24 with 43 loads); the capture flop's clock, on the ports
  branch, came out 21 ps earlier than estimated.
* Hold: 865 endpoints at FF. 852 were ingress registers of the south
  strip on paths from the ports (851 of them from ``ing4`` and
  ``ing5``), by up to 11 ps; 12 were scan paths into the south strip, by
  up to 35 ps; one came from ``u_tile7``.

The clock of the south strip's registers, at FF on the routed
parasitics, by position along the strip:

=============  =============  =========================
x (um)         clock (ps)     subtree
=============  =============  =========================
20 to 280      359 to 365     ``clk_south_0``
280 to 420     386 to 391     ``clk_south_1_0``
420 to 572     370 to 375     ``clk_south_1_1``
=============  =============  =========================

The tree's node ``clk_south_1_tree`` stands at x 436, so the leaves of
the strip's centre (ports 4 and 5) are fed over 137 um east and back
west; its two wires took 45.5 and 17.7 ps at FF, against 35.0 and
8.0 ps for the same wires of the western half. The port budgets' reference
register arrived at 321 ps at FF. At SS the strip as a whole ran
543 ps against the tiles' port registers' 523 ps (the trim's target),
and the east margin channel ran 557 ps. The ECO trims only early
branches (it slowed ``channels3`` and ``north`` by 8 delay-buffer
swaps), so it left both, and its threshold swaps found no setup repair.

The patch
---------

The patch stage stopped at once: 868 hold misses against its limit of
300 (FLW-0072), counted before any threshold swap and before the
late branches were shortened, which the patch did only after counting
and which was switched off (``patch_clock_branches`` 0).

=========  ===========================================  ===================  =====================
commit     change                                       patch's result       sign-off
=========  ===========================================  ===================  =====================
506a29e    (as before)                                  FLW-0072, 868        not run
                                                        misses
aa9cc81    late branches shortened before the hold      796 swaps, 5 delay   setup -0.13 ps at SS
           count (south 1, east margin channel 2        cells, 1 clock leaf  (1 endpoint); hold
           delay buffers); the limit counts misses      copy, 4 slew nets    +1.8 ps; every other
           left after the swaps; the resizer repairs    on M6-M7; no         check passed
           setup at a 5 ps margin                       setup repair; route
                                                        244, 15, 2, 0
53c31ba    constraints read again after shortening      99 swaps, 5 delay    hold -1.35 ps at FF
                                                        cells, 1 buffer and  on 46 endpoints;
                                                        1 resize for setup;  setup met; every
                                                        route 366, 22, 6,    other check passed
                                                        2, 2, 0
8c05177    hold margin of 3 ps at the patch's timer     455 swaps, 5 delay   SIGNOFF PASS, 29
                                                        cells, 1 buffer and  checks: setup
                                                        1 resize for setup;  +5.7 ps, hold
                                                        route 366, 22, 6,    +2.2 ps
                                                        2, 2, 0
=========  ===========================================  ===================  =====================

* The first change: with the south strip one delay buffer shorter and
  the east margin channel two, 796 threshold swaps (mostly the ingress
  inputs' hold cells to RVT) left 9 misses, and 5 delay cells went on
  scan paths into the south strip. The patch's timer read setup
  +6.0 ps, so its setup repair found nothing to do. Sign-off found
  -0.13 ps at ``u_cfg.waiting[1]``: the port budgets count from the
  register nearest the mean clock arrival, which the SDC picks when it
  is read, and the patch had read it before the branches moved.
* The second change reads the constraints again after the shortening.
  The patch then saw that miss and mended it with one split-load buffer
  and one resize, and with the new reference register it took 99 swaps.
  It repaired hold to 0 ps at its timer, which times the shortened
  clock nets before they are routed again; once routed it read -0.9 ps
  and sign-off -1.35 ps, on 46 ingress endpoints at FF.
* The third change gives the swaps and delay cells a margin of 3 ps.
  The patch took 455 swaps and the same 5 delay cells, repaired setup
  as before, routed 252 nets again with no marker left, and read setup
  +6.0 ps and hold +2.2 ps once routed.

The second and third patches were run by hand in a scratch folder with
the flow's own command (``LEVEL=ppr_cluster STAGE_DIR=...
CORNERS="SS TT FF" openroad -no_init -exit flow/eco_patch.tcl``), while
sign-off read the previous one, and their outputs were then put in
build/ppr_cluster with the stage's key as ``make -n`` worked it out for
the committed files, so that ``make`` went on with the finish stage.

Sign-off of the first two patches
---------------------------------

Both full runs (``signoff run signoff/ppr_cluster.toml --record -j 12``,
about 32 minutes each) passed routing (no marker, open or short), LVS
(no short or open), clocks (clock-pin slew 45.9 ps at TT, port skew
23.0 ps at SS against 41.7 ps), electrical (worst slew 317.1 ps at SS
against 320 ps), DRC (in 337 of the die's 1,682 windows), IR drop
(first patch: VDD 1.563%, VSS 1.624%, at most 1.8%) and the function,
logic and power groups (234.6 mW). The pending rows of routing, LVS,
clocks and electrical were taken out, since sign-off fails a row under
which nothing fails.

Sign-off of the third patch
---------------------------

``signoff run signoff/ppr_cluster.toml --record -j 12`` (25 minutes,
with the drc check taking most of it) gave **SIGNOFF PASS** with 29
checks:

==============  ==========================================================
check           figure
==============  ==========================================================
slack           setup +5.7 ps at SS (``cfg_in_valid`` to
                ``u_cfg.waiting[1]``), hold +2.2 ps at FF
                (``tile_ing_data[1636]`` to ``tile_ing_data[2124]``, a
                scan path), both modes
clocks          clock-pin slew 45.9 ps at TT (at most 60), port skew
                23.0 ps at SS (at most 41.7)
electrical      no pin over; worst slew 317.1 ps at SS (at most 320)
routing, lvs    no marker, open or short
drc             no marker outside the stock classes, in 337 of 1,682
                windows
ir              VDD 1.563%, VSS 1.624% (at most 1.8%)
power           234.6 mW at TT on the workload
mutants         30 of 30 and 20 of 20 caught
size            16,773 cells (buffers and ties aside; at most 42,000)
==============  ==========================================================

The patch's unused pieces out of the build
------------------------------------------

Three pieces of the patch found nothing on run 026: the cut of the
south strip's strap ends (0 cut, since the floorplan has cut them since
commit dd252a0), the removal of supply via stacks at the routed
markers (the route left none) and the named wire edits (an empty list).
Commit 349f1e4 takes them out of the top's build; their procedures stay
in flow/eco_fixes.tcl. The patch and finish ran again with it from run
026's ECO database (``make ppr_cluster`` in a copy of the build folder,
from a worktree of that commit): the same 455 swaps, 5 delay cells, 801
fill cells taken out, 252 nets routed again and no marker, and a DEF
(header aside) and a netlist equal to the signed-off ones. The
databases differ in bytes only, and sign-off's extracted parasitics
are equal apart from their date line. ``signoff run --record -j 12`` on
that build gave SIGNOFF PASS again with every figure as before (28
checks passed; the lock check had nothing to compare from the
worktree's folder, and ``signoff run --only lock`` in the project's
folder passes). That build is the one now in build/ppr_cluster.

Own checks on run 026
---------------------

On sign-off's netlists and parasitics of both levels (``make
flat-timing clock-insertion scan-shift reset-xsim slvt-share`` and
``make ir-table RUN=026``):

==================  =====================================================
check               result
==================  =====================================================
flat timing         FAIL: func setup -1.2 ps at SS on ``tile_rst_n[7]`` to
                    ``u_tile7/reset_n_port`` (an INVx4 drives 74 fF to
                    the tile's edge, and the tile's input hold cell takes
                    489 ps behind its 84 ps slew), +140.2 ps at FF; hold
                    +8.7 ps at SS and -1.9 ps at FF on ingress inputs of
                    ports 4 and 5, whose port budgets count in the flat
                    session from another reference register; shift
                    passes (hold +23.5 ps at SS, +2.2 ps at FF)
clock insertion     FAIL: strip flop to its tile's port register -42.9 to
                    +44.8 ps at SS, -37.6 to +38.1 ps at TT and -33.4 to
                    +42.6 ps at FF (at most 20); tile pin 253.1 ps, any
                    flop 522.7 ps (SS), skew over all flops 86.5, 80.9
                    and 79.9 ps at SS, TT and FF, all met
scan shift          PASS: tile 8 chains, 9,693 flops; top 16 chains,
                    84,121 flops
reset simulation    PASS: RTL, the tile's netlist and the top's netlist
SLVT share          PASS: 5.27% (22,962 of 435,824 cells)
IR per instance     PASS: worst u_tile6 on VSS, 2.03% at 1.25 times peak
                    (at most 3%)
==================  =====================================================

Not done
--------

* The two own-check misses above stay open in signoff/pending. The
  flat setup miss is on one reset path into tile 7; a larger driver
  there, or a setup margin on paths into the tiles in the patch, would
  be the next step. The strip-to-port-register offset needs the strips'
  trees and the tiles' port-register trees changed together, as before.
* The second and third patches were run by hand in a scratch folder
  (above); ``make`` from a clean checkout runs the same stage itself.
* The release run of the cluster (``signoff run --release``) was not
  run. ``make handoff`` on this record wrote both levels' views in 3.6
  minutes, with the manifest naming the verdict PASS.
* The finish stage's narrowing of M5 pads (none on run 026) stays in
  the build, since a change to flow/finish.tcl re-keys the tile's final
  stage.
* The ECO stage reads the patch settings too, so its key in build/
  moved with the settings' changes after it ran (commits aa9cc81 on),
  and ``make ppr_cluster`` there would run the ECO again; the patch and
  finish took the ECO database as built at commit 506a29e (``-o`` for
  it). The ECO reads none of the settings that changed.
* The own checks ran on the sign-off outputs of commit 8c05177's patch;
  commit 349f1e4's gave the same DEF, netlist and parasitics, and they
  were not run again on it.
