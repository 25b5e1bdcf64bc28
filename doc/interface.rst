Header pre-parser cluster: interface
====================================

The cluster (``ppr_cluster``) takes the ingress beat streams of eight
400GbE ports and returns one 96-bit descriptor for every packet whose
first 96 bytes arrive. Each port is served by its own tile
(``ppr_tile``). A configuration unit in the top takes configuration
packets from the CPU port, writes and reads the tiles' registers and
returns the read data in reply packets. This document gives what is seen
at the ports and registers, fully enough to verify the design from it.

Conventions
-----------

Byte k of a bus is ``data[8k+7:8k]``, and byte 0 is the first on the
wire. A 16-bit field at byte offset o is ``{byte o, byte o+1}``, so the
first byte is the more significant one, as in every network header.
Bit fields of registers and command words are given as ``[msb:lsb]`` of
the 32-bit or 64-bit word. Fields marked reserved read as zero and are
ignored on write.

There is one clock, ``clk``, and every port is sampled or driven on its
rising edge. A cycle is named by the edge that ends it: "edge n" is the
rising edge at which a flop captures the value presented during the
cycle before it.

Cluster ports
-------------

Port p runs from 0 to 7 in MAC port order.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.2 GHz (833 ps)
   * - ``rst_n``
     - in
     - 1
     - reset, active low, asynchronous to ``clk``
   * - ``ingP_valid``
     - in
     - 1
     - beat valid on port P
   * - ``ingP_sop``
     - in
     - 1
     - first beat of a packet
   * - ``ingP_eop``
     - in
     - 1
     - last beat of a packet
   * - ``ingP_empty``
     - in
     - 6
     - on a last beat, the number of invalid bytes at the high end
   * - ``ingP_data``
     - in
     - 512
     - 64 bytes of the packet
   * - ``descP_valid``
     - out
     - 1
     - descriptor valid on port P, for one cycle
   * - ``descP_data``
     - out
     - 96
     - descriptor (layout below)
   * - ``cfg_in_valid``, ``cfg_in_ready``, ``cfg_in_data[63:0]``, ``cfg_in_last``
     - in, out, in, in
     - 1, 1, 64, 1
     - configuration stream from the CPU port
   * - ``cfg_out_valid``, ``cfg_out_ready``, ``cfg_out_data[63:0]``, ``cfg_out_last``
     - out, in, out, out
     - 1, 1, 64, 1
     - reply stream to the CPU port
   * - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, in, out
     - 1, 16, 16
     - scan shift enable and the 16 chains

The ingress has no backpressure. ``ingP_sop``, ``ingP_eop`` and
``ingP_empty`` are read only on a cycle with ``ingP_valid`` high, and
``ingP_empty`` only on a last beat. ``descP_valid`` has no ready: the
traffic manager takes every descriptor.

The two configuration streams follow the usual valid/ready rule. A word
is transferred at an edge where both valid and ready are high. The
sender keeps valid and the word steady until it is transferred.
``cfg_in_ready`` does not depend on ``cfg_in_valid``, and
``cfg_out_valid`` does not depend on ``cfg_out_ready``. ``cfg_in_last``
and ``cfg_out_last`` mark the last word of a packet.

``descP_data`` keeps the last descriptor while ``descP_valid`` is low;
before the first descriptor after a reset its value is undefined, apart
from the reserved bits [95:48], which are always zero.
``cfg_out_data`` and ``cfg_out_last`` likewise keep the last word sent
while ``cfg_out_valid`` is low; after a reset ``cfg_out_last`` is 0 and
``cfg_out_data`` is undefined until the first word.

``scan_en`` is 0 in functional operation. With ``scan_en`` at 1 every
flop of the cluster shifts along its chain; the functional state is then
undefined until the next reset.

Tile ports
----------

