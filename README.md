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

Sign-off (`signoff run`) passes at both levels, but the design is not
signed off while one of the project's own checks, clock insertion,
misses (below), and release 1.0 has not been made.

* Tile (`ppr_tile`): SIGNOFF PASS with 27 checks on run 025's database,
  which `make` built from a clean checkout of commit 5c5e242 on a new
  machine with every figure as in runs 024 and 014 (setup +5.7 ps at
  SS, hold +1.6 ps at FF, clock slew 58.8 ps at TT against 60, no router
  or DRC marker, 23.76 mW, static drop 0.537% on VDD and 0.503% on VSS).
  `signoff run --release` gave SIGNOFF PASS with 28 checks on run 014's
  database. Since commit 8c8c753 its timing views give every input a
  slew limit of 320 ps (the lines that changed); its database is run
  025's. Since commit 2d9f295 the tile's stages have other keys
  (flow/load.tcl changed; results unchanged), so a plain `make` builds
  it again.
* Cluster (`ppr_cluster`): SIGNOFF PASS with 29 checks on run 028's
  database (record runs/030_run_028_strip_clock_bins.rst), on run 025's
  tile with the views of commit 8c8c753. Setup +2.4 ps at SS, hold
  +2.1 ps, in both modes; routing, LVS, DRC (in 337 of the die's 1,682
  windows), clocks (clock-pin slew 46.3 ps at TT, port registers within
  36.0 ps of their mean against 41.7), electrical (worst slew 295.6 ps
  at SS against 320), static IR drop (VDD 1.570%, VSS 1.756%, at most
  1.8%) and power (244.0 mW) pass. Run 028 keeps run 027's placement
  (commit 8c8c753) and is built again from the clock tree with the
  strip flops balanced to the tile registers that they talk to: its
  clock tree, global and detailed route ran at commit fd0a7b4, its ECO,
  patch rounds and finish at commit 8690543. Commit 8690543 changed
  flow/clock_branches.tcl, which the clock tree and global route stages
  read, in the routed trims only, so `make` reached the ECO with `-o`
  for those stages' databases; a plain `make` from a clean checkout
  builds them again.
* Run 027, the cluster before it, also passed sign-off (29 checks; setup
  +18.7 ps, hold +3.1 ps), with its strip flops up to 55.0 ps (SS) and
  60.7 ps (FF) from their tiles' port registers.
* Function and logic: the testbench passes its 12 runs, one of which
  (`+test=reset`) has six resets sampled low at one edge under full
  traffic and fails on the RTL before the descriptor strip's change; the
  tile's sign-off bench, coverage and mutants pass, and the cluster's
  mutants are all caught (30 of 30 and 20 of 20). One tile mutant
  survives by design of the bench's length (a counter's bit 31,
  doc/spec.rst, Verification).
* Own checks on run 028 with run 025's tile: flat timing of both levels
  passes in both modes at SS and FF (setup +2.4 ps at SS on
  `u_cfg.head_data[3]` to `u_cfg.command_count[14]`, hold +0.5 ps at FF
  on `scan_in[1]` to `u_tile0/entries[828]`, no pin over its slew
  limit), the
  gate-level scan shift (16 chains, 84,121 flops) and the four-state
  reset simulation (RTL, the tile's netlist and the top's) pass, the
  SLVT share is 5.31% (23,360 of 439,590 cells), and the static drop
  per instance at 1.25 times peak meets 3% (worst u_tile6 on VSS, 2.22%;
  doc/ir_instances.rst).
  One check misses, in `signoff/pending`:
  * clock insertion: strip flops run up to 25.6 ps (SS), 28.4 ps (TT)
    and 33.6 ps (FF) from their tiles' port registers, against 20 (run
    027: 55.0, 52.0 and 60.7; the figure listed for this miss since run
    023: 42.4, 32.4 and 38.0), and the cluster pin reaches a tile pin in
    283.4 ps at SS against the plan's 270 (run 027: 268.7); any flop
    550.2 ps (at most 595) and skew over all flops 96.3, 89.0 and
    93.0 ps (at most 100) are met. The causes are in the pending row and
    run record 030.
* Hand-off: `make handoff` writes both levels' views and fails unless
  the tile's views are those that the cluster's sign-off read. With run
  028's sign-off record it wrote both levels' views, and the manifest
  names that record's verdict (PASS).
* The picture above is run 015's; in doc/images the routed top and the
  drop map are run 028's, the others from earlier runs (each named
  there). Run 028 keeps run 027's placement; its repair at global route
  buffers 410 nets, and its patch rounds add 59 and 6 cells.
* Patch pieces that none of runs 026 to 028 needs stay
  out of the top's build since commit 349f1e4, with their procedures in
  flow/eco_fixes.tcl: cutting the south strip's strap ends back to
  their last via (the floorplan does it since commit dd252a0), taking
  out supply via stacks at the detailed route's markers, and named wire
  edits. The finish stage still narrows M5 pads for databases
  floorplanned before the floorplan did it (none on runs 026 to 028).

## Targets and results

