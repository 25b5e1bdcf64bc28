Header pre-parser cluster: design review
========================================

The plan was reviewed before design work by reading the requirements and
the plan and working concrete cases through it. A second round of cases
came from another reading of the plan and the requirements. Each row
gives the failing case, its severity, the fix in the design, and the test
or run that covers it. Bench runs are named by their plusargs
(``test=NAME``).

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Two tags, IPv4 with IHL 15 and TCP need four 7-bit offsets plus
       class, rule, status and kinds (43 bits); with the 64-bit key the
       descriptor would need 107 bits.
     - serious
     - The key stays in the tile; the descriptor carries class, rule and
       hit, status, kinds and offsets, and bits 95 to 48 are reserved
       zero.
     - every run compares every descriptor field with the model
   * - R2
     - The IPv4 level needs the IHL nibble of its start byte, and MPLS
       needs the bottom-of-stack bit and the version nibble, none of
       which a hit vector holds.
     - serious
     - The compare stage registers, per offset, the IHL nibble, version
       flags, bottom-of-stack bit and fragment flag with the hits.
     - ``test=headers`` (IHL 5 to 15, one and two labels over IPv4 and
       IPv6)
   * - R3
     - With ``cfg_out_ready`` low and more reads than the reply buffer
       holds, replies in flight had nowhere to go; unequal depths let a
       far tile's reply overtake a near one's.
     - serious
     - A read is issued only while stored replies plus reads in flight
       are fewer than 12 (8 before the reply merge was registered per
       column and half); equal register depth to every tile; one reply
       word per read, in order, with an error flag.
     - ``test=backpressure`` (20 and 13 reads over tiles 0, 7 and 3, the
       unit's registers and an erroneous target)
   * - R4
     - 65-byte frames at line rate arrive every 2.04 cycles, so the
       measured figure would be 2.04 against a limit of 2.0.
     - serious
     - The sustained run sends one 65-byte frame every two cycles (600
       Mpps) with every beat valid, which measures the tile's capacity.
     - ``test=workload``, figure ``cycles_per_descriptor``
   * - R5
     - A one-read configuration packet padded to 64 bytes carries five
       more words, which would be decoded as commands.
     - serious
     - A command count at bytes 14 and 15; words past it are ignored;
       opcode 0 is a no-op.
     - ``test=config_packets``, checked by read-back
   * - R6
     - A first beat, then a one-beat packet: two windows could complete
       on one edge, and a beat with no open packet had no outcome.
     - serious
     - A start beat while a first beat is held aborts that packet, which
       is counted; stray beats are dropped and counted; one descriptor
       per completed window, in order.
     - ``test=malformed`` with the counters read back
   * - R7
     - A tag whose type word lands past the array, odd lengths, and two
       EtherType registers with one value had no defined result.
     - serious
     - Lengths and type positions in 2-byte units; status
       ``PAST_ARRAY``; the lowest-numbered register wins.
     - ``test=edges``
   * - R8
     - Register groups behind clock gates opened only by their write
       strobe never see the reset.
     - serious
     - Every register gate's enable includes the local reset; control
       state of the window entries is on ungated flops.
     - gate-level runs of sign-off from all ones and random starts; the
       four-state reset simulation (``make reset-xsim``), which passes
       on run 026's netlists
   * - R9
     - ``rst_n`` falling in mid-traffic had no stated outcome for
       packets, beats, words or replies.
     - serious
     - The interface specification gives the edges from each ``rst_n``
       change to the last and first accepted beat, word and descriptor.
       The integration notes say that the CPU port restarts at a packet
       boundary and that the traffic manager is reset with the cluster.
     - ``test=reset``
   * - R10
     - One window per cycle means about 9,700 flops per tile, which do
       not fit an 85 um tile at 52%.
     - serious
     - The tile is planned near 120 um; trial synthesis sets OFFSETS and
       the planned size is corrected to the count.
     - trial synthesis record in runs/; utilization at placement
   * - R11
     - One feed point per bump drops 2 to 3.6% in the top alone against
       its share.
     - serious
     - Each bump feeds its net's M9 straps under a 20 um pad, straps
       interleaved finely enough for two per pad; the drop is shared
       0.6% tile and 1.8% top.
     - ``signoff`` ir at both levels; the per-instance drop script
       (``make ir-instances``)
   * - R12
     - Two unmirrored tiles put both ports' ingress pins at the same x,
       so all 521 wires of a column jog sideways in the south strip.
     - serious
     - The upper row is mirrored (MY) and the tile's ingress and
       descriptor pins sit in the west half of its edges.
     - the floorplan check in CI; global-route overflow
   * - R13
     - With ``scan_en`` held at 1 the clock gates pass no edge in the
       timer, so shift paths would get no hold repair in the flow.
     - minor
     - The flow's own constraints leave ``scan_en`` free; the sign-off
       modes hold it.
     - ``signoff`` timing in mode shift at the fast corner
   * - R14
     - A scan flop driving 140 um of M7 gives about 156 ps and a 210 ps
       slew at SS.
     - minor
     - Bits bound for an upper tile are driven by a BUFx4 or stronger.
     - placed timing and slew at SS
   * - R15
     - A 250/250 insertion split fails both levels, and unbalanced strip
       flops cost hold buffers on 4,944 boundary bits.
     - minor
     - Clock pin at the middle of the south edge; 270 ps top and 290 ps
       tile; strip flops within 20 ps of the tile port registers.
     - insertion and skew script (``make clock-insertion``) and flat
       timing at FF (``make flat-timing``); runs 005, 007 and 008
   * - R16
     - The unit's own counters could not be addressed, and a 7-bit
       extractor sum wraps past byte 127.
     - minor
     - Target 8 for the unit's registers; the extractor's sum keeps its
       carry.
     - ``test=config_packets`` (target 8); ``test=edges`` (positions past 95)
   * - R17
     - Unknown opcodes, targets 9 to 14, a read of every tile and
       unused addresses had no outcome.
     - minor
     - Ignored and counted; a read of them returns a word with the
       error flag.
     - ``test=config_packets``

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - After a reset under traffic the traffic manager and the cluster
       leave reset on different cycles. A packet taken by one and not the
       other shifts the pairing of descriptors with packets on that port
       until the next reset, since a descriptor carries no packet
       identity.
     - serious
     - The integration notes require that the MAC sends no start beat
       from the assertion of ``rst_n`` until the cluster and the traffic
       manager both take beats again, and give the cluster's figure (beats
       are taken from the third edge after ``rst_n`` is seen high).
     - ``test=reset`` checks the cluster's figure, and that no
       descriptor leaves from edge 3 after the fall until a window taken
       after the rise is due, also for resets sampled low at one edge
       under full traffic; the rule on the MAC is an integration
       requirement that no bench here can check
   * - S2
     - A later IPv4 fragment (non-zero fragment offset) carries payload
       where the L4 header would be, and was parsed as TCP or UDP.
     - serious
     - The compare stage registers a fragment flag per offset; an IPv4
       header with a non-zero fragment offset stops with status
       ``FRAGMENT`` after L3, and L4 key bytes read as zero.
     - ``test=headers`` (fragments with and without the MF flag)
   * - S3
     - A third tag or label, or one tag followed by two labels, had no
       defined result, and a third label beginning 0x45 could be taken
       for IPv4.
     - serious
     - Tags and labels together number at most two (one or two tags,
       one or two labels, or a tag then a label); a third stops with
       ``DEPTH``, and a version nibble other than 4 or 6 after the labels
       stops with ``BAD_VERSION``.
     - ``test=headers``

