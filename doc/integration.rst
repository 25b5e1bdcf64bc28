Header pre-parser cluster: integration notes
============================================

The cluster is one block of the switch's ingress pipe. It sits between
the eight MACs of the pipe and the traffic manager, and it has one
configuration link to the CPU port. It is hardened as a single block of
572.51 x 287.82 um that holds the eight tile instances. This note says
what the blocks and the chip around it must do, and what the cluster
provides at its boundary. Port behaviour is in *Header pre-parser
cluster: interface*, and the design in *Header pre-parser cluster:
specification*.

The cluster has not signed off yet. Its latest routed and signed-off
database is run 011's. Run 012 rebuilt it with a new clock tree, a
pipelined reply merge and a denser grid, and stopped at global route.
Every measured figure below names its run, and those that the routed
run will replace are marked as not final.

Pin map
-------

The pins stand on the south, north and west edges, and the east edge
has none. There are 5,113 signal pins, counted by edge and layer on run
011's routed database. The floorplan script places them from the tile
positions, which run 012 kept, so its floorplan has the same pins in the
same places. Positions are pin centres in um from the die's lower-left
corner.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
     - position
   * - south
     - ``ingP_*``, 521 pins a port, 4,168 in all
     - M5 and M3 in turn, ``data[0]`` on M5
     - under each port's tile (table below)
   * - south
     - ``clk``
     - M5
     - x = 298.716, between ports 3 and 4
   * - south
     - ``scan_in[2t]`` and ``scan_in[2t+1]`` of lower tiles t = 0, 2,
       4, 6
     - M5
     - 2 um west of the tile: x = 26.988 to 27.948, 164.364 to
       165.324, 301.740 to 302.700, 439.116 to 440.076
   * - north
     - ``descP_*``, 97 pins a port at a 0.624 um pitch, 776 in all
     - M5
     - over each port's tile (table below)
   * - north
     - ``scan_in[2t]`` and ``scan_in[2t+1]`` of upper tiles t = 1, 3,
       5, 7
     - M5
     - 2 um east of the tile: x = 157.356 to 158.316, 294.732 to
       295.692, 432.108 to 433.068, 569.484 to 570.444
   * - west
     - ``cfg_in_data[0]`` (top) to ``[63]``, ``cfg_in_last``,
       ``cfg_in_ready``, ``cfg_in_valid`` (bottom)
     - M4
     - y = 142.956 down to 79.596, 0.96 um pitch
   * - west
     - ``rst_n``
     - M4
     - y = 143.916
   * - west
     - ``cfg_out_data[0]`` (bottom) to ``[63]``, ``cfg_out_last``,
       ``cfg_out_ready``, ``cfg_out_valid``, ``scan_en``,
       ``scan_out[0]`` to ``[15]`` (top)
     - M4
     - y = 144.876 up to 224.556, 0.96 um pitch
   * - over the block
     - ``VDD``, ``VSS`` at the bump feed points
     - M9
     - see Power

Each port's ingress pins sit straight below its tile's own pins, and
its descriptor pins straight above them. A lower tile holds an even
port and an upper tile, mirrored, the odd port of its column, so the two
ports of column c share that column's width.

.. list-table::
   :header-rows: 1

   * - port
     - ingress, x
     - descriptors, x
     - west to east
   * - 0
     - 32.124 to 92.508
     - 32.124 to 92.028
     - ``data[0]`` first, ``valid`` last
   * - 1
     - 92.796 to 153.180
     - 93.276 to 153.180
     - ``valid`` first, ``data[0]`` last
   * - 2
     - 169.500 to 229.884
     - 169.500 to 229.404
     - ``data[0]`` first
   * - 3
     - 230.172 to 290.556
     - 230.652 to 290.556
     - ``valid`` first
   * - 4
     - 306.876 to 367.260
     - 306.876 to 366.780
     - ``data[0]`` first
   * - 5
     - 367.548 to 427.932
     - 368.028 to 427.932
     - ``valid`` first
   * - 6
     - 444.252 to 504.636
     - 444.252 to 504.156
     - ``data[0]`` first
   * - 7
     - 504.924 to 565.308
     - 505.404 to 565.308
     - ``valid`` first

On the ingress of an even port the pins run ``data[0]`` to
``data[511]``, ``empty[0]`` to ``empty[5]``, ``eop``, ``sop`` and
``valid`` from west to east, and an odd port runs the other way, so the
valid pins of ports 2c and 2c+1 stand side by side in the middle of the
column. The descriptor pins follow the same rule with ``data[0]`` to
``data[95]`` and ``valid``. Descriptor bits 48 to 95 are reserved and
driven as constant zero.

Port timing
-----------

