# Header pre-parser cluster

The header pre-parser cluster gives every packet of one 8-port pipe of a
64-port 400GbE switch a drop class before the shared buffer. Each of its
eight tiles (`ppr_tile`) takes one port's 512-bit beat stream, keeps the
first 96 bytes of each packet, compares 24 candidate offsets with
programmed EtherTypes and protocol numbers in parallel, follows the
header chain (up to two VLAN tags or MPLS labels, IPv4 or IPv6, TCP or
UDP), extracts a 64-bit key and looks it up in 12 ternary rules. The
class leaves with the header offsets as a 96-bit descriptor. The top
(`ppr_cluster`) holds the ingress and descriptor pipeline registers and
a configuration unit that the CPU programs with in-band packets. The
design is in ASAP7 at 1.2 GHz.

![cluster cells by strip and channel](doc/images/ppr_cluster_regions.png)

The cluster at its outline of 572.51 x 287.82 um (run 015's routed
database): eight tiles of 125.376 um in two rows, the upper row
mirrored, with the top's cells coloured by the strip or channel that
holds them. doc/images/README.rst lists the other pictures (the tile's
units, router markers and congestion maps).

## Status

The tile (`ppr_tile`) is **signed off**: `signoff run` gave SIGNOFF
PASS with 27 checks on run 025's database, which `make` built from a
clean checkout of commit 5c5e242 on a new machine with every figure as
in runs 024 and 014, and `signoff run --release` gave SIGNOFF PASS with 28 checks on
run 014's database (run 022's session).
The cluster (`ppr_cluster`) is **not signed off**, and release 1.0 has
not been made. The RTL is frozen at commit 02eba5b, with five changes
in the top since the first freeze that sign-off, global routing and a
failing testbench case called for, the last the descriptor strip's
reset, held one edge longer so that a reset sampled low at one edge
lets no descriptor from before it out (see doc/spec.rst, RTL freeze).
No top with that change has been routed yet (run 025, below). Every check that fails stands in
`signoff/pending` with its figure and cause.