The tile's ports are seen only by the top. Every input and output is
registered inside the tile.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - reset, active low, synchronous to ``clk``
   * - ``ing_valid``, ``ing_sop``, ``ing_eop``, ``ing_empty``, ``ing_data``
     - in
     - 1, 1, 1, 6, 512
     - one ingress port, as at the cluster, one cycle later
   * - ``desc_valid``, ``desc_data``
     - out
     - 1, 96
     - the port's descriptors, one cycle before the cluster's pins; the
       top leaves the reserved bits [95:48] unconnected
   * - ``cfg_req_valid``
     - in
     - 1
     - register request
   * - ``cfg_req_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``cfg_req_addr``
     - in
     - 8
     - register address
   * - ``cfg_req_wdata``
     - in
     - 32
     - write data
   * - ``cfg_rsp_valid``
     - out
     - 1
     - read data valid, for one cycle
   * - ``cfg_rsp_rdata``
     - out
     - 32
     - read data
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, out
     - 1, 8, 8
     - scan shift enable and the tile's 8 chains

A request is taken at every edge where ``cfg_req_valid`` is high; the
tile has no ready. A write captured at tile edge c changes the register
at edge c+1. A read captured at edge c returns ``cfg_rsp_valid`` high
with the data after edge c+1, and sees every write captured at edge c-1
or earlier. A read of an address that the tile does not have returns
zero, and a write to one changes nothing.

Packets and windows
-------------------

Each port is a stream of packets. A packet begins with a beat that has
``sop`` high and ends with a beat that has ``eop`` high; a one-beat
packet has both. Cycles without ``valid`` may fall anywhere, also inside
a packet. The tile keeps one state per port:

* no packet open;
* first beat held: a start beat without ``eop`` was taken, and the
  window waits for the second beat;
* window done: the window of the open packet is complete, and the rest
  of the packet is passed over until its last beat.

The window of a packet is its first 96 bytes: the 64 bytes of its first
beat, then bytes 0 to 31 of its second beat. The window completes on the
packet's second beat, or on its first beat when that is also its last.
Its length is the number of packet bytes in it:

.. list-table::
   :header-rows: 1

   * - completing beat
     - window length
     - packet longer than the window
   * - first beat, ``eop`` high
     - 64 - empty
     - no
   * - second beat, ``eop`` high, empty 32 to 63
     - 128 - empty
     - no
   * - second beat, ``eop`` high, empty 0 to 31
     - 96
     - yes
   * - second beat, ``eop`` low
     - 96
     - yes

Window bytes at and past the window length read as zero. Every window
that completes gets exactly one descriptor, and descriptors leave each
port in the order in which their windows completed. Windows may complete
on consecutive cycles, for example two one-beat packets back to back.

The other beats are handled as follows.

.. list-table::
   :header-rows: 1

   * - beat
     - state
     - outcome
   * - ``sop`` high
     - first beat held
     - the open packet is aborted and counted in ``ABORTS``; the beat
       starts a new packet
   * - ``sop`` high
     - window done
     - the open packet ends without a count; the beat starts a new packet
   * - ``sop`` low
     - no packet open
     - the beat is dropped and counted in ``STRAYS``
   * - ``sop`` low
     - window done
     - passed over; ``eop`` ends the packet

An aborted packet gets no descriptor. A packet whose start beat arrived
while the tile was in reset has no open state afterwards, so its later
beats count as strays.

Parsing
-------

The tile compares every candidate offset o = 0, 2, ..., 2(OFFSETS-1) of
the window with its programmed values, then follows the header chain
from the Ethernet header. OFFSETS is a parameter of the tile, set once in
the tile after trial synthesis (the specification gives its value and
the reason), and ``o_last`` = 2(OFFSETS-1) is the last candidate
offset. With OFFSETS = 24, o_last is 46.

At each candidate offset o:

* the word at o is compared with the value of every EtherType register
  whose kind is not off; the lowest-numbered register that matches is
  the EtherType hit at o;
* bytes o and o+1 are each compared with the value of every protocol
  register whose kind is not off; the lowest-numbered match gives each
  byte's protocol hit;
