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
PASS with 27 checks on run 014's database, which `make` rebuilt from
the committed flow on a new machine. The cluster (`ppr_cluster`) is
**not signed off**. The RTL is frozen at commit 02eba5b, with four
changes in the top since the first freeze that sign-off and global
routing called for, the last the pipelined reply merge of run 012 (see
doc/spec.rst, RTL freeze). Every check that fails stands in
`signoff/pending` with its figure and cause.

What stands after run 018 (records in runs/; the tile's figures from
run 014 on the flow of commit 309e4d8, the top's from run 018, the flow
of commit eba97c2 with the repair at global route still removing
buffers, signed off in full with `signoff run` on run 014's tile):

* Tile: SIGNOFF PASS. Setup +5.5 ps at SS, hold +1.6 ps at FF, clock
  slew 58.3 ps at TT (limit 60), no router or DRC marker, 23.76 mW. The
  patch stage mended 23 ingress hold misses and four slow clock pins on
  the routed database, and its route converged in seven rounds. The
  gate-level scan shift and four-state reset simulation pass on its
  netlist.
* Cluster: SIGNOFF FAIL with 21 checks passed. LVS, clocks (port skew,
  clock-pin slew) and the levels check pass, setup is met (+11.4 ps at
  SS), and the detailed route ended at 2 markers (run 015: 205). Open:
  hold -5.3 ps at FF on 4 ingress inputs (the patch read them as met,
  since it picked another reference register for the port budgets than
  sign-off: now fixed in the flow, not yet run), 2 router markers and 4
  VSS shorts at the lower tiles' south edges, 72 DRC markers of one rule
  (M5.W.3, the pads of one strap's stacks beside u_tile3), 71 slew pins
  at SS, and a static drop of 4.75% on VDD (north strip over u_tile7)
  and 5.26% on VSS (south strip's top row), against 1.8%.
* After run 018 (runs/021_run_018_signed_off_and_scan_bands.rst): the
  rows on the tiles' edges are left out and the south strip has two
  more M7 straps a net (0.16 um wide, after 0.288 um ones overflowed the
  global route in run 019), every register on a path of the
  configuration and scan output ports takes the ports branch of the
  clock, the repair at global route works 45% under the slew limit, the
  scan chains take the east flops in bands of y (run 020's worst path
  was a 624 um scan hop), and the top's ECO and patch read the
  constraints after the routed parasitics. Run 021 has all of these
  but the last and met setup (+1.1 ps) and hold (+4.7 ps) at global
  route with no overflow; it was not signed off. Run 022 also leaves out
  the rows in front of the tiles' descriptor pins, for the north strip's
  VDD drop (14.0 mV to 5.5 mV by the flow's own IR method at the clock
  tree); it was not routed.
* Function and logic: the testbench passes its 12 runs; the tile's
  sign-off bench, coverage and mutants pass. One mutant survives by
  design of the bench's length (a counter's bit 31, doc/spec.rst,
  Verification).
* Own checks: clock insertion at SS on run 018's top and run 014's
  tile meets the tile pin budget (249.4 ps against 270) and the 595 ps
  to any flop (545.8 ps), and misses the skew (110.9 ps against 100) and
  the strip flops' match to their tiles' port registers (28.6 ps against
  20; run 015: 72.0 ps). Flat timing was last run on run 015 (setup
  +5.5 ps at SS, hold -26.5 ps at FF). The gate-level scan shift (16
  chains, 84,120 flops) and the four-state reset simulation pass on run
  014's top netlist with the tile's. Per-instance IR at 1.25 times peak
  passes on run 015's drop map: the worst instance is u_tile6 on VSS at
  2.00% against 3% (doc/ir_instances.rst); not rerun on run 018. SLVT
  share 5.60% passed (run 011).
* Hand-off: `make handoff` writes both levels' views and fails unless
  the tile's views are those that the cluster's sign-off read, which
  needs a cluster sign-off on run 014's tile. Release 1.0 has not been
  made: the cluster is not signed off.

## Targets and results

Figures are from the run that each row names: the run-011 figures from
the flow at commit 62a63ac, the run-013 figures from commit 6de9091, and
the run-014 figures from the flow at commit 309e4d8, the run-015
figures from the flow at commit fb59f2b, and the run-018 figures from
the flow at commit eba97c2 with the repair at global route still
removing buffers (its global route ran before that change).

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, tile | 833 ps | met: setup +5.5 ps at sign-off | 014 sign-off |
| hold, tile, at FF | 8 ps uncertainty | met: +1.6 ps | 014 sign-off |
| core clock, cluster | 833 ps | met: setup +11.4 ps at SS; hold -5.3 ps at FF on 4 ingress inputs (not met) | 018 sign-off |
| flat timing, both levels | 833 ps | func: setup +5.5 ps at SS, +123.8 ps at FF; hold -0.7 ps at SS, -26.5 ps at FF (shift: hold +1.4 ps at SS, -25.0 ps at FF; setup met) | 015, make flat-timing |
| throughput | 2.0 cycles per descriptor | 2.000 | bench, test=workload |
| tile latency | 10 cycles | 9 cycles (asserted in every run) | bench |
| tile cells | about 25,000 planned, at most 50,000 | 37,370 logic cells in sign-off's count (buffers and ties aside), 37,432 synthesized; 50,611 placed with buffers, taps and the tree | 014 sign-off |
| top's own cells | about 14,000 planned, at most 28,000 | 15,923 synthesized, 27,345 routed | 011 |
| tile utilization | 52% | 54.6% (8,232 um2 of cells at the side of 125.376 um; the placement repairs on a 1.5 times wire estimate now) | 014 sign-off |
| cluster outline | from the tile side | 572.51 x 287.82 um, routed; proposed for the limits | 011 |
| insertion, tile pin to flop | 290 ps planned | 256.8 ps at SS | 014 sign-off |
| insertion and skew across both levels | 595 ps, skew 100 ps | cluster pin to tile pin 249.4 ps (met, limit 270), to any flop 545.8 ps (met), skew over all flops 110.9 ps, strip flop to its tile's port register 28.6 ps (limit 20 ps), at SS; TT and FF not run | 018, scripts/clock_insertion.tcl |
| skew | 100 ps | tile 54.7 ps (014); top's port registers within sign-off's limit (018; run 015: 57.6 ps against 41.7 ps) | 014, 018 sign-off |
| clock-pin slew at TT | 60 ps | met: tile 58.3 ps (run 014); top passes (run 018) | 014, 018 sign-off |
| Vt mix | SLVT at most 25% | 5.60% of cells (22,534 of 402,057 at both levels) | 011, make slvt-share |
| static IR drop, tile | 0.6% of the 2.4% | 0.537% at 23.76 mW | 014 sign-off |
| static IR drop, top | 1.8% of the 2.4% | 4.75% on VDD (north strip over u_tile7), 5.26% on VSS (south strip's top row), with every tile drawing 23.76 mW; run 015: 2.11% and 6.0% | 018 sign-off |
| static IR drop per instance | 3% at 1.25 x peak | met: worst u_tile6 VSS 2.00% (top 7.69 mV and tile 3.52 mV at the workload's power, 14.0 mV at 1.25 times); every instance 1.50% to 2.00% | 015, make ir-table |
| tile power at TT, workload | about 22 mW | 23.76 mW | 014 sign-off |
| DRC, tile | no class beyond a stock block's | passes; no router marker, no short | 014 sign-off |
| DRC, cluster | no class beyond a stock block's | one rule: 72 M5.W.3 at the pads of one strap's via stacks beside u_tile3 (run 011: 12 rules, 52,530 markers); 2 router markers and 4 VSS shorts at the lower tiles' south edges; LVS passes | 018 sign-off |
| global-route overflow, cluster | none | met: none (runs 018, 020, 021; run 019: 5) | 018 to 021 |
| mutants | at least 85% caught | tile passes, one survivor (a counter's bit 31) in run 014's draw; cluster 100% of its draw with the shared configuration bus (011) | 011, 014 sign-off |
| coverage | 90% lines and branches | tile 99.5% lines, 99.2% branches | 014 sign-off |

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
    make check-floorplan        # floorplan and scan targets at both levels (fails
                                # if the cluster is not placed)
    make signoff                # both levels from the sources, signoff run on
                                # each, then the project's own checks
    make ir-table RUN=NNN       # per-instance IR table and drop map from sign-off
    make handoff                # views of both levels for integration

`make test` is the test command that CI runs. Build output goes to
`build/`, which may be a link to a cache folder.