The cluster's latest sign-off is run 023's (record
runs/024_run_023_signed_off_and_patch_route.rst): its floorplan to ECO
are from the flow of commit a285f01, and `signoff run --record` judged
its ECO database on run 014's tile. The patch stage's route did not
converge on it (189 markers, and 92 with the flow of commit 58ef83c,
against the ECO database's 11), so the database signed off has no
patch; since commit 58ef83c the finish stage makes that choice itself.
Since commit 1b82791 the patch mends hold by slower threshold flavours
and nets over the slew limit by routing them again on M6 and M7, with
no delay cells (runs/025_patch_without_new_cells.rst). On run 023's ECO
database its second try read hold +1.0 ps and no net over the slew
limit in its own session, with 8 router markers on the rerouted nets;
that try's sign-off and two later tries were lost when the machine was
replaced. Run 024 rebuilt both levels from the repository (record
runs/026_run_024_clean_rebuild.rst): the tile signed off again, and
the top, with the floorplan's own strap-end cut, went through global
route with no overflow (setup -2.8 ps and hold +5.1 ps by the
estimate) and into detailed routing, which stops with the session in
its tenth round (16 markers after nine, against 11 after 30 in run
023), so run 024's top has no routed database and no sign-off. Run 025
(record runs/027_run_025_one_edge_reset.rst) laid out the top with the
descriptor strip's new reset from the flow of commit 5c5e242: global
route with no overflow, setup +8.2 ps and hold +5.0 ps after repair.
Its detailed route held at 32 markers from its sixth round, 13 of them
M7 shorts between ingress crossings at the lower tiles' east edges,
where the global route put 12 or 13 M7 wires in gcell columns of 8.9
tracks, and it stops with the session, so run 025's top has no routed
database either. Since commit 2d9f295 the top's global route counts M7
at its real tracks over the channels beside the lower tiles' east
edges; a trial of that in a copy of run 025 reached 21 markers in five
rounds with one such short left, in a column that the trial covered
only in part and the commit covers. Run 026 took the top from that
commit to global route (no overflow, setup +9.1 ps and hold +2.7 ps
after repair, at most 7 M7 wires in any gcell column there against 13
in run 025), and its detailed route stops with the session. The cluster's figures below are run 023's, on the RTL before the
descriptor strip's change.

* Tile: SIGNOFF PASS (run 025, as run 024). Setup +5.7 ps at SS, hold +1.6 ps at
  FF, clock slew 58.8 ps at TT (limit 60), no router or DRC marker,
  23.76 mW, static drop 0.537% (VDD) and 0.503% (VSS).
* Cluster: SIGNOFF FAIL with 24 checks passed. Setup is met at every
  corner (+5.7 ps at SS; run 022: -73.1 ps on the reset fan-out), and
  DRC, the static IR drop (VDD 1.68%, VSS 1.7991%, at most 1.8%),
  levels, function, equivalence, crossings and power pass. The failures
  that remain:
  * hold -2.5 ps at FF on 4 endpoints (6.8 ps in all), which the patch
    mends but whose route did not converge; a study with four cells
    swapped to the RVT flavour, which moves no wire, read all four met
    (run record), and the patch now makes such swaps (not yet signed
    off);
  * clock-pin slew 68.2 ps at TT (limit 60) on the 2 reset synchronizer
    flops, which the patch moves to a copied leaf;
  * LVS: 1 short, VSS to u_ingress5.out_valid on V6 over u_tile4's
    south edge, the router's M6 marker there (run 022 had none);
  * 11 router markers: 7 M7 spacing where ingress crossings climb
    beside the south strip straps' ends at the lower tiles' edge, 2 M3
    spacing of scan-enable nets with VSS, and the 2 M6 markers above;
  * 5 pins over the slew limit at SS (run 022: 8), on long nets from
    the middle channel to the south strip.
* Function and logic: the testbench passes its 12 runs, one of which
  (`+test=reset`) has six resets sampled low at one edge under full
  traffic and fails on the RTL before the descriptor strip's change; the tile's
  sign-off bench, coverage and mutants pass, and the cluster's mutants
  are all caught. One tile mutant survives by design of the bench's
  length (a counter's bit 31, doc/spec.rst, Verification).
* Own checks on run 023 with run 014's tile: flat timing meets setup
  and misses hold at FF (-8.8 ps in func, u_tile7/cfg_rsp_rdata[19] to
  reply_mid_data[243], and -2.5 ps in shift). Clock insertion meets the
  tile pin budget (253.7 ps against 270), the 595 ps to any flop
  (526.7 ps at SS) and, for the first time, the skew over all flops
  (89.3 ps at SS, 81.2 ps at TT, 79.9 ps at FF), and misses the strip
  flops' match to their tiles' port registers (-42.4 ps at SS, 38.0 ps
  at FF, against 20). Per-instance IR at 1.25 times peak passes on run
  023's drop map: the worst instance is u_tile6 on VSS at 2.04%
  against 3% (doc/ir_instances.rst). The gate-level scan shift (16
  chains, 84,120 flops) and the four-state reset simulation (RTL, the
  tile's netlist and run 023's top netlist) pass. SLVT share 5.60%
  passed (run 011).
* Hand-off: `make handoff` writes both levels' views and fails unless
  the tile's views are those that the cluster's sign-off read. With run
  023's sign-off record it wrote both levels' views in 3.5 minutes, and
  the manifest names that record's verdict (FAIL).

## Targets and results

Figures are from the run that each row names: the run-011 figures from
the flow at commit 62a63ac, the run-013 figures from commit 6de9091,
the run-014 figures from commit 309e4d8, the run-015 figures from
commit fb59f2b, the run-018 figures from commit eba97c2, the run-022
figures from commit a071bde through global route and commit a285f01
from detailed routing on, the run-023 figures from commit a285f01
(both on their ECO databases, without the patch), the run-024
figures (the tile) from commit dd252a0, and the run-025 figures (the
tile) from commit 5c5e242.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, tile | 833 ps | met: setup +5.7 ps at sign-off (run 014: +5.5 ps) | 024, 025 sign-off |
| hold, tile, at FF | 8 ps uncertainty | met: +1.6 ps | 024, 025 sign-off |
| core clock, cluster | 833 ps | setup met: +5.7 ps at SS (run 022: -73.1 ps on the reset fan-out); hold -2.5 ps at FF on 4 endpoints (no patch) | 023 sign-off |
| flat timing, both levels | 833 ps | func: setup +5.5 ps at SS, +152.0 ps at FF; hold +9.4 ps at SS, -8.8 ps at FF (shift: hold +21.1 ps at SS, -2.5 ps at FF; setup met); no patch | 023, make flat-timing |
| throughput | 2.0 cycles per descriptor | 2.000 | bench, test=workload |
| tile latency | 10 cycles | 9 cycles (asserted in every run) | bench |
| tile cells | about 25,000 planned, at most 50,000 | 37,370 logic cells in sign-off's count (buffers and ties aside), 37,432 synthesized; 50,611 placed with buffers, taps and the tree | 014 sign-off |
| top's own cells | about 14,000 planned, at most 28,000 | 17,187 synthesized (sign-off's count), 31,627 placed with buffers, the tree and repair | 022 sign-off |
| tile utilization | 52% | 54.6% (8,232 um2 of cells at the side of 125.376 um; the placement repairs on a 1.5 times wire estimate now) | 014 sign-off |
| cluster outline | from the tile side | 572.51 x 287.82 um, routed; proposed for the limits | 011 |
| insertion, tile pin to flop | 290 ps planned | 256.8 ps at SS | 014 sign-off |
| insertion and skew across both levels | 595 ps, skew 100 ps | cluster pin to tile pin 253.7 ps (met, limit 270), to any flop 526.7 ps (met), skew over all flops 89.3 ps at SS, 81.2 ps at TT, 79.9 ps at FF (met), strip flop to its tile's port register -42.4 ps at SS and 38.0 ps at FF (limit 20 ps) | 023, make clock-insertion |
| skew | 100 ps | tile 54.7 ps (014); top 45.7 ps, and its port registers within sign-off's limit (023) | 014, 023 sign-off |
| clock-pin slew at TT | 60 ps | tile 58.8 ps (met, run 024); top 68.2 ps on the 2 reset synchronizer flops (run 023; run 022: 57.0 ps) | 014, 023 sign-off |
| Vt mix | SLVT at most 25% | 5.60% of cells (22,534 of 402,057 at both levels) | 011, make slvt-share |
| static IR drop, tile | 0.6% of the 2.4% | 0.537% (VDD) at 23.76 mW | 024 sign-off |
| static IR drop, top | 1.8% of the 2.4% | met: 1.68% on VDD, 1.7991% on VSS, with every tile drawing 23.76 mW (run 022: 1.34% and 1.78%) | 023 sign-off |
| static IR drop per instance | 3% at 1.25 x peak | met: worst u_tile6 VSS 2.04% (14.30 mV at 1.25 times); every instance 1.50% to 2.04% | 023, make ir-table |
| tile power at TT, workload | about 22 mW | 23.76 mW | 024 sign-off |
| DRC, tile | no class beyond a stock block's | passes; no router marker, no short | 024 sign-off |
| DRC, cluster | no class beyond a stock block's | met: no marker outside the stock classes in sign-off's sample of 337 of 1,682 windows; 11 router markers; LVS fails on 1 short (VSS to u_ingress5.out_valid) | 023 sign-off |
| global-route overflow, cluster | none | met: none (runs 018, 020 to 023; run 019: 5) | 018 to 023 |
| mutants | at least 85% caught | tile passes, one survivor (a counter's bit 31) in run 014's draw; cluster 100% of its draw | 014, 022 sign-off |
| coverage | 90% lines and branches | tile 99.5% lines, 99.2% branches | 014 sign-off |

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| model/ | reference model (SystemVerilog package) |
| tb/ | self-checking cluster testbench; gate-level scan and reset benches |
| constraints/ | SDC of both levels, modes func and shift |
| flow/ | Yosys and OpenROAD scripts, one per stage, and the settings of each level (LEVEL_settings.tcl, which every stage reads, and LEVEL_patch_settings.tcl, which only the ECO, patch and finish read) |
| scripts/ | the project's own checks and analyses |
| signoff/ | sign-off configuration, the specification's limits, the pending list |
| designs/ | design descriptions for sign-off |
| doc/ | specification, interface, integration notes, review table |
| runs/ | run table and run records |
| tests/cases/ | inputs that the project's checks are shown to fail on |

## Tools

The project needs the installed `signoff` command (the sign-off), Yosys
with read_slang, OpenROAD and OpenSTA, KLayout, Icarus Verilog,
Verilator, GNU make, Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. Only `SIGNOFF PASS` from
`signoff` counts as signed off.

## Use

    make test                   # testbench runs on the RTL (Verilator)
    make ppr_tile-place         # tile: synthesis, floorplan, placement
    make ppr_tile               # tile to GDS, and its views for the cluster
    make ppr_cluster            # cluster to GDS on the tile's views
    make check-floorplan        # floorplan and scan targets at both levels (fails
                                # if the cluster is not placed)
    make signoff                # both levels from the sources, signoff run on
                                # each, then the project's own checks
    make ir-table RUN=NNN       # per-instance IR table and drop map from sign-off
    make handoff                # views of both levels for integration

`make test` is the test command that CI runs. Build output goes to
`build/`, which may be a link to a cache folder.

Each stage runs again only when the content of a file that it reads
changes (its key, in the Makefile). From a clean checkout on 15 cores,
the tile took 1 h 56 min to its views in run 024 and 1 h 33 min in
run 025 (synthesis at 23:24, views at 00:56, 49 minutes of it in
detailed routing), and the top took about 5 h in run 023, 3 h of it in
detailed routing at 12 threads; run 025's top reached detailed routing
35 minutes after the tile's views. `make signoff` from a clean checkout
therefore runs about 8 hours with both sign-off runs.