* the version nibble ``byte o[7:4]``, the IHL nibble ``byte o[3:0]``,
  the bottom-of-stack bit ``byte (o+2)[0]`` and the fragment flag
  (``word at o [12:0]`` not zero) are taken.

Header starts are always even. The chain begins with the Ethernet header
at byte 0, whose type word is at byte 12, and visits at most two tags or
labels in total, then one L3 header and one L4 header. Allowed stacks
are, after Ethernet: nothing, one tag, two tags, one label, two labels,
or one tag followed by one label; then IPv4 or IPv6; then TCP, UDP or
another protocol. A label can't be followed by a tag, because a label
stack is followed by an IP header without a type word.

The steps, in order, with the first stop that applies:

1. Ethernet. If the window is shorter than 14 bytes, stop with
   ``PAST_PACKET``. The next header starts at n = 14, and its type word
   is at p = 12.
2. Type word at p, choosing the header at n.

   a. If p > o_last, stop with ``PAST_ARRAY``.
   b. If no EtherType register hits at p, stop with ``NO_TYPE``.
   c. Kind end: stop with ``END``.
   d. Kind tag: if two tags or labels are already recorded, stop with
      ``DEPTH``. If n + 2·length is past the window length, stop with
      ``PAST_*`` (below). Otherwise record a tag at n, set p = n +
      2·typepos and n = n + 2·length, and go to step 2.
   e. Kind MPLS: go to step 3 with the label at n.
   f. Kind IPv4 or IPv6: go to step 4 with that kind at n.
3. MPLS label at m.

   a. If two tags or labels are already recorded, stop with ``DEPTH``.
   b. If m > o_last, stop with ``PAST_ARRAY``.
   c. If m + 4 is past the window length, stop with ``PAST_*``.
   d. Record a label at m. If its bottom-of-stack bit (``byte (m+2)[0]``)
      is 1, go to step 4 with the kind chosen by version at m + 4.
      Otherwise go to step 3 with the label at m + 4.
4. L3 header at s.

   a. If s > o_last, stop with ``PAST_ARRAY``.
   b. Version: chosen by version, 4 gives IPv4 and 6 gives IPv6, and any
      other nibble stops with ``BAD_VERSION``. Chosen by EtherType, IPv4
      needs version 4 and IPv6 version 6, else stop with
      ``BAD_VERSION``.
   c. IPv4 with IHL below 5: stop with ``BAD_IHL``.
   d. The header is 4·IHL bytes (IPv4) or 40 bytes (IPv6). If s plus
      that length is past the window length, stop with ``PAST_*``.
   e. Record the L3 header at s.
   f. The protocol field is byte s+9 for IPv4 (the second byte of the
      word at s+8) and byte s+6 for IPv6 (the first byte of the word at
      s+6). If that word's offset is past o_last, stop with
      ``PAST_ARRAY``.
   g. IPv4 with the fragment flag set at s+6: stop with ``FRAGMENT``.
   h. If no protocol register hits at the protocol byte, stop with
      ``NO_PROTO``.
   i. L4 starts at s plus the header length. If that start is at or past
      the window length, stop with ``PAST_*``.
   j. Record the L4 header there, with the kind of the protocol hit, and
      end with ``DONE``.

A ``PAST_*`` stop is ``PAST_WINDOW`` when the packet is longer than the
window, else ``PAST_PACKET``. "Past the window length" means greater
than the window length for a header's end, and at or past it for the L4
start. A programmed type position may lie outside its own tag; the steps
then follow the arithmetic. Every tag or label recorded is kept in the
descriptor even when the chain stops later.

The status codes are:

