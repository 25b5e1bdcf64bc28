Header pre-parser cluster: specification
========================================

The header pre-parser cluster gives every packet of one 8-port pipe of a
64-port 400GbE switch a drop class before the shared buffer. The switch is
oversubscribed, so the traffic manager needs the class of each packet
before it decides whether to store it. The cluster holds eight identical
tiles, one per port, and a top with the pipeline registers at the die
edges and a configuration unit. It is built in ASAP7 at 1.2 GHz and has
about 214,000 cells and no macros.

A tile keeps the first 96 bytes of a packet, compares every candidate
offset with programmed EtherTypes and protocol numbers in parallel,
follows the matches to the real header path, extracts a 64-bit key and
looks it up in a 12-rule ternary table. The class leaves with the header
offsets as a 96-bit descriptor. Everything seen at the ports and registers
is given in *Header pre-parser cluster: interface*; this document explains
how the design meets it and where its sizes and margins come from.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - routing layers
   * - tile
     - ``ppr_tile``, hardened once
     - ``u_tile0`` to ``u_tile7``
     - M1 to M6
   * - cluster
     - ``ppr_cluster``, the top
     - 1
     - signal M2 to M7 (M1 within cells), power M7 to M9

The units of the tile are ``ppr_window``, ``ppr_compare``, ``ppr_select``
(four ``ppr_select_step``), ``ppr_extract``, ``ppr_rules`` and
``ppr_tile_regs``. The top holds ``ppr_ingress_stage`` and
``ppr_desc_stage`` (one per port), ``ppr_cfg`` with its ``ppr_cfg_stage``
request and reply registers, and ``ppr_reset_sync``. Clock gates are
instances of ``ppr_clock_gate``, a wrapper of the kit's integrated clock
gate.

Clocks, modes and reset
-----------------------

There is one clock, ``clk``. In mode ``func`` it runs at 833 ps with
``scan_en`` at 0; in mode ``shift`` it runs at 10 ns with ``scan_en`` at
1. The core clock follows from the line rate. A 65-byte frame with its
preamble and gap takes 85 bytes on the wire, so a 400GbE port delivers at
most 400e9 / (8 x 85) = 588 M frames per second. Each such frame takes
two 64-byte beats, or 1.18 G beats per second, and 1.2 GHz carries that.

``rst_n`` is active low and asynchronous at the cluster pin. The top
synchronizes it with two flops, then passes it through one register stage
to each tile and to each strip. Each tile registers it once more at its
port and uses it synchronously, because ASAP7's scan flops have no
asynchronous reset. The descriptor strip's reset is the AND of its
branch register and a copy of that register one cycle later. The strip
thus stays in reset through the edge at which the tiles' reset acts.
With ``rst_n`` sampled low at one edge only, it would otherwise take a
descriptor that a tile loaded just before its reset, and send it after
the reset. The edge-by-edge outcome is in the interface
specification, section Reset. Two figures from it matter to
integration: the ingress takes beats again from the third edge after
``rst_n`` is seen high, and the windows completed in the nine cycles
before ``rst_n`` is seen low get no descriptor.

Tile
----

Pipeline
~~~~~~~~

Edge 0 is the edge at which the tile's port register takes the beat that
completes a window.

.. list-table::
   :header-rows: 1

   * - edge
     - unit
     - work
   * - 0
     - port registers
     - beat, configuration request and reset taken at the pins
   * - 1
     - ``ppr_window``, ``ppr_compare``
     - window assembled and written to its entry; every offset compared,
       one record per offset registered
   * - 2 to 5
     - ``ppr_select``
     - one header level per step
   * - 6
     - ``ppr_extract``
     - eight key byte positions added
   * - 7
     - ``ppr_extract``
     - key bytes read from the window entry
   * - 8
     - ``ppr_rules``
     - 12 ternary compares, the first hit gives the class
   * - 9
     - descriptor register
     - at the tile's north edge

The latency is 9 cycles against the limit of 10. The tile takes one
window per cycle, so two one-beat packets on consecutive cycles need no
buffer and no rule on the MAC.

Window buffer
~~~~~~~~~~~~~

A start beat without an end is held in a 512-bit first-beat store. The
window (96 bytes, with the bytes past the packet forced to zero) is then
written once into one of six entries, chosen by a tag that advances with
every completed window, and the tag travels down the pipeline with the
packet. Only the extractor reads the window again, at edge 7. An entry is
written at edge n+1 and read in the cycle that ends at edge n+7, and
windows complete at most once per cycle, so six entries are enough and
the data of 768 bits is never shifted from stage to stage. The entry
control state sits on ungated flops, and the data of each entry is behind
its own clock gate.

