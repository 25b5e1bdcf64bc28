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

Sign-off passes at both levels, but the design is not signed off while
one of the project's own checks, clock insertion, misses (see Open
misses). The tile passed sign-off in run 014 (SIGNOFF PASS with 27
checks, and with 28 under the release bars) and again, with the same
figures, in run 025. The cluster passed sign-off in run 028 (SIGNOFF
PASS with 29 checks) on run 025's tile, whose views limit the slew at
every input since commit 8c8c753, and flat timing of both levels passes
on it.
Some figures below are still run 015's, run 018's or run 022's; each
names its run.

Pin map
-------

The pins stand on the south, north and west edges, and the east edge
has none. There are 5,113 signal pins, counted by edge and layer on run
015's routed database: 4,177 on the south edge, 784 on the north edge
and 152 on the west edge. The floorplan places them from the tile
positions, and no change since run 015 moves them. Positions are pin
centres in um from the die's lower-left corner.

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

The slacks below are from run 015's sign-off, in mode func, taken for
each group of ports from sign-off's endpoint tables. The tile is read
through its timing model. The hold misses on the configuration inputs
and on two scan inputs are open (see Open misses).

.. list-table::
   :header-rows: 1

   * - ports
     - worst setup at SS
     - worst hold at SS
     - at TT
     - at FF
   * - ``ingP_*``
     - +109.7 ps
     - +39.0 ps
     - +26.8 ps
     - +12.0 ps
   * - ``descP_*``
     - +273.1 ps
     - +74.2 ps
     - +39.7 ps
     - +25.1 ps
   * - ``cfg_in_valid``
     - +31.9 ps
     - -4.0 ps
     - -13.1 ps
     - -25.7 ps
   * - ``cfg_in_data``
     - +88.9 ps
     - +10.2 ps
     - -10.9 ps
     - -25.2 ps
   * - ``cfg_in_last``
     - +135.4 ps
     - +36.5 ps
     - +11.9 ps
     - -8.9 ps
   * - ``cfg_out_ready``
     - +48.4 ps
     - -2.3 ps
     - -16.0 ps
     - -31.4 ps
   * - ``cfg_in_ready``
     - +44.5 ps
     - +184.6 ps
     - +138.4 ps
     - +118.1 ps
   * - ``cfg_out_valid``, ``cfg_out_data``, ``cfg_out_last``
     - +34.1 ps
     - +146.2 ps
     - +105.2 ps
     - +86.0 ps
   * - ``scan_in``
     - +195.7 ps
     - +20.7 ps
     - +10.3 ps
     - -1.7 ps
   * - ``scan_out``
     - +156.8 ps
     - +187.5 ps
     - +133.6 ps
     - +107.4 ps
   * - ``rst_n``
     - +701.6 ps against its bound
     - no hold check
     -
     -

In mode shift every port had at least 5.61 ns of setup slack in that
run, and the hold figures are those of func. Note that the repair's new
slew margin and the clock changes since run 015 have not been timed at
the ports.

Clock
-----

There is one clock, ``clk``, in both modes. It enters on M5 at the
middle of the south edge. The top's tree is the project's own and follows the
specification, section Clock tree. A root buffer at the pin drives a
trunk up the central side channel to the die's centre. A spine runs
from there along the channel between the rows, with a repeater one
column pitch to each side, and a tap in each side channel feeds a leaf
buffer beside each tile pin that faces it. Beside each tap, on the same
spine net, each tile that faces it has two feeds, one down the side
channel to its ingress flops in the south strip and one up to its
descriptor flops in the north strip. The west and channel branches hang
on the centre, with a repeater half way to any branch more than 150 um
away, and the configuration and scan output port registers in the west
strip have a branch of their own. The trunk, the spine, the feeds and
the tile branches run on M6 and M7 with double spacing. Each tile has
its own tree from its pin.

The limit is 595 ps of insertion from the cluster's pin to any flop,
with skew within 100 ps. The plan gives 270 ps to a tile's pin and
290 ps inside the tile. The tile branches and the top's own branches
are balanced to the tiles' latest flop, counting a tile branch as its
pin latency plus the tile's insertion (262.3 ps at SS in the timing
model of run 025's tile). The strip flops are balanced to the tile
registers that they talk to: the tile's flow writes, for each ingress
and descriptor port, how much earlier than its latest flop the register
behind it is clocked (``build/ppr_tile/ppr_tile_port_clock_SS.txt``;
0 to 34.8 ps for the ingress registers, about 49 ps for the descriptor
registers), and each tile's strip flops of each kind form branches by
that lead in steps of 10 ps, each balanced to its tile's pin latency
plus the tile's insertion less its lead (at most 45 ps). The flow adds
delay buffers ahead of each branch root after the tree on estimated
wires and again after global routing, where a strip branch also gets
threshold swaps for what a whole buffer can't give. After detailed
routing an early branch gets its delay buffers swapped to the LVT
flavour until it is within 8 ps of its target (3 ps for a strip
branch), and a late branch loses delay buffers at its root's end in the
patch stage.