.. list-table::
   :header-rows: 1

   * - code
     - name
     - meaning
   * - 0
     - ``DONE``
     - L4 found
   * - 1
     - ``END``
     - a type word hit an EtherType register of kind end
   * - 2
     - ``NO_TYPE``
     - a type word hit no EtherType register
   * - 3
     - ``NO_PROTO``
     - the L3 protocol byte hit no protocol register
   * - 4
     - ``FRAGMENT``
     - IPv4 with a non-zero fragment offset; L4 is not in this packet
   * - 5
     - ``BAD_VERSION``
     - the version nibble does not fit the L3 kind
   * - 6
     - ``BAD_IHL``
     - IPv4 with IHL below 5
   * - 7
     - ``DEPTH``
     - a third tag or label
   * - 8
     - ``PAST_PACKET``
     - a header runs past the end of the packet
   * - 9
     - ``PAST_WINDOW``
     - a header runs past the window of a longer packet
   * - 10
     - ``PAST_ARRAY``
     - a field needed next lies past the comparator array
   * - 11 to 15
     - reserved
     - never given

Example: an untagged IPv4 packet with IHL 5 and TCP has its type word
0x0800 at 12, the IPv4 header at 14, the protocol byte 6 at 23 (the
second byte of the word at 22) and TCP at 34. With two VLAN tags and IHL
15 the L3 header is at 22, the protocol byte at 31 and TCP at 82.

Key and rules
-------------

The key has eight bytes; key byte j is ``key[8j+7:8j]``. Key position
register j names a header and a byte offset within it. The byte's
position is the header's recorded start plus the offset, computed
without wrap (up to 127 + 95). The key byte is the window byte at that
position, or zero if the header was not recorded, or if the position is
at or past the window length. The Ethernet header starts at 0 and is
always recorded.

A rule hits when it is enabled and the key equals its value on every bit
where its mask is 1. The lowest-numbered rule that hits gives the drop
class; when none hits, the default class applies.

Descriptor
----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [2:0]
     - class
     - drop class
   * - [3]
     - hit
     - 1 when a rule hit
   * - [7:4]
     - rule
     - index of the rule that hit (0 to 11), 0 without a hit
   * - [11:8]
     - status
     - parse status code
   * - [13:12]
     - kind1
     - first tag or label: 0 none, 1 tag, 2 label
   * - [15:14]
     - kind2
     - second tag or label, coded as kind1
   * - [17:16]
     - l3
     - 0 none, 1 IPv4, 2 IPv6
   * - [19:18]
     - l4
     - 0 none, 1 TCP, 2 UDP, 3 other
   * - [26:20]
     - start1
     - start byte of the first tag or label, 0 when none
   * - [33:27]
     - start2
     - start byte of the second tag or label, 0 when none
   * - [40:34]
     - l3_start
     - start byte of the L3 header, 0 when none
   * - [47:41]
     - l4_start
     - start byte of the L4 header, 0 when none
   * - [95:48]
     - reserved
     - zero

The 64-bit key does not fit beside these fields, so it stays in the
tile.

Tile registers
--------------

Addresses are word addresses of 32-bit registers. Every register resets
to zero.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - fields
   * - 0x00 + k, k = 0..7
     - ``ETYPE[k]``
     - [15:0] value, [18:16] kind, [27:24] length, [31:28] typepos
   * - 0x08 + k, k = 0..7
     - ``PROTO[k]``
     - [7:0] value, [9:8] kind
   * - 0x10 + j, j = 0..7
     - ``KEYPOS[j]``
     - [6:0] offset, [10:8] header
   * - 0x18
     - ``DEFAULT``
     - [2:0] default class
   * - 0x20 + r, r = 0..11
     - ``RULECTL[r]``
     - [2:0] class, [4] enable
   * - 0x30
     - ``DESCRIPTORS``
     - descriptors sent
   * - 0x31
     - ``ABORTS``
     - packets aborted before their window completed
   * - 0x32
     - ``STRAYS``
     - beats dropped with no packet open
   * - 0x33
     - ``STOPS``
     - descriptors with a status other than ``DONE`` and ``END``
   * - 0x40 + 4r + w, r = 0..11, w = 0..3
     - ``RULE[r]``
     - w = 0 value[31:0], 1 value[63:32], 2 mask[31:0], 3 mask[63:32]