Compare and select
~~~~~~~~~~~~~~~~~~

At each candidate offset the compare stage registers a record of 16 bits:
the lowest-numbered EtherType register that hits (a hit flag and its
index), the kind of the protocol register that hits on each of the two
bytes, the IHL nibble, two version flags, the bottom-of-stack bit two
bytes on and the fragment flag. These are all the window facts that the
select steps need, so the window itself is not read again until the
extractor.

Each select step multiplexes the records at the positions that its phase
needs (the type word, or the L3 start and the words 6 and 8 bytes into
it), looks up the EtherType register's kind, length and type position,
and adds. The records are carried forward with the packet, one stage per
step. The deepest allowed stacks take four steps: Ethernet and two tags
take one step each and L3 takes the fourth. A label and its bottom-of-stack
bit are taken in one step, so two labels and L3 take three.

The chain stops early on a third tag or label, on a version nibble other
than 4 or 6 after the label stack, and on an IPv4 fragment with a
non-zero offset, whose L4 header is in another packet.

Candidate offsets
~~~~~~~~~~~~~~~~~

OFFSETS sets the number of candidate offsets and is allowed from 24 to
48. The standard deepest path needs fields up to byte 31 (two tags, then
the IPv4 protocol byte at 22 + 9), so every allowed setting parses it.
Trial synthesis counted the tile at 42,640 cells with 32 offsets and at
37,432 with 24, about 600 cells per offset, so no allowed setting comes
near the planned 25,000. OFFSETS is set to 24, the nearest, and o_last is
46.

Registers
~~~~~~~~~

The registers are grouped behind clock gates. Each gate's enable is its
group's write strobe or the local reset, so that the synchronous reset
always reaches the group. Counters sit on ungated flops. A write takes
effect one cycle after the tile's port register takes it. Each stage of
the pipeline reads its registers at its own edge (the interface
specification gives the table), so a packet in flight during a write
can see the old value at one select level and the new at a later one.

Top
---

The ingress strip along the south edge holds one pipeline register per
port, and the descriptor strip along the north edge another. The
descriptor register holds the valid bit and the 48 defined bits. The
reserved bits 95 to 48 are driven as constant zero at the ports, and the
tiles' reserved outputs are left unconnected. The configuration unit,
the reset synchronizer and the scan ends sit in the west strip. Every
tile is two request registers and four reply registers away from the
configuration unit, so the depth is the same to every tile and reply
words come back in issue order. The first request register holds one
copy of the command fields (write, address and data) for all tiles,
with a valid bit for each tile, and each tile has its own second
register beside its pins. On the way back each tile's reply register
(``reply_mid``) also sits beside its pins, and its data counts as zero
unless its valid bit is set. The replies are then merged by an OR in
three registered levels:

.. list-table::
   :header-rows: 1

   * - register
     - takes
     - placed
   * - ``reply_column_data[c]``, c = 0 to 3
     - tiles 2c and 2c+1
     - in the channel between the rows, at column c
   * - ``reply_half_data[h]``, h = 0, 1
     - columns 2h and 2h+1
     - between its columns and the west strip
   * - ``reply_unit_data``
     - both halves
     - at the configuration unit