The figures are from the project's clock insertion check on the
sign-off netlists and parasitics of run 028's top and run 025's tile,
with nominal latencies (no derating). An offset is the tile register's
arrival less the strip flop's for an ingress bit, and the strip flop's
less the tile register's for a descriptor bit.

.. list-table::
   :header-rows: 1

   * - figure
     - limit or plan
     - SS
     - TT
     - FF
   * - cluster pin to a tile's pin, worst
     - 270 ps (plan)
     - 283.4 ps
     - 238.2 ps
     - 214.4 ps
   * - spread of the eight tile pins
     - 30 ps (plan)
     - 25.1 ps
     - 27.6 ps
     - 28.8 ps
   * - tile pin to its latest flop
     - 290 ps (plan)
     - 266.8 ps
     - 214.8 ps
     - 188.1 ps
   * - cluster pin to any flop
     - 595 ps
     - 550.2 ps
     - 452.9 ps
     - 402.5 ps
   * - skew over all flops
     - 100 ps
     - 96.3 ps
     - 89.0 ps
     - 93.0 ps
   * - strip flop to its tile's port register, ingress bits
     - 20 ps
     - -2.6 to 20.2 ps
     - -2.3 to 23.0 ps
     - 0.1 to 29.2 ps
   * - strip flop to its tile's port register, descriptor bits
     - 20 ps
     - -25.6 to -1.8 ps
     - -28.4 to -4.5 ps
     - -33.6 to -7.6 ps

The strip offsets are about half of run 027's (55.0, 52.0 and 60.7 ps)
and miss 20 ps for three reasons. Each tile's descriptor valid register
enables all of that tile's descriptor strip flops, so each of those
flops pairs with a data register and with the valid register, which the
tile clocks 19 ps later at SS; the worst pairs are all of that kind.
The routed trims compare the flow's derated arrivals with the timing
view's insertion, which is not derated, so the strips come out about
15 ps early against the check's nominal times (ingress median 9.3 ps
at SS), less the 10 ps by which the trims hold them late. And the strip
path still scales more from SS to FF than the tile's (ingress median
9.3 ps at SS, 17.0 ps at FF). The tile pins miss the plan's 270 ps at
SS because the sixteen strip feeds load the spine nets: before any
balance the tile branches came 12 to 17 ps later than in run 027, and
every other branch is balanced to them.