The budgets are the time left outside the cluster. They count from the
mean clock arrival at the cluster's registers, not from the ``clk`` pin
(see Clock). Every input is timed with a BUFx4_ASAP7_75t_L driver and
every output with a 10 fF load. Clock uncertainty is 25 ps for setup and
8 ps for hold, with 5% early and late derating on cells and wires.
Sign-off times setup and hold at SS (0.63 V, 100 C), TT and FF.

.. list-table::
   :header-rows: 1

   * - ports
     - mode func (833.3 ps)
     - mode shift (10,000 ps)
     - least, both modes
   * - ``ingP_*``
     - input 375 ps
     - input 4,000 ps
     - 0 ps
   * - ``descP_*``
     - output 335 ps
     - output 4,000 ps
     - 0 ps
   * - ``cfg_in_valid``, ``cfg_in_data``, ``cfg_in_last``,
       ``cfg_out_ready``
     - input 415 ps
     - input 4,000 ps
     - 0 ps
   * - ``cfg_in_ready``, ``cfg_out_valid``, ``cfg_out_data``,
       ``cfg_out_last``
     - output 415 ps
     - output 4,000 ps
     - 0 ps
   * - ``scan_in``, ``scan_out``
     - 333.3 ps (40%)
     - 4,000 ps (40%)
     - 0 ps
   * - ``scan_en``
     - held at 0
     - held at 1
     -
   * - ``rst_n``
     - asynchronous, with its wire to the synchronizer bounded to one
       period
     - bounded to 10,000 ps
     - no hold check

A least delay of 0 ps means that the MAC's data may change at the mean
clock arrival itself and that the cluster's outputs do not change before
it. The configuration budget of 415 ps holds both ways, because those
wires cross the die in both directions.

The latest port slacks are from run 011's sign-off, in mode func, on a
top that was never repaired at global route. They are not final.

.. list-table::
   :header-rows: 1

   * - ports
     - worst setup at SS
     - worst hold (at FF)
   * - ``ingP_*``
     - +115.1 ps
     - +20.3 ps
   * - ``descP_*``
     - +264.1 ps
     - +47.3 ps
   * - ``cfg_in_valid``, ``cfg_in_data``, ``cfg_in_last``
     - +22.1 ps
     - -58.3 ps (``cfg_in_valid``)
   * - ``cfg_out_ready``
     - -7.1 ps
     - -21.9 ps
   * - ``cfg_in_ready``
     - -45.7 ps
     - +120.5 ps
   * - ``cfg_out_valid``, ``cfg_out_data``, ``cfg_out_last``
     - -121.0 ps
     - +89.3 ps
   * - ``scan_in``
     - -307.5 ps
     - -69.0 ps
   * - ``scan_out``
     - +44.3 ps
     - +122.0 ps

In mode shift every port had at least 5.19 ns of setup slack in that
run, and the hold figures are those of func.

Clock
-----

There is one clock, ``clk``, in both modes. It enters on M5 at the
middle of the south edge. The top's tree runs up the central side
channel to the die's centre, then along the channel between the rows and
up and down the side channels to a leaf buffer beside each tile's clock
pin, and out to the strips. Each tile has its own tree from its pin. The
limit is 595 ps of insertion from the cluster's pin to any flop, with
skew within 100 ps. We planned 270 ps to a tile's pin and 290 ps inside
the tile.

None of the figures below is final. Run 011's top had the old tree, and
run 012's new tree has been measured only on estimated and global-route
wires. The final insertion and skew come from ``make clock-insertion``
on the routed and signed-off cluster of a later run.

.. list-table::
   :header-rows: 1

   * - figure
     - limit or plan
     - latest
     - run
   * - cluster pin to a tile's pin, SS
     - 270 ps (plan)
     - 504.1 ps worst (``u_tile3``)
     - 011, routed
   * - tile pin to its flops, SS
     - 290 ps (plan)
     - 255.4 ps mean, skew 45.5 ps
     - 012 tile sign-off
   * - cluster pin to any flop, SS
     - 595 ps
     - 771.9 ps
     - 011, routed
   * - skew over all flops, SS
     - 100 ps
     - 257.5 ps
     - 011, routed
   * - strip flop to its tile's port register
     - 20 ps
     - 218.5 ps
     - 011, routed
   * - mean arrival at the top's flops
     -
     - 546 ps at SS, 435 ps at TT, 376 ps at FF
     - 011 sign-off
   * - cluster pin to every flop, estimated wires
     -
     - 518.7 ps
     - 012, clock tree
   * - cluster pin to tile pins after rebalancing
     - 270 ps (plan)
     - 264 to 294 ps
     - 012, global route