EtherType kinds: 0 off, 1 tag, 2 MPLS, 3 IPv4, 4 IPv6, 5 end; 6 and 7
act as off. Length and typepos are in 2-byte units (a VLAN tag has
length 2 and typepos 1, because its own type word follows its 2-byte
TCI). A register whose kind is off never hits.

Protocol kinds: 0 off, 1 TCP, 2 UDP, 3 other.

Key position headers: 0 Ethernet, 1 first tag or label, 2 second tag or
label, 3 L3, 4 L4; 5 to 7 give a zero byte.

The four counters are 32 bits and wrap. A write to a counter sets it to
zero, whatever the data; an event in the same cycle is then counted
from zero, so the counter reads 1 afterwards. ``DESCRIPTORS`` and
``STOPS`` count at the edge that loads the tile's descriptor register
(n+9 in the write table of section Configuration timing). ``ABORTS`` and
``STRAYS`` count at the edge after the tile takes the beat.

Configuration packets
---------------------

The CPU port sends packets on ``cfg_in``, eight bytes a word, byte 0 of
the packet in byte 0 of the first word. A configuration packet has
EtherType 0x88B5 at bytes 12 and 13 and a 16-bit command count at bytes
14 and 15. Every packet with another EtherType, or that ends before
byte 16, is consumed and counted in ``OTHER`` (the unit's own registers,
below). Each word after the 16-byte header is one command, up to the
command count. Words past the count, such as the MAC's padding and FCS,
are ignored. A packet that ends before its count is reached runs the
commands that it has and counts one error.

Command word:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [3:0]
     - opcode
     - 0 no-op, 1 write, 2 read; others are errors
   * - [7:4]
     - target
     - 0 to 7 tile, 8 the unit's own registers, 15 every tile (write
       only); 9 to 14 are errors
   * - [15:8]
     - address
     - register address
   * - [31:16]
     - reserved
     -
   * - [63:32]
     - data
     - write data

Commands run in their order in the stream. A write to a tile or to
every tile, and a read of a tile, is sent to the tile's register port. A
command is an error when its opcode is unknown, its target is 9 to 14,
it reads target 15, or its address does not exist at the target. An
error is counted in ``ERRORS`` and changes no register. These rules hold
for every opcode, so a no-op with a target of 9 to 14 or an address that
does not exist is an error too. A packet that is cut short by its last
word, where that word is itself an erroneous command, counts two errors.
``PACKETS`` and ``OTHER`` count when the packet's second word is carried
out, or its first word for a one-word packet. An erroneous
read still returns a reply word, with the error flag set and zero data,
so that a packet gets exactly one reply word for each read.

Each configuration packet that holds at least one read gets one reply
packet on ``cfg_out``. Reply packets leave in the order of their
requests, and their words in the order of the reads.

.. list-table::
   :header-rows: 1

   * - word
     - contents
   * - 0
     - bytes 0 to 5: the request's bytes 6 to 11 (its source address);
       bytes 6 and 7: the request's bytes 0 and 1
   * - 1
     - bytes 8 to 11: the request's bytes 2 to 5; bytes 12 and 13:
       0x88, 0xB5; bytes 14 and 15: the request's command count
   * - 2 onwards
     - one reply word per read

Reply word: [3:0] opcode (2), [7:4] target, [15:8] address, [16] error,
[31:17] zero, [63:32] read data. The last reply word has
``cfg_out_last`` high; it leaves once the request's last command, or its
last word, has been taken, so a read followed by many other commands
holds back the end of its reply. The reply is shorter than the minimum
frame, and the CPU port's MAC pads it.

The unit's own registers (target 8):

