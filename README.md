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

The cluster at its outline of 572.51 x 287.82 um (run 011's routed
database): eight tiles of 125.376 um in two rows, the upper row
mirrored, with the top's cells coloured by the strip or channel that
holds them. doc/images/README.rst lists the other pictures (the tile's
units, router markers and congestion maps).

## Status

The design is **not signed off**. The RTL is frozen at commit 02eba5b,
with four changes in the top since the first freeze that sign-off and
global routing called for, the last the pipelined reply merge of run
012 (see doc/spec.rst, RTL freeze). Every check that failed stands in
`signoff/pending` with its figure and cause.

What stands after run 013 (records in runs/; figures from commit
0bff1ef for the tile and from this README's commit for the top, unless
a row says otherwise):

* Tile (run 012's database): signed off again in run 013 with the
  pending rows brought up to date, OPEN with 25 checks passing and only
  slack and clocks open (run 012's verdict, on stale rows, was FAIL). It
  routes clean (no router marker, no DRC marker, no short) and meets
  setup on extracted wires (+3.7 ps at SS). Open: hold -7.6 ps at FF on
  one scan endpoint, and clock slew 82.9 ps at TT on four clock pins
  (limit 60 ps), the far loads of one leaf of the extractor's gated
  clock. Run 013's patch stage mends both before routing (a delay cell
  on the scan path, the four pins moved to nearer leaves), but no
  patched route finished without router markers in the tile's crowded
  corner (485 and 480 in the first two attempts, 440 after three rounds
  in the third; the fourth reached 194 after four rounds and was
  stopped while still falling), so the tile's
  database is still run 012's. Power
  23.75 mW.
* Cluster: not routed or signed off since run 011. Run 013 placed it
  again and reached global route at -197.3 ps before repair (run 012:
  -392.9 ps), but 286 overflow; its repair stopped on EST-0104 in every
  session that had edited the clock tree. With the tree's rebalance in a
  session of its own, the global route read -230.5 ps and 236 overflow,
  every tile pin within the top's 270 ps share (254 to 268 ps), and the
  repair started, but `repair_design` did not finish its first
  iteration before the session ended. The
  cluster's sign-off figures in `signoff/pending` and below are still
  run 011's (setup -489.5 ps, hold -138.7 ps, 3.35% drop without the
  tiles' current).
* Function and logic: the testbench passes its 12 runs, with each tile
  stage reading its registers at the edge that the interface
  specification tabulates; on the current RTL sign-off's bench,
  coverage (99.7% lines) and mutants pass.
* Own checks: scan shift and four-state reset passed on run 011's final
  netlists. Flat timing and clock insertion fail on run 011's databases
  and have not run since. The per-instance IR check and its table
  generator (`make ir-table`) fail on run 011's drop map, in which the
  tiles drew no current; doc/ir_instances.rst holds no figures yet.
  SLVT share 5.60% passed (run 011).
* Hand-off: `make handoff` writes both levels' views (GDS, LEF, Liberty
  at SS, TT and FF, netlist, SPEF, each mode's SDC) and fails unless the
  tile's views are those that the cluster's sign-off read, which is not
  the case until the cluster is signed off on run 012's tile. Release
  1.0 has not been made: the design is not signed off.

## Targets and results

Figures are from the run that each row names, on the flow as landed with
this README; the run-011 figures come from the flow at commit 62a63ac, the run-012 tile figures from commit 0bff1ef, and the run-013 figures from this README's commit.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, tile | 833 ps | met: setup +3.7 ps at sign-off on the routed tile | 012 sign-off |
| hold, tile, at FF | 8 ps uncertainty | -7.6 ps on 1 of 19,492 endpoints (a scan path) | 012 sign-off |
| core clock, cluster | 833 ps | setup -489.5 ps at SS, hold -138.7 ps at FF, unrepaired top (run 011 sign-off); -197.3 ps at global route before repair (run 013) | 011 sign-off, 013 |
| flat timing, both levels | 833 ps | func: setup -500.0 ps at SS, -314.8 ps at FF; hold -64.5 ps at SS, -156.9 ps at FF (shift: hold the same, setup met) | 011, make flat-timing |
| throughput | 2.0 cycles per descriptor | 2.000 | bench, test=workload |
| tile latency | 10 cycles | 9 cycles (asserted in every run) | bench |
| tile cells | about 25,000 planned, at most 50,000 | 37,432 synthesized, 46,839 routed | 010, 011 sign-off |
| top's own cells | about 14,000 planned, at most 28,000 | 15,923 synthesized, 27,345 routed | 011 |
| tile utilization | 52% | 54.3% (8,229 um2 of cells at the side of 125.376 um; the placement repairs on a 1.5 times wire estimate now) | 012 sign-off |
| cluster outline | from the tile side | 572.51 x 287.82 um, routed; proposed for the limits | 011 |
| insertion, tile pin to flop | 290 ps planned | 257 ps mean at SS | 011 sign-off |
| insertion and skew across both levels | 595 ps, skew 100 ps | cluster pin to tile pin 504.1 ps, to any flop 771.9 ps, skew over all flops 257.5 ps, strip flop to its tile's port register 218.5 ps (limit 20 ps), at SS | 011, make clock-insertion |
| skew | 100 ps | tile 60.1 ps; top's own flops 106.9 ps | 011 sign-off |
| clock-pin slew at TT | 60 ps | tile 82.9 ps on 4 pins (run 012); top 98.0 ps on 14 reply registers (run 011) | 011, 012 sign-off |
| Vt mix | SLVT at most 25% | 5.60% of cells (22,534 of 402,057 at both levels) | 011, make slvt-share |
| static IR drop, tile | 0.6% of the 2.4% | 0.513% at 22.9 mW | 011 sign-off |
| static IR drop, top | 1.8% of the 2.4% | 3.35% on VDD, 2.61% on VSS at 47.2 mW in the top's own cells | 011 sign-off |
| static IR drop per instance | 3% at 1.25 x peak | not measured: the script fails on run 011's drop map, in which the tiles drew no current | 011, make ir-instances |
| tile power at TT, workload | about 22 mW | 23.75 mW | 012 sign-off |
| DRC, tile | no class beyond a stock block's | passes; no router marker, no short | 012 sign-off |
| DRC, cluster | no class beyond a stock block's | 12 rules, 52,530 markers (52,416 V6 spacing in the grid's via stacks; 631 router markers) | 011 sign-off |
| global-route overflow, cluster | none | 286 (run 012: 39; run 011: 242) | 013 |
| mutants | at least 85% caught | tile 30 of 30 in the general draw; cluster 100% of its draw with the shared configuration bus | 011 sign-off |
| coverage | 90% lines and branches | 99.7% lines, 99.6% branches | sign-off coverage |

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| model/ | reference model (SystemVerilog package) |
| tb/ | self-checking cluster testbench; gate-level scan and reset benches |
| constraints/ | SDC of both levels, modes func and shift |
| flow/ | Yosys and OpenROAD scripts, one per stage, and the settings of each level |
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
    make check-floorplan        # floorplan and scan targets
    make signoff                # both levels from the sources, signoff run on
                                # each, then the project's own checks
    make ir-table RUN=NNN       # per-instance IR table and drop map from sign-off
    make handoff                # views of both levels for integration

`make test` is the test command that CI runs. Build output goes to
`build/`, which may be a link to a cache folder.