The MAC and the traffic manager balance to the cluster's mean register
arrival, because the port budgets count from it. The chip's tree should
therefore deliver the clock edge to the MAC's launching registers and
the traffic manager's capturing registers at the same time as to the
cluster's port registers, which is that mean after the edge reaches
``clk``. In run 028's sign-off the mean was 498.4 ps at SS, 397.7 ps at
TT and 343.2 ps at FF. Sign-off holds every port register within
41.7 ps (5% of the period) of that mean at every corner; in run 028 the
farthest was 36.0 ps late at SS (``tile_ing_data[191]``, a strip flop
of ``u_tile0`` whose tile register is among its tile's latest). Any offset between the chip's arrival at the MAC or the traffic manager
and the cluster's mean comes off the budgets above, and must be covered
for hold on their side, since the cluster's least delays are 0 ps. The
clock-pin slew at TT was 46.3 ps against 60 ps (run 028 sign-off).

Reset
-----

``rst_n`` is active low and asynchronous at the pin. Two flops sample it
and a registered tree carries it to the tiles and strips, where every
flop is reset synchronously. The clock must therefore run while
``rst_n`` is low, and a low pulse must be longer than one period so that
the synchronizer is sure to sample it. The state after power-up is
undefined until the first such reset. The testbench has resets that
are sampled low at one edge only, with the ports idle and with every
port completing a window in every cycle.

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
relies on a class. The CPU port's link is reset from the same ``rst_n``
as the cluster. On that reset it withdraws a word that ``cfg_in`` has
not taken, and it drops a reply packet whose last word it has not
received, because the cluster does not end it.

Sign-off bounds the wire from ``rst_n`` to the synchronizer's first
stage to one period, and run 015 met the bound by 701.6 ps at SS. The
project's four-state reset simulation, in which no control output may
be unknown after reset, passes on run 026's top netlist with the
tile's.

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

The lengths are from the scan shift simulation of run 014's netlists,
84,120 flops in all: 5,256 to 5,259 flops a chain, of which 4,846 or
4,847 are the tile's and 410 to 412 the top's. Chains 2, 4, 6, 8, 10, 12,
14 and 15 invert in that netlist, since the scan flops shift through
QN, so the test program takes each chain's polarity from the handed-off
netlist. Run 015's netlist has the same 6,576 flops in the top, and its
chains have not been simulated.

In mode shift ``scan_en`` is 1 and ``clk`` runs at 10 ns (100 MHz), and
every port has 4,000 ps outside. A full load of the longest chain is
5,259 cycles (run 014), or 52.6 us. The clock gates take ``scan_en`` on
their test enable, so every flop shifts. Sign-off holds ``scan_en``
constant in each mode, and the flow times its fan-out over 12 functional
periods (10 ns), so it must settle at least one shift period before the
edge that uses it. After a shift the cluster must be reset before
functional use. Note that ``scan_in[1]`` and ``scan_in[15]`` miss hold
at FF at the scan inputs of ``u_tile0`` and ``u_tile7`` in run 015's
sign-off (see Port timing).

Power
-----

The supply comes only from the bump array over the block. The nets are
``VDD`` and ``VSS``. Bumps lie on a 50 um pitch, 11 columns from x = 25
um to 525 um by 6 rows from y = 25 um to 275 um, 66 in all. Bump (i, j)
at (25 + 50i, 25 + 50j) um is VDD when i + j is even and VSS otherwise,
33 of each. Each bump's 20 um pad feeds its own net's M9 straps where
they pass wholly under it. That is three straps a pad and 198 feed
points (99 a net) in run 015's database, which the block's supply pins
and the sign-off configuration list.

.. list-table::
   :header-rows: 1

   * - layer
     - straps
     - where
   * - M1, M2
     - the cells' rails, 0.018 um, VDD and VSS on alternate row edges
     - every row of the strips and channels
   * - M7
     - vertical, 0.544 um, VDD and VSS alternating every 4.32 um
     - the whole die, joined to the tiles' M6 straps
   * - M7
     - two more a net, 0.16 um, 2.88 um between a net's straps
     - the south strip, ending at the lower tiles' edge, and the east
       margin over its full height
   * - M8
     - horizontal, 2.0 um, VDD and VSS alternating every 3 um
     - the whole die
   * - M9
     - vertical, 2.0 um, VDD and VSS alternating every 3 um
     - the whole die, under the bump pads

Rows are left out where they come within 0.1 um of a tile's lower or
upper edge, so the south strip's top row, whose VSS rail lies on the
lower tiles' edge, holds no cells under the tiles. The extra M7 straps and the empty rows came in
with run 019 (whose straps were 0.288 um), after run 015's sign-off.

Power is measured by sign-off at TT on the testbench's sustained run,
which is the peak load: every port at one 65-byte frame every two cycles
with the deepest header stacks. The figure is the mean over the run's
traffic window of 1,009 ns, and so the average power of the peak load.
No idle or typical-traffic workload has been run, so there is no average
for normal traffic, and no cycle-by-cycle peak was taken. Glitch power
is left out, because the activity comes from a run without cell delays.

.. list-table::
   :header-rows: 1

   * - part
     - power at TT
     - of which clock
     - of which leakage
     - run
   * - one tile
     - 23.76 mW
     - 3.95 mW
     - 0.17 mW
     - 014 tile sign-off
   * - the top's own logic
     - 44.7 mW
     - 12.3 mW
     - 0.10 mW
     - 022 sign-off
   * - cluster, eight tiles and the top
     - 234.6 mW
     -
     - about 1.5 mW
     - 026 sign-off

In the cluster's sign-off each tile counts at the 23.76 mW of its own
sign-off, which the cluster's sign-off configuration gives it, so the
cluster's figure and its drop are estimates as to the tiles' part. The
grid is designed for 1.25 times the peak, about 292 mW.

The drop limit is 3% of the supply on each rail at 1.25 times peak
power, in every tile instance, shared as 0.6% in the tile and 1.8% in
the top at the workload's own power. The tile drops 0.537% (3.76 mV) on
VDD and 0.503% (3.52 mV) on VSS at 23.76 mW (run 014 tile sign-off).
The top's own worst points are 1.563% on VDD (10.9 mV, at a clock
buffer in the channel east of u_tile4, (431.6, 167.7) um) and 1.624% on
VSS (11.4 mV, in the south strip under u_tile6, (531.5, 5.4) um),
within the top's 1.8% (run 026 sign-off; run 023: 1.68% and 1.7991%;
run 015: 2.11% and 6.0%).

The drop for each instance at its own position is from the project's
per-instance analysis of run 026's drop map. It adds the top's worst
drop under the instance's supply pins to the tile's own worst drop and
scales the sum to 1.25 times peak power. The method is in *Per-instance
IR drop*, section How the figures are taken. Figures are in % of the
typical 0.7 V.