.. list-table::
   :header-rows: 1

   * - address
     - name
     - counts
   * - 0x00
     - ``PACKETS``
     - configuration packets taken
   * - 0x01
     - ``OTHER``
     - other packets consumed
   * - 0x02
     - ``COMMANDS``
     - command words decoded, errors and no-ops included
   * - 0x03
     - ``ERRORS``
     - erroneous commands and packets cut short

They are 32 bits, wrap, and are cleared by a write as the tile counters
are. A read returns the value at the cycle in which the read is issued.
A command is counted, and a write to a unit register acts, at the edge
that carries it out. A read returns the value from before that edge, so
a read of ``COMMANDS`` does not count itself, and a write to
``COMMANDS`` leaves it at 1, as does a write to ``ERRORS`` by the last
word of a packet that is cut short.

Configuration timing
--------------------

The unit keeps up to two words that it has taken from ``cfg_in`` and
not yet carried out, and ``cfg_in_ready`` is high exactly while fewer
than two wait. The oldest waiting word is carried out at the next edge,
one word per cycle, unless it is

* a read, while the words stored in the reply buffer plus the reads in
  flight number 12, or
* the first word of a packet, while the reply header of an earlier
  packet has not yet been sent.

Carrying out a command issues it. A word taken at cluster edge a is thus
issued at edge a+1 at the earliest. The request reaches every tile's
register port through the same number of registers, and the read data
comes back through the same number from every tile:

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - a
     - command word taken from ``cfg_in``
   * - i (a+1 or later)
     - command issued by the unit
   * - i+3
     - request captured at the tile's port
   * - i+4
     - a write changes the tile register; read data leaves the tile
   * - i+5 to i+8
     - the read data passes the reply registers of the tile, of its
       column, of its half of the die and of the unit
   * - i+9
     - the read data is stored in the unit's reply buffer

A read of the unit's own registers, and an erroneous read, take the same
nine cycles, so reply words stay in order. The reply buffer holds 12
words; the two header words of a reply are made from a stored copy of
the request's first 16 bytes and take no room in it. Because a read is
issued only while the words stored plus the reads in flight are fewer
than 12, no reply word is ever dropped, however long ``cfg_out_ready`` is
held low. A reply header may leave once its packet's first read has
been issued, and a reply word once it is stored and the words ahead of
it have left. The first header word is offered on ``cfg_out`` after
edge i+1, where i is the edge at which the packet's first read was
issued, and a reply word after edge s+1, where s is the edge at which it
was stored (i+9 for its own read). The newest reply word of a packet is
held back until the packet's next read is issued or its last command or
last word has been carried out, since only then is it known whether
that word carries ``cfg_out_last``. It is then offered after edge t+1,
where t is the edge of that event, and not before edge s+1. A reply
word counts as stored until it has been transferred on ``cfg_out``, so a
word sent at edge e makes room for a read issued at edge e+1. "The
reply header has been sent" means that both of its words have been
transferred, so after the second header word is sent at edge e, the
next packet's first word is carried out at edge e+1 at the earliest.

With ``cfg_out_ready`` held high, the reply to a read issued at edge i
is transferred at edge i+11 at the earliest, and the room that it frees
serves a read issued at edge i+12. The 12 words of the reply buffer
therefore cover the whole loop, and the reads of a packet are issued one
per cycle for as long as the packet's commands are read commands and
``cfg_in`` delivers a word every cycle.

Where requests meet:

* Read after write to the same tile register, in the same or a later
  packet: the read returns the written value.
* Write to every tile: all eight tiles are written at the same edge.
* Reads of a near and a far tile, in either order: the replies arrive in
  the order of the reads, since every tile has the same depth.
* A write and a counter event in the same cycle: the counter is cleared
  and the event counted, so it reads 1.
