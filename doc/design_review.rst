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
       are fewer than 8; equal register depth to every tile; one reply
       word per read, in order, with an error flag.
     - ``test=backpressure`` (16 and 9 reads, near and far tiles)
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
       four-state reset simulation (not yet built)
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
     - ``test=reset`` checks the cluster's figure; the rule on the MAC
       is an integration requirement that no bench here can check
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