Changed plan: reply merge, top clock tree and top grid
------------------------------------------------------

The later changes to the plan got the same review: the reply merge
registered per column, per half and at the unit with a 12-word reply
buffer, the top's clock tree drawn from the floorplan, and the top grid
of 2.0 um M8 and M9 straps. Several cases held and are not listed. The
reply path in ``ppr_cluster`` and ``ppr_cfg`` matches the interface's
configuration timing edge for edge (tile port at i+3, store at i+9).
Reads of near and far tiles, of the unit's own registers and erroneous
reads all store at i+9, so replies stay in order. An 11-word buffer
leaves a gap at edge i+11, so 12 words are the least that keep one read
per cycle. After a one-cycle reset in the middle of reads, a tile,
whose own reset comes a cycle later, can still send one reply into the
merge, but it has left the unit's register nine edges before the
earliest store. The longest merge hop, from half 1 to the unit, is about
270 um, which fits the cycle at SS once placement repair buffers it. M8
is at the kit's 2.0 um maximum with exactly the 1.0 um that wide straps
need between nets, every pad covers three straps of its net, and the
78 nm cut pitch meets the deck's 45 nm V6 spacing.

The delay figures below are our estimates from the kit's SS and FF
Liberty tables with Elmore delay on M6's wire resistance and
capacitance, and the drop figures come from a sheet model of the M7 to
M9 straps (sign-off's 0.401 ohm per square, uniform loads, the bumps as
the only feeds). Neither is a run of the flow.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The centre buffer drives both spine halves and the roots or
       repeaters of the north, west, port and five channel branches,
       about 1,240 um of wire (about 220 fF). The far tile pins
       (channels 0 and 4) then come to about 273 ps at SS with the
       kit's average wire resistance and capacitance, and to about
       363 ps with both scaled by 1.4, which is the factor that the
       top's own wire estimate now uses. That is against the 270 ps
       share, and the plan expects it to fit with room to spare. With
       the tile's 259.8 ps (its SS view), the top's flops, which are
       balanced to that sum, would then sit at about 623 ps against
       the 595 ps limit.
     - serious
     - No fix yet. Giving the spine a driver of its own at the centre
       brings the far pin to about 225 ps (301 ps at 1.4 times), and
       double-width trunk, spine and tap wires on top of that bring it
       to about 202 ps (255 ps).
     - ``make clock-insertion`` on run 012's global route and routed
       database (cluster pin to tile pin, cluster pin to flop)
   * - T2
     - The branches are balanced at one corner (SS) only, by chains of
       BUFx4 delay cells, whose delay falls to 0.68 of SS at FF. The
       top's paths to the tile pins keep more of their delay at FF
       because of their wire (run 011, routed, FF against SS: 272.3
       against 348.0 ps at ``u_tile0``, 417.2 against 504.1 ps at
       ``u_tile3``). Balanced at SS, the south strip's flops therefore
       reach FF about 13 ps ahead of the tiles' port registers, or
       about 26 ps with 1.4 times the wire, and the padded pins of
       channel 2 come 11 to 23 ps ahead of the far pins. The south
       strip also branches at the root buffer, so its clock shares only
       that buffer with the tiles. The 5% early and late derating then
       acts on about 340 to 420 ps at FF on each side, or 35 to 41 ps of
       hold on every ingress bit, rather than the 18 ps stated for a
       tile input. A lower tile's ingress bit has about 45 ps of data
       path at FF (SDFHx1 clock to QN, then an inverter) against about
       55 to 70 ps needed, so about 2,084 bits need hold buffers that
       the 20 ps rule was meant to avoid.
     - serious
     - Since run 028 each tile's strip flops hang on feeds beside its
       tap in the side channel, so that root, trunk, centre and spine
       are common to a strip flop and its tile, in branches by kind and
       by the lead of their tile register on the tile's latest flop
       (from the tile's own table), each balanced at SS to its tile pin
       plus the tile's insertion less that lead. The balance is still
       made at SS only.
     - ``make clock-insertion`` at SS, TT and FF (strip flop to tile
       port register, tile pin skew); run 012's hold figures at FF after
       the clock tree; run 028's repair at global route (63 hold
       buffers, run 027: 116) and its strip offsets (up to 25.6, 28.4
       and 33.6 ps at SS, TT and FF; run 027: 55.0, 52.0 and 60.7 ps)
   * - T3
     - The grid's drop estimate does not hold. Run 011's south strip
       drop follows each column's east half, where the upper tiles'
       crossing drivers sit (15 to 18 mV at x 100 to 150, 240 to 290,
       370 to 420 and 510 to 560 um), not the 100 um pitch of the VDD
       bumps. It is 15 mV at x = 125 um, straight south of the VDD pad
       at (125, 25) um, and 7 to 10 mV over the west halves. In the
       sheet model the top's own 47.2 mW puts only 4.5 mV in run 011's
       straps (1.6 um every 8 um), so the wider M8 removes about 2 mV of
       the 18.3 mV. The tiles' 8 x 22.87 mW, which run 011 left out,
       raise the straps' drop at the south strip from 2.6 to 6.1 mV and
       over the tiles from 2.2 to 6.9 mV. The top's share is 12.6 mV
       (1.8% of 0.7 V).
     - serious
     - No fix yet. Trace the east halves' drop by layer (rails, rail
       stacks, M7) with the tiles' power counted before sizing
       anything more.
     - ``signoff`` ir at the cluster with ``macro_mw`` set;
       ``make ir-instances``
   * - T4
     - Each 0.544 um M7 strap keeps 11 signal tracks clear under the
       kit's 72 nm spacing to wide M7, so a pair takes 22 of the 135
       tracks in 8.64 um. That is 16.3% of M7 over a tile against the
       15% that the plan allows, and 12.6% is only the metal area. Over
       the 60 um crossing the 521 ingress wires then fill about 70% of
       the tracks left after the 5% reserve, not 65%.
     - minor
     - Straps of 0.416 um (an entry of the kit's width table, with its
       own V6 bar cut) keep 9 tracks each, 13.3%.
     - run 012's global route (M7 overflow over the tiles)
   * - T5
     - The specification says one 32-bit reply bus runs along the
       channel between the rows. With column registers over their
       columns, half 0 at side channel 1, half 1 at side channel 2 and
       the unit's register at the west end, up to five reply buses run
       side by side over column 0 (tiles 0 and 1 into column 0, column
       0 into half 0, both halves to the unit), about 160 wires beside
       the 49 of the request bus.
     - minor
     - Correct the text. The channel holds about 415 horizontal tracks
       on M4 and M6, so the placement needs no change.
     - run 012's global route (overflow in the channel between the
       rows)
   * - T6
     - The power estimate that the grid is sized for still reads 25 mW
       for the top and 200 mW in all. Run 011 measured 47.2 mW in the
       top and 22.87 mW per tile, 230 mW in all, or 1.40 W/mm2 over
       the 572.51 x 287.82 um outline.
     - minor
     - Correct the figures in the specification, section Power and IR
       drop.
     - ``signoff`` ir at the cluster (its power figure)