The MAC and the traffic manager balance to the cluster's mean register
arrival, because the port budgets count from it. The chip's tree should
therefore deliver the clock edge to the MAC's launching registers and
the traffic manager's capturing registers at the same time as to the
cluster's registers, which is the cluster's insertion delay after the
edge reaches ``clk``. Sign-off holds every port register within 41.7 ps
(5% of the period) of that mean at every corner. Any offset between the
chip's arrival at the MAC or the traffic manager and the cluster's mean
comes off the budgets above, and must be covered for hold on their side,
since the cluster's least delays are 0 ps. Run 011's sign-off found
configuration input registers up to 56.4 ps from the mean (at FF).

Reset
-----

``rst_n`` is active low and asynchronous at the pin. Two flops sample it
and a registered tree carries it to the tiles and strips, where every
flop is reset synchronously. The clock must therefore run while
``rst_n`` is low, and a low pulse must be longer than one period so that
the synchronizer is sure to sample it. The state after power-up is
undefined until the first such reset. The testbench's reset run
includes a reset that is sampled low for one cycle only.

The edges from each change of ``rst_n`` are in the interface
specification, section Reset. Counted from the first edge at which the
synchronizer sees ``rst_n`` at its new level, which may be one edge
later than the first edge after the change:

* After the fall, beats and words are taken up to edge 2, and windows
  completed at edge -9 or earlier still get their descriptors. From
  edge 3 every beat is dropped and ``descP_valid`` stays low.
* After the rise, beats are taken from edge 3, ``cfg_in_ready`` rises
  after edge 3, and the first configuration word is taken at edge 4.

The traffic manager is reset together with the cluster, from the same
``rst_n``. A descriptor carries no packet identity, so the traffic
manager pairs descriptors with packets by their order on each port, and
both blocks must see the same packets. From the assertion of ``rst_n``
until both the cluster and the traffic manager take beats again, the
MAC must send no start beat on any port. For the cluster alone, the
first start beat may be sampled at the fifth rising edge of ``clk``
after ``rst_n`` rises at the earliest. The traffic manager's own
release may push it later.

The CPU port restarts at a packet boundary after a reset. The cluster
expects the first word of a configuration packet, and words of a packet
that was cut by the reset are not resent. Every register of the tiles is
zero after a reset, so the CPU programs the cluster again before it
relies on a class.

Configuration link
------------------

The CPU port must drain ``cfg_out`` independently of ``cfg_in``. When
the reply buffer is full the unit stops taking words on ``cfg_in``, so a
CPU port that waits for ``cfg_in`` to accept a word before it reads
``cfg_out`` would deadlock. Reply packets are shorter than the minimum
Ethernet frame, and the CPU port's MAC pads them.

Scan
----

Every flop is a scan flop on one of 16 chains, which run from pin to pin
without compression. Chain c = 2t + h enters tile t straight from
``scan_in[c]``, passes the tile's chains 4h to 4h + 3, then takes a share
of the top's own flops and ends at ``scan_out[c]`` on the west edge. No
chain ends on the synchronizer's first stage.