At most one reply arrives in a cycle, so the OR selects it. One request
bus (49 wires) and the merge's 32-bit buses run along the channel
between the rows: up to five of them side by side over column 0 (about
160 wires of the channel's 415 or so tracks), where a copy of the
request and reply for each tile (600 wires) overflowed it at global
route (run 010). With the merge in one level, the path from the far
tiles' reply registers to the unit's, about 500 um, missed setup by
489.5 ps at SS (run 011). The floorplan puts each column's register over
its column, each half's at the side channel between its columns, the
unit's at the channel's west end and the request register at its
middle, so no hop of either path is longer than about 270 um.

The merge registers have no reset. They load every cycle, and the valid
bits of the tiles' reply registers are reset, so a value left from
before a reset, or by a scan shift, is gone three cycles after those
bits have cleared. With ``rst_n`` sampled low at one edge only, the
request and reply stages leave reset one edge before the tiles and may
take one reply that a tile loaded before its reset. It leaves the
unit's merge register at edge 7 after ``rst_n`` is seen high. The first
read after a reset is issued at edge 7 at the earliest (the first word
is taken at edge 4, and a packet's first command is its third word),
and it is stored at edge 16, long after that.

A read waits until the words stored in the 12-word reply buffer plus the
reads in flight are fewer than 12, so no reply word is dropped however
long ``cfg_out_ready`` stays low. The buffer's size follows from the
loop that each word of room goes round. A read issued at edge i takes
its room at that edge. Its data leaves the tile at edge i+4, passes the
four reply registers at edges i+5 to i+8 and is stored at edge i+9. The output
register loads it at edge i+10, and with ``cfg_out_ready`` high it is
transferred at edge i+11, the edge at which its room is returned. The
next read that can use that room is therefore issued at edge i+12, and
12 words let a read be issued in every cycle of the loop. A packet's
reads then run at one per cycle while ``cfg_in`` delivers a word in
every cycle, and the two header words of its reply leave before its
first reply word is stored.

Before the merge was pipelined the buffer held 8 words and the loop was
10 cycles (store at i+7, transfer at i+9, next read at i+10), so a long
run of reads went at one per cycle only for its first 8 and then at 8
reads in 10 cycles. The statement of one read per cycle that this
section made then did not hold.

Sizes and margins
-----------------

Timing
~~~~~~

At 833 ps a register-to-register path has about 640 ps for logic, after
25 ps of setup uncertainty, about 95 ps of clock-to-output and setup, and
5% derating on cells and nets. A select step (an OFFSETS-to-1 multiplexer
of small records, an 8-entry table and an add) and the extractor's
96-to-1 byte multiplexer each fit one cycle in LVT.

Every tile port is registered close to its pin, and a path between a top
flop and a tile flop gets half the period on each side of the boundary:
416.7 ps inside the tile and 416.7 ps in the top. The tile's own
constraints give every port 416.7 ps outside in mode func.

.. list-table::
   :header-rows: 1

   * - interface
     - outside the cluster
     - inside the cluster
   * - ingress
     - 375 ps
     - 458 ps to the strip register
   * - descriptors
     - 335 ps
     - 498 ps from the strip register
   * - configuration, both ways
     - 415 ps
     - 418 ps to or from the unit's registers

Clock tree
~~~~~~~~~~

The insertion limit is 595 ps from the cluster's clock pin to any flop,
with skew within 100 ps. We give the top 270 ps to a tile's clock pin and
the tile 290 ps from there, 560 ps in all. The skew budget is 40 ps
inside a tile and 30 ps between tile pins. The strip flops are balanced
to the tile port registers that they talk to within 20 ps, since each of
the 4,944 boundary bits (8 x 521 ingress and 8 x 97 descriptor bits) would
otherwise need hold repair.

The tile's tree is the stock builder's, with SLVT buffers and its wires
estimated on M5. It clocks every flop between 256 and 298 ps at SS and
between 163 and 201 ps at FF (run 005), which is 8 ps over the tile's
share. Each clock gate's own subtree gets a BUFx8 root without a wide
rule, since the builder's BUFx24 roots of the 48 rule-word gates stood
side by side and held most of the tile's router markers (run 010).

The top's tree is our own, drawn from the floorplan. Each tile's clock
pin faces a side channel: the lower tile of column c the channel west of
it, the upper tile (mirrored) the channel east of it. Side channel k (0
at the west strip's edge, 4 at the east margin) thus holds the pins of
lower tile k and upper tile k-1, one 68.7 um below and one above the
channel between the rows. The clock pin sits at the foot of the central
side channel (k = 2), so the tree is:

* a root buffer at the pin, feeding a trunk straight up the central
  side channel to a buffer at the die's centre, in the channel between
  the rows (146 um);
* a spine along that channel, from the centre one column pitch (137.4
  um) to a repeater at side channel 1 and another at side channel 3;
* a tap on the spine in each side channel (channels 1 and 0 from the
  west repeater, 3 and 4 from the east one, 2 from the centre), and from
  each tap a wire straight up and down the side channel to a leaf
  buffer beside each tile pin that faces it;
* beside each tap, a feed on the same spine net for each tile pin that
  faces it, one for the tile's ingress flops in the south strip and one
  for its descriptor flops in the north strip, with a wire down or up
  the side channel to them;
* the west and channel branches, and the strip flops on no tile port,
  fed from the centre, with a repeater half way to any root more than
  150 um away; the configuration port registers, which
  stand beside their pins on the west edge, form a branch of their own,
  so they all see nearly one arrival.

Trunk, spine, feeds and tile branches run on M6 and M7 with double
spacing. Every branch is a balanced tree whose leaves sit at the same
depth, with delay buffers ahead of its root. The tile branches and the
top's own branches are balanced to the latest of them, counting each
tile branch as its pin latency plus the tile's insertion to its latest
flop.

The strip flops are balanced to the registers that they talk to. The
tile's own tree clocks its port registers at different times: at SS its
ingress registers come 0 to 34.8 ps before its latest flop and its
descriptor registers about 49 ps before it (the routed tile of run 025,
written by the tile's flow for the top), and in run 027 the tile pins
arrived up to 24.1 ps apart at FF. So each tile's strip flops of each
kind are split into branches by that lead, in steps of 10 ps, and each
such branch is balanced to its tile's pin latency plus the tile's
insertion, less its lead. A lead over 45 ps counts as 45 ps, which keeps the descriptor
flops of the tile whose pin runs earliest within 5% of the period of
the mean of the top's port registers, as sign-off asks. Fed beside the
tile's tap, a strip flop shares the trunk and spine with its tile's
register and differs from it only beyond the tap: a strip fed from the
trunk took 1.50 times as long at SS as at FF, against 1.40 for the
tile's path (run 024), which put it 15 ps earlier against the tile at
FF than at SS.

The balance is made three times: after the tree on estimated wires;
after global routing on the router's wires, since in run 011 the
branches balanced on estimates came out between 333 and 504 ps at the
tile pins once routed; and on the routed wires, where an early branch
has delay buffers swapped to a slower threshold of the same footprint
and the patch takes buffers out of a late one. There the strip branches
are held 10 ps after their targets: the strips are 4,560 of the top's
4,792 port registers, and the configuration and scan port registers,
which stay at the tiles' latest flop and have little setup slack, must
stay within 5% of the period of the mean of all of them (run 028: 43.6
ps over it with the strips at their targets).

The far taps (channels 0 and 4) are about 500 um of wire from the pin.
In run 028, with the strips' feeds loading the spine, the latest tile
pin came at 283.4 ps at SS, over the top's 270 ps.

Note that with the port budgets counted from the mean arrival and 5%
derating on the early and late clock paths, every input needs about a
tenth of its register's latency in hold margin at FF, which no balance
removes: about 18 ps at a tile input and 37 ps at a cluster input.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

A tile takes a window every cycle, or 1.2 G windows per second, and a
65-byte frame needs two beats, so a port at one frame every two cycles
gets 600 M descriptors per second against the 588 M of line rate. The
sustained run of the testbench drives exactly that and reports the
cycles per descriptor. The latency is 9 cycles in the tile and 11 from
pin to pin.

Area and outline
~~~~~~~~~~~~~~~~

With one window taken per cycle the tile holds about 9,000 flops: the
port registers (521 bits), the first-beat store (512), six window entries
(4,608), five stages of offset records (16 bits per offset), the select
state, the key, about 2,100 configuration bits of which the rules take
1,584, and the counters. The comparators add about 11,000 cells at 32
offsets.

The planned 25,000 cells per tile did not hold. The tile synthesizes to
37,432 cells (6,012 um2, 9,693 flops) at OFFSETS = 24, and the cluster's
own logic to 17,944 cells against a plan of 14,000. The whole cluster is
therefore about 317,000 cells against the planned 214,000, within the
ceilings of 50,000 per tile and 28,000 for the top.

The tile's side is set at RTL freeze for 52% utilization and never grown.
The floorplan script adds the area of the scan flops (SDFH is larger
than DFFHQN) and of the taps to the synthesized area, allows for the
growth that buffering, timing repair and the clock tree bring, and sizes
the square for 52% of that. With an allowance of 11%, the growth that
placement showed, it gives 122.5 um and 51.4% placed (run 004). The clock
tree and hold repair then grew the tile further, to 7,885 um2 of cells
and taps and 54.5% (run 009). The cluster outline follows from the side
S:

* width: 30 um west strip + 4 S + 3 x 12 um channels + 5 um margin;
* height: 15 um south strip + 2 S + 12 um channel + 10 um north strip.

At the planned S of 120 um this was 551 x 277 um. At S = 122.5 um, the
side of the database signed off in run 009, it was 561.0 x 282.2 um.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 02eba5b. The runs 005 to 009 called for no
RTL change. The sign-off of run 009 then called for two changes in the
top, neither of which changes the function. Equivalence found the tiles'
scan inputs tied low in the RTL but driven by the top's flops in the
netlist, so the RTL now states each tile's part of the chains (see
Test). The crossing check took the tiles' reserved descriptor outputs,
which have no clock arc in the tile's timing view, as asynchronous
inputs to the descriptor strip, so the top now drives the reserved bits
as constant zero and leaves the tiles' reserved outputs unconnected.
Run 010's global route of the top then called for a third: the 600
configuration wires overflowed the channel between the rows (2,644 of
3,191 overflow on M6 there), so the unit side of the configuration
path is shared by all tiles (see Top). The cluster's outputs stayed the
same in every cycle through these three. A later RTL change needs a
reason from a report, a review or a failing test.

After the freeze, run 011's sign-off of the top called for a fourth
change. The path from the tiles' reply registers through the OR merge to
the unit's reply register, about 500 um across the die, missed setup by
489.5 ps at SS. The merge is now registered at each column and at each
half (see Top), which adds two cycles to every read and four words to
the reply buffer. Unlike the first three, this change shows at the
ports: a reply word leaves two cycles later, and up to 12 reads may be
outstanding instead of 8 (interface specification, section
Configuration timing).

A fifth change came from a failing testbench case after run 024. With
``rst_n`` sampled low at one edge only, the descriptor strip left reset
one edge before the tiles, and every port sent one descriptor of a
window from before the reset, after the third edge at which ``rst_n``
was seen high. The strip is now
held in reset one edge longer (see Clocks, modes and reset). The ports
change only for such a reset. With ``rst_n`` sampled low at two or more
edges, every output is the same in every cycle.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - tile cell area after the tree and repair, taps included
     - 7,885 um2 (run 009)
   * - tile side for 52% of it (0.144 um step, 1.08 um core margin)
     - 125.376 um (core 123.174 x 123.12 um, 52.0%)
   * - cluster outline that follows
     - 572.508 x 287.82 um

We propose these for the locked limits. Run 010 rebuilt both levels at
this side: the tile came to 7,884 um2 and 52.0% after its repaired
global route, and the cluster's floorplan gives 572.51 x 287.82 um. Run
011 routed the top at this outline with the tiles of run 010 (616
router markers after four rounds, runs/011), so the outline holds the
design; run 026 closed the top's timing in it and passed sign-off.

The upper tile's ingress crosses the east half of the lower tile on M7:
521 wires over about 60 um. M7 has a 64 nm pitch, so that is 937 tracks,
and 15% of them go to power straps, which leaves the crossing at 65% of
the rest.

Power and IR drop
~~~~~~~~~~~~~~~~~

The drop limit is 3% per rail at 1.25 times peak power. Static drop is
linear in current, so this is 2.4% at the workload's own power, which
sign-off uses. We share it as 0.6% in the tile and 1.8% in the top, since
the two drops add at a tile's cells.

The plan's estimate was about 22 mW per tile and 25 mW for the top's own
logic at the typical corner. Sign-off measured 22.87 mW per tile and
47.2 mW for the top (run 011), 230 mW in all, or 1.40 W/mm2 over the
outline.

Floorplan
---------

Tile
~~~~

The tile is a square. Data flows from south to north: the window
registers along the south edge, the comparator array above them, the
select chain and extractor in the middle, the rule table and descriptor
register at the north edge, and the register file along the west edge.
Ingress pins are on M5 and M3 in the west half of the south edge,
descriptor pins on M5 in the west half of the north edge, and the rest on
M4 along the west edge, with ``clk`` and ``rst_n`` at its middle. The
grid is M1 and M2 rails with M5 vertical and M6 horizontal straps, and
the tile's supply pins are its M6 straps.

Cluster
~~~~~~~

The tiles stand in two rows of four. Column c holds port 2c in the lower
row (orientation R0) and port 2c+1 in the upper row, mirrored about the
vertical axis (MY). The lower tile's ingress pins then sit in the west
half of the column and the upper tile's in the east half, exactly where
MAC port order puts each port's pins, so the buses run straight. The
upper tile's configuration and clock pins face east, and port 2c+1's bits
are placed in reverse order along the edge to match. Channels between
columns and between the rows are plain and 12 um wide. The south strip
holds the ingress registers, the north strip the descriptor registers and
the west strip the configuration unit, the reset synchronizer and the
scan ends. ``clk`` enters at the middle of the south edge, between ports 3
and 4, and its tree runs up the central channel to the die's centre and
out to the eight tile clock pins and the strips.

Each bit bound for an upper tile is driven onto its M7 crossing by a
BUFx4 or stronger, because the crossing is about 140 um long and a scan
flop alone would give about 156 ps and a 210 ps slew there at SS.

Power grid
~~~~~~~~~~

Bumps lie on a 50 um pitch from (25, 25) um at the die's lower-left
corner, and bump (i, j) is VDD when i + j is even and VSS otherwise. The
bumps are the only feed points. Each has a 20 um pad and feeds only its
own net's M9 straps where they pass under the pad. The top grid is M9
vertical and M8 horizontal straps, 2.0 um wide (the widest that the kit
allows) and interleaved VDD and VSS every 6 um, so that each pad covers
three straps of its net. M7 straps of 0.544 um every 8.64 um run over the
whole die, 12.6% of M7 over a tile, and join the tiles' M6 pins. In the
strips and channels the cells' M1 and M2 rails join those M7 straps
through via stacks at a cut pitch of 78 nm, which the kit's V6 spacing
needs. One tile grid serves all eight instances; the instances sit at
different offsets to the bump array, so IR drop is reported for each
instance at its own position.

Of a strip's current, the part between two bumps of its net on the row
above it travels sideways on M8, since M7 and M9 run across the strip.
In run 011 (straps of 1.6 um every 8 um, 47.2 mW in the top and none
counted in the tiles) that gave most of the south strip's 18.3 mV.
Wider and denser straps give M8 1.7 times the conductance. The top's
worst point in that run, 23.4 mV, was the leaf clock buffer beside tile
3, whose 480 um of wire round by the north strip drew 96 uW from
the thin rails at a row end; the tree above removes that wire.

Test
----

Every flop is a scan flop (SDFH, which inverts through QN). A tile has 8
chains. The cluster has 16: chains 2t and 2t+1 run through chains 0 to 3
and 4 to 7 of tile t, plus an even share of the top's own flops. No chain
ends on the first stage of the reset synchronizer. The clock gates take
``scan_en`` on their test enable, so every flop shifts in mode shift.
After a shift the functional state is undefined until a reset.

The tile's chains are stitched by the flow, not in the RTL, which ties
the tile's scan outputs low. They are stitched by location after
placement, and again after the clock tree in the order of the tree's
leaf nets (a serpentine over the leaves, each leaf's flops in
nearest-neighbour order). A shift then crosses between leaves only at
their ends, which cut the hold-critical scan paths at FF from 2,165 to
719 (run 005).

In the cluster, chain 2t + h enters tile t at ``scan_in[4h]`` straight
from the port ``scan_in[2t+h]`` and runs through the tile's chains 4h to
4h + 3 in order, the tile's ``scan_out[k]`` feeding its own
``scan_in[k+1]``. The RTL states this part, so the RTL and the netlist
agree on every tile pin, and ties the top's ``scan_out`` low. After
placement the flow stitches the top's own flops in behind the tile's
``scan_out[4h+3]``: first an even share of those east of the west strip
(dealt out by x, so that it lies under and over tile t's column), then
an even share of the west strip's flops, so that the chain ends next to
its ``scan_out`` pin. Ending at the tile instead left up to 450 um of
wire after a register deep in the tile's tree, which missed the scan
output's budget by 104 ps in mode func (run 006). Each chain holds 410
or 412 of the top's flops (run 013) and 4,846 or 4,847 of its tile's.

Verification
------------

A SystemVerilog reference model, written from the interface
specification, gives the descriptor of every window and the reply to
every configuration packet. The cluster testbench drives the eight ports
and the configuration stream and checks every descriptor and reply
against the model, that each completed window gets exactly one
descriptor in order, and that each descriptor leaves 11 cycles after the
beat that completed its window. Its sustained run (every beat valid, one
65-byte frame every two cycles on all eight ports, the deepest stacks
that fit in 65 bytes) prints the cycles per descriptor against the limit
of 2.0 and gives the activity for power. The tile is tested where it
stands, and its power is that of ``u_tile0`` in that run.

The bench leaves the high bits of the tile counters untested. A counter
reaches bit 31 only after 2^31 events, and no port gives a quicker way
there, because a reset and a write both clear a counter whatever the
data, and a scan shift leaves the state undefined until a reset clears
it again. The fastest stimulus, a start beat without an end in every
cycle, aborts one packet a cycle, so ABORTS would need 2^31 cycles, about
85 hours of simulation at the bench's 7,000 cycles a second. The longest
run is about 6,000 cycles, so bits 13 to 31 of every counter and the wrap
to zero are never exercised, and a mutant that holds one of those bits
survives the mutation check (run 014 drew one, bit 31 of ABORTS in tile
counter 1).