Figures are from the run that each row names: the run-011 figures from
the flow at commit 62a63ac, the run-013 figures from commit 6de9091,
the run-014 figures from commit 309e4d8, the run-015 figures from
commit fb59f2b, the run-018 figures from commit eba97c2, the run-022
figures from commit a071bde through global route and commit a285f01
from detailed routing on, the run-023 figures from commit a285f01
(both on their ECO databases, without the patch), the run-024
figures (the tile) from commit dd252a0, the run-025 figures (the
tile) from commit 5c5e242, the run-026 figures (the top) from
commit 2d9f295 through global route, commit 506a29e for the detailed
route and ECO, and commit 349f1e4 for the patch and finish, and the
run-027 figures (the top) from commit 8c8c753 through detailed route,
commit 4513950 for the ECO, commit 7194be1 for the patch's first round
and commit 4c92ced for its second round and the finish, and the
run-028 figures (the top, on run 027's placement) from commit fd0a7b4
for the clock tree, global and detailed route and commit 8690543 for
the ECO, patch and finish.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, tile | 833 ps | met: setup +5.7 ps at sign-off (run 014: +5.5 ps) | 024, 025 sign-off |
| hold, tile, at FF | 8 ps uncertainty | met: +1.6 ps | 024, 025 sign-off |
| core clock, cluster | 833 ps | met: setup +2.4 ps at SS, hold +2.1 ps, both modes (run 027: +18.7 ps and +3.1 ps) | 028 sign-off |
| flat timing, both levels | 833 ps, and the kit's slew limit at every pin | met: func setup +2.4 ps at SS, +128.8 ps at FF, hold +8.1 ps at SS, +0.5 ps at FF; shift met (hold +15.7 ps at SS, +3.1 ps at FF); no pin over its slew limit (run 026: setup -1.2 ps, hold -1.9 ps, 419 pins over at SS, up to 789 ps) | 028, make flat-timing |
| throughput | 2.0 cycles per descriptor | 2.000 | bench, test=workload |
| tile latency | 10 cycles | 9 cycles (asserted in every run) | bench |
| tile cells | about 25,000 planned, at most 50,000 | 37,370 logic cells in sign-off's count (buffers and ties aside), 37,432 synthesized; 50,611 placed with buffers, taps and the tree | 014 sign-off |
| top's own cells | about 14,000 planned, at most 28,000 | 17,174 synthesized, 16,773 in sign-off's count (buffers and ties aside), 34,702 placed with buffers, the tree and repair | 028 sign-off |
| tile utilization | 52% | 54.6% (8,232 um2 of cells at the side of 125.376 um; the placement repairs on a 1.5 times wire estimate now) | 014 sign-off |
| cluster outline | from the tile side | 572.51 x 287.82 um, routed; proposed for the limits | 011 |
| insertion, tile pin to flop | 290 ps planned | 256.8 ps at SS | 014 sign-off |
| insertion and skew across both levels | 595 ps, skew 100 ps | to any flop 550.2 ps (met), skew over all flops 96.3 ps at SS, 89.0 ps at TT, 93.0 ps at FF (met); cluster pin to tile pin 283.4 ps at SS (missed, plan 270; run 027: 268.7 ps); strip flop to its tile's port register up to 25.6 ps at SS, 28.4 ps at TT and 33.6 ps at FF (missed, limit 20 ps; run 027: 55.0, 52.0 and 60.7 ps) | 028, make clock-insertion |
| skew | 100 ps | tile 54.7 ps (014); top: its port registers within 36.0 ps of their mean at SS (sign-off's limit 41.7 ps; run 027: 24.8 ps) | 014, 028 sign-off |
| clock-pin slew at TT | 60 ps | tile 58.8 ps (met, run 024); top 46.3 ps (met) | 024, 028 sign-off |
| Vt mix | SLVT at most 25% | 5.31% of cells (23,360 of 439,590 at both levels) | 028, make slvt-share |
| static IR drop, tile | 0.6% of the 2.4% | 0.537% (VDD) at 23.76 mW | 024 sign-off |
| static IR drop, top | 1.8% of the 2.4% | met: 1.570% on VDD, 1.756% on VSS, with every tile drawing 23.76 mW (run 027: 1.543% and 1.684%) | 028 sign-off |
| static IR drop per instance | 3% at 1.25 x peak | met: worst u_tile6 VSS 2.22% (run 027: 2.14%) | 028, make ir-table |
| tile power at TT, workload | about 22 mW | 23.76 mW | 024 sign-off |
| DRC, tile | no class beyond a stock block's | passes; no router marker, no short | 024 sign-off |
| DRC, cluster | no class beyond a stock block's | met: no marker outside the stock classes in sign-off's sample of 337 of 1,682 windows; no router marker; LVS passes | 028 sign-off |
| global-route overflow, cluster | none | runs 018, 020 to 026 and 028: none; run 027: 2 in the first pass, before repair (run 019: 5) | 018 to 028 |
| mutants | at least 85% caught | tile passes, one survivor (a counter's bit 31) in run 014's draw; cluster 30 of 30 and 20 of 20 | 014, 028 sign-off |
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
OpenROAD-flow-scripts in `$FLOW_HOME`. The design is signed off when
`signoff` gives SIGNOFF PASS at every level and the project's own checks
pass.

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
detailed routing). Run 025's top reached detailed routing 35 minutes
after the tile's views; run 026's detailed route took 29 minutes at 12
threads, its ECO about 8 and its patch about 25, and the top's sign-off
25 minutes at -j 12 (run 023's top had taken about 5 h, 3 h of it in
detailed routing). `make signoff` from a clean checkout therefore runs
about 4 hours with both sign-off runs.