The lengths are from the scan shift simulation of run 011's final
netlist: 5,232 to 5,235 flops a chain (4,846 or 4,847 of the tile's and
386 to 388 of the top's), 83,732 in all. Chains 5, 8, 9 and 11 to 15
invert in that netlist, since the scan flops shift through QN, so the
test program takes each chain's polarity from the handed-off netlist.
Run 012's top has 6,576 flops against 6,188, or 411 a chain at its
floorplan, and its chains have not been simulated.

In mode shift ``scan_en`` is 1 and ``clk`` runs at 10 ns (100 MHz), and
every port has 4,000 ps outside. A full load of the longest chain is
5,235 cycles (run 011), or 52.4 us. The clock gates take ``scan_en`` on
their test enable, so every flop shifts. Sign-off holds ``scan_en``
constant in each mode, and the flow times its fan-out over 12 functional
periods (10 ns), so it must settle at least one shift period before the
edge that uses it. After a shift the cluster must be reset before
functional use.

Power
-----

The supply comes only from the bump array over the block. The nets are
``VDD`` and ``VSS``. Bumps lie on a 50 um pitch, 11 columns from x = 25
um to 525 um by 6 rows from y = 25 um to 275 um, 66 in all. Bump (i, j)
at (25 + 50i, 25 + 50j) um is VDD when i + j is even and VSS otherwise,
33 of each. Each bump's 20 um pad feeds its own net's M9 straps where
they pass wholly under it. In run 012's grid that is three straps a pad,
198 feed points, which the block's supply pins and the sign-off
configuration list. Run 011's database, with narrower straps, had 147.

The grid is M9 vertical and M8 horizontal straps, 2.0 um wide with VDD
and VSS alternating every 3 um, and M7 straps of 0.544 um every 8.64 um
down to the cells' rails and the tiles' M6 straps.

Power is measured by sign-off at TT on the testbench's sustained run,
which is the peak load: every port at one 65-byte frame every two cycles
with the deepest header stacks. The figure is the mean over the run's
traffic window of 1,009 ns, and so the average power of the peak load.
No idle or typical-traffic workload has been run, so there is no average
for normal traffic, and no cycle-by-cycle peak was taken.

.. list-table::
   :header-rows: 1

   * - part
     - power at TT
     - of which clock
     - of which leakage
     - run
   * - one tile
     - 23.75 mW
     - 3.93 mW
     - 0.17 mW
     - 012 tile sign-off
   * - the top's own logic
     - 47.2 mW
     - 12.2 mW
     - 0.07 mW
     - 011 sign-off
   * - cluster, eight tiles and the top
     - about 237 mW
     -
     - about 1.5 mW
     - sum of the two

The top's figure is not final, since run 012's top has a new tree and
388 more flops. Note that the cluster's sign-off configuration still
gives each tile run 011's 22.87 mW, not run 012's 23.75 mW. The grid is
designed for 1.25 times the peak, about 296 mW.

The drop limit is 3% of the supply on each rail at 1.25 times peak
power, in every tile instance, shared as 0.6% in the tile and 1.8% in
the top at the workload's own power. The tile of run 012 drops 0.53%
(3.71 mV) at its 23.75 mW. The latest drop for each instance at its own
position is from the project's per-instance solve on run 011's
databases of both levels, with each tile drawing 22.87 mW, since
sign-off's own drop map of that run had no tile current. It is in % of
the typical 0.7 V at 1.25 times peak, and it is not final: run 012's
wider M8 and M9 straps have not been routed or measured.

.. list-table::
   :header-rows: 1

   * - instance
     - VDD
     - VSS
   * - ``u_tile0``
     - 3.10%
     - 2.46%
   * - ``u_tile1``
     - 2.47%
     - 2.26%
   * - ``u_tile2``
     - 2.96%
     - 2.45%
   * - ``u_tile3``
     - 2.45%
     - 2.08%
   * - ``u_tile4``
     - 3.17%
     - 2.41%
   * - ``u_tile5``
     - 2.15%
     - 2.27%
   * - ``u_tile6``
     - 3.35%
     - 3.07%
   * - ``u_tile7``
     - 2.82%
     - 2.44%

The worst instance is ``u_tile6``, in the south-east corner, and four
figures are over the limit.

Routing layers
--------------

The top routes signals on M2 to M7, and M1 is used only inside cells. M7
carries the crossings over the tiles (each upper tile's ingress over its
lower tile, each lower tile's descriptors over its upper tile) beside
its power straps, and the clock trunk and spine run on M6 and M7. The
tiles route on M2 to M6. M8 and M9 carry only the grid. Run 011's routed
top has 131 mm of wire on M2, 223 mm on M3, 169 mm on M4, 136 mm on M5,
55 mm on M6 and 133 mm on M7, and none on M8 or M9.

No layer is left free over the outline. The M8 and M9 straps take two
thirds of each layer and the bump pads land on M9, and the abstract that
the hand-off writes blocks every occupied layer over the whole block.
Chip-level wires therefore route around the cluster. The MAC's buses
should reach the south pins straight from the south on M3 and M5, the
descriptors leave north on M5, and the west pins are on M4.

Not checked
-----------

* The cluster is not signed off. Run 011's sign-off failed (setup
  -489.5 ps, hold -138.7 ps, 631 router markers, 14 shorts), and run
  012 stopped at global route, so every cluster figure above is of an
  unrepaired top with the older tree and grid.
* LVS is only sign-off's own check, which extracts the GDS and compares
  every instance pin with the database, taking the kit's cells as right.
  The netlist is compared with the RTL by equivalence. No other LVS was
  run.
* ASAP7 has no antenna rules, so sign-off's antenna check finds nothing
  to judge, and the abstracts state no antenna figures for the pins.
* No electromigration or current density check was made on signal,
  clock or supply wires.
* The IR drop is static only, with the bumps as ideal feed points. No
  dynamic drop and no bump or package resistance was analysed.
* Power was measured for one workload at TT. Glitches are not counted.
* Clock insertion, flat timing across both levels and the per-instance
  drop have not run on run 012's databases.
* Scan was checked by a shift simulation through every chain only. No
  test patterns, capture timing or fault coverage were produced.
* The hand-off views of the cluster (abstract, timing models,
  parasitics and constraints) have not been written from a signed-off
  database.
* The rule that the MAC sends no start beat during a reset cannot be
  checked by the cluster's testbench, which models no MAC.