* A write while traffic runs: each stage of the tile reads its
  registers in a cycle of its own, so a packet in flight sees a write in
  some stages and not in others, and which ones is fixed. Let the tile
  take the packet's start beat at edge f and the beat that completes its
  window at edge n (f = n for a one-beat packet, and each is one edge
  after the cluster's ingress sampled the beat), and let the write change
  the register at edge w (i+4 for a command issued at edge i). A stage
  that captures at edge e uses the new value when w is e-1 or earlier,
  and the old value when w is e or later:

  .. list-table::
     :header-rows: 1

     * - stage
       - registers read
       - e
     * - compare
       - ``ETYPE`` value and kind (the EtherType hit at each offset)
       - f+1
     * - compare
       - ``PROTO`` value and kind (the protocol hits and the L4 kind)
       - f+1
     * - select, type word after t tags (t = 0 for the word at 12)
       - ``ETYPE`` kind, length and typepos of the register that hit
       - n+2+t
     * - extract
       - ``KEYPOS``
       - n+6
     * - rules
       - ``RULE``, ``RULECTL``, ``DEFAULT``
       - n+8

  Labels, the L3 header and the L4 start read no register after the
  compare stage. Offsets from 62 on reach into the second beat and
  would be compared at n+1, but with OFFSETS = 24 the last one is 46.
  The select stage reads the register that the compare stage chose, and
  if that register's kind is off by then, the chain stops with
  ``NO_TYPE``. For example, a write that turns ``ETYPE[1]`` (0x88A8) from
  a tag into IPv4 at w = n+2 reaches a packet with two such tags only
  after its first tag: the word at 12 is taken as a tag at n+2, and the
  word after that tag as IPv4 at n+3. A write at edge f or earlier thus
  reaches every stage, and one at n+8 or later none. Software disables
  a rule (``RULECTL`` enable 0) before rewriting its words, and enables
  it after them.

Reset
-----

``rst_n`` is synchronized to ``clk`` by two flops and then passes one
register stage to each tile and to each of the strips (ingress,
descriptors, configuration); each tile registers it once more at its
port. The descriptor strip is held in reset one edge longer, through the
edge at which the tiles' reset acts, so that it never passes a
descriptor that a tile loaded before its reset. The table counts edges from edge 0, the first edge at which
``rst_n`` is sampled at its new level. Because ``rst_n`` is asynchronous,
edge 0 may fall one cycle later than the edge nearest the change.

.. list-table::
   :header-rows: 1

   * - event
     - after ``rst_n`` falls
     - after ``rst_n`` rises
   * - ingress strip
     - beats at edge 2 and earlier are taken; from edge 3 every beat is
       dropped
     - beats from edge 3 on are taken
   * - windows and descriptors
     - windows completed by beats at edge -9 and earlier get their
       descriptor; later ones get none
     - a window completed by a beat at edge 3 or later gets one
   * - ``descP_valid``
     - low from edge 3 on
     - high 11 cycles after the beat that completes a window
   * - ``cfg_in``
     - words at edge 2 and earlier are taken; ``cfg_in_ready`` is low
       after edge 2
     - ``cfg_in_ready`` stays low until edge 3, rises after it, and the
       first word is taken at edge 4
   * - ``cfg_out``
     - ``cfg_out_valid`` is low after edge 2, and ``cfg_out_last`` is 0
       after edge 3
     - no reply is pending
   * - tile registers
     - zero from edge 4 on
     - writable by a command taken at edge 4 or later

When ``rst_n`` is sampled low at fewer than three edges, the left column
applies up to its edge 2 and the right column after it.

Words taken before the reset and not yet carried out are lost, as are
reply words not yet sent and packets in flight. A reply packet cut by a
reset has no word with ``cfg_out_last``. After reset every
register and counter is zero, every port is in the "no packet open"
state, and the configuration unit expects the first word of a packet.

Latency and throughput
----------------------

A tile's descriptor leaves its ``desc_data`` 9 cycles after the tile
takes the beat that completes the window: edge 0 takes the beat, edge 9
loads the descriptor register. At the cluster pins a descriptor is valid
after edge n+11 for a window completed by the beat sampled at edge n.
Every tile takes one window per cycle at most, and the ingress allows
one every cycle, so a port's descriptor rate equals its window rate.