.. list-table::
   :header-rows: 1

   * - instance
     - VDD
     - VSS
   * - ``u_tile0``
     - 1.83% (12.83 mV)
     - 1.62% (11.35 mV)
   * - ``u_tile1``
     - 1.69% (11.85 mV)
     - 1.57% (10.98 mV)
   * - ``u_tile2``
     - 1.60% (11.22 mV)
     - 1.69% (11.81 mV)
   * - ``u_tile3``
     - 1.64% (11.49 mV)
     - 1.56% (10.92 mV)
   * - ``u_tile4``
     - 1.82% (12.71 mV)
     - 1.50% (10.51 mV)
   * - ``u_tile5``
     - 1.52% (10.67 mV)
     - 1.52% (10.64 mV)
   * - ``u_tile6``
     - 1.70% (11.90 mV)
     - 2.03% (14.21 mV)
   * - ``u_tile7``
     - 1.70% (11.90 mV)
     - 1.72% (12.01 mV)

Every instance is within the limit on both rails. The worst is
``u_tile6`` on VSS, in the south-east corner (2.03%; run 023: 2.04%).
On run 028's drop map (top 1.570% on VDD and 1.756% on VSS) the same
analysis gives 2.22% at worst, again ``u_tile6`` on VSS; its table is
in *Per-instance IR drop*.

Routing layers
--------------

The top routes signals on M2 to M7, and M1 is used only inside cells. M7
carries the crossings over the tiles (each upper tile's ingress over its
lower tile, each lower tile's descriptors over its upper tile) beside
its power straps, and the clock's trunk, spine and tile branches run on
M6 and M7. The tiles route on M2 to M6 and use no M7. M8 and M9 carry
only the grid. Over each tile the top closes the tile's open strip (the
last 0.75 um along one side, which the tile's abstract leaves free) on
M1 to M6, and M7 for 0.45 um inside the configuration edge (since run
018).

M7 over a lower tile has no room for all of its upper tile's 521
ingress bits beside the straps, so the router takes some hundreds of
them up the channels between the lower tiles, or beside the die's east
edge, on M3 or M5. Such a wire of about 150 um reached an upper tile's
input hold cell with up to 789 ps of slew in run 026, against the kit's
320 ps, and neither the top's repair nor sign-off saw it, since the
tile's timing view had no slew limit on its inputs. The views give each
input a ``max_transition`` of 320 ps (the kit's limit for the cells
behind it) since commit 8c8c753, the flat timing script counts every
pin over its limit, and the top's patch puts a buffer in the channel,
halfway along each wire that comes out over 300 ps (run 027).

.. list-table::
   :header-rows: 1

   * - layer
     - top, run 026 route
     - one tile, run 014 sign-off
   * - M1
     - none
     - none
   * - M2
     - 91.8 mm
     - 104.2 mm
   * - M3
     - 164.1 mm
     - 208.6 mm
   * - M4
     - 89.6 mm
     - 155.8 mm
   * - M5
     - 75.3 mm
     - 123.0 mm
   * - M6
     - 37.7 mm
     - 61.7 mm
   * - M7
     - 245.5 mm
     - none
   * - M8, M9
     - none
     - none

No layer is left free over the outline. The M8 and M9 straps take two
thirds of each layer and the bump pads land on M9, and the abstract that
the hand-off writes blocks every occupied layer over the whole block.
Chip-level wires therefore route around the cluster. The MAC's buses
should reach the south pins straight from the south on M3 and M5, the
descriptors leave north on M5, and the west pins are on M4.

Open misses
-----------

Sign-off and flat timing pass at both levels. This is the miss of the
project's own checks, with its latest figure.

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - run
   * - clock insertion
     - strip flop to its tile's port register up to 25.6 ps at SS,
       28.4 ps at TT and 33.6 ps at FF (20); cluster pin to tile pin
       283.4 ps at SS (plan 270); any flop 550.2 ps and skew over all
       flops (96.3 ps at SS) are met
     - 028, project's check

Run 028's sign-off passed every check, with setup +2.4 ps at SS and
hold +2.1 ps. Its detailed route ended with one M6 short, which the
patch's first round routed again; the two patch rounds added 59 and 6
cells (threshold swaps aside) and left no marker. Run 027, on the same
placement with one clock branch per strip, had passed sign-off too,
with its strip flops up to 60.7 ps from their tiles' port registers.

Not checked
-----------

* Run 028's sign-off ran every check; the kit has no antenna rules, so
  antenna had nothing to judge. Its DRC ran on 337 of the die's 1,682
  windows, sign-off's default sample.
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
* Power was measured for one workload at TT.
* Scan was checked by a shift simulation through every chain only. No
  test patterns, capture timing or fault coverage were produced.
* The hand-off views of the cluster (abstract, timing models,
  parasitics and constraints) are written from the signed-off database
  (``make handoff``) and were not used at chip level.
* The rule that the MAC sends no start beat during a reset cannot be
  checked by the cluster's testbench, which models no MAC.
