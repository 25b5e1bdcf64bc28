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

![routed tile](doc/images/ppr_tile_routed.png)

The tile after detailed routing (run 009), with its wires on M1 to M4,
which at this density cover the cells; a more useful picture is open.

## Status

The design is **not signed off**. Both levels have been through a full
`signoff run` once (run 009), and every check that failed stands in
`signoff/pending` with its figure and cause. The RTL is frozen at commit
504162e (see doc/spec.rst, RTL freeze).

What stands after run 009:

* Tile: routed to GDS with the detailed route capped after two rounds of
  repair. `signoff run` gives FAIL: 19 checks pass (function, logic,
  equivalence, crossings, placement, grid, power, IR, constraints and
  exceptions among them), and mutants, structure, routing, DRC, LVS,
  slack, clocks, electrical and record fail, each in `signoff/pending`.
* Cluster: placed with its own clock tree, but not detail-routed, since
  its global route overflowed over the tiles. `signoff run` gives FAIL:
  function and logic checks pass; the layout and timing checks fail or
  cannot run on an unrouted top. The run's lines are in runs/009.
* Own checks on the run 009 netlists: scan shift through every chain
  passes at both levels (8 tile chains, 16 cluster chains of 5,289 to
  5,291 flops through the tiles); the four-state reset simulation passes
  at both levels; SLVT share 2.98%. Flat timing, the insertion and skew
  script and the per-instance IR script need the cluster's extracted
  parasitics and drop, which an unrouted top does not give, so they were
  not run on final data.

## Targets and results

Figures are from run 009 on the RTL of commit 504162e, with the flow as
landed with this README, unless a row names another run. Run 009 took
the tile's final database from its routed stage (`FINISH_SOURCE=5_route`,
without the ECO stage) and the cluster's from its clock stage
(`FINISH_SOURCE=4_cts`), since neither later stage fitted in the session;
`make signoff` runs every stage.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, tile | 833 ps | setup -381.7 ps (865 endpoints), after a capped route with no ECO | 009 sign-off |
| hold, tile, at FF | 8 ps uncertainty | -33.5 ps on 8 scan paths | 009 sign-off |
| core clock, cluster | 833 ps | not timed: the top is not routed (-14.3 ps after its tree, estimated) | 008 |
| throughput | 2.0 cycles per descriptor | 2.000 | bench, test=workload |
| tile latency | 10 cycles | 9 cycles (asserted in every run) | bench |
| tile cells | about 25,000 planned, at most 50,000 | 37,432 synthesized, 46,894 placed and routed | 009 |
| top's own cells | about 14,000 planned, at most 28,000 | 17,936 synthesized, 32,365 after the tree and hold repair | 008 |
| tile utilization | 52% | 54.5% at side 122.5 um; side 125.376 um proposed for 52% | 009 |
| cluster outline | from the tile side | 561.0 x 282.2 um now; 572.508 x 287.82 um proposed | 009 |
| insertion, tile pin to flop | 290 ps planned | 256 to 298 ps at SS (mean 258 ps) | 005, 009 sign-off |
| insertion, cluster pin to tile pin | 270 ps planned | 295 to 298 ps at SS, estimated | 008 |
| insertion, cluster pin to any flop | 595 ps | about 596 ps at SS to the tiles' latest flops, estimated | 008 |
| skew | 100 ps | tile 79.7 ps (sign-off); top flops 570 to 633 ps, estimated | 009, 008 |
| clock-pin slew at TT | 60 ps | 80.8 ps on 2 tile pins | 009 sign-off |
| Vt mix | SLVT at most 25% | 2.98% of cells | 009, make slvt-share |
| static IR drop, tile | 0.6% of the 2.4% | 0.537% at 22.6 mW | 009 sign-off |
| static IR drop per instance | 3% at 1.25 x peak | not measured: no cluster drop | |
| tile power at TT, workload | about 22 mW | 22.6 mW | 009 sign-off |
| DRC, tile | no class beyond a stock block's | 5 rules, 18 markers (777 router markers) | 009 sign-off |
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

`make test` is the test command that CI runs. Build output goes to
`build/`, which may be a link to a cache folder.
