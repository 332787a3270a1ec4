Shkhara-PWS interface
=====================

The slice ``pws_slice`` sits between the parser and the traffic manager of one
400G pipeline. Packets arrive on the ingress bus at their pseudowire label,
are looked up, checked and rewritten, and leave on the egress bus. A host on
AHB-Lite programs the tables and reads the counters. This document gives what
is seen at the ports and in the registers, exactly enough to verify the block
from. Where two requests can meet on one address or resource, the outcome is
stated, or it is stated that the order is free.

Conventions
-----------

* A beat carries up to 64 bytes. Byte 0 of a beat is ``data[511:504]`` and
  byte 63 is ``data[7:0]``. Multi-byte fields are in network order (most
  significant byte first).
* Cycles are ``core_clk`` cycles unless another clock is named.
* Reserved fields are written as 0 and read as 0.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - port
     - dir
     - clock
     - function
   * - ``core_clk``
     - in
     -
     - datapath clock, 1.35 GHz (740.7 ps)
   * - ``core_rst_n``
     - in
     - async
     - datapath reset, active low
   * - ``in_valid``, ``in_ready``
     - in, out
     - ``core_clk``
     - ingress handshake; a beat transfers in a cycle with both high
   * - ``in_sop``, ``in_eop``
     - in
     - ``core_clk``
     - first and last beat of a packet (both on a one-beat packet)
   * - ``in_bytes[6:0]``
     - in
     - ``core_clk``
     - valid bytes in the beat, 1 to 64; exactly 64 on every beat but the last
   * - ``in_data[511:0]``
     - in
     - ``core_clk``
     - beat data
   * - ``in_meta[63:0]``
     - in
     - ``core_clk``
     - ingress metadata, read on the first beat only
   * - ``out_valid``, ``out_ready``
     - out, in
     - ``core_clk``
     - egress handshake
   * - ``out_sop``, ``out_eop``, ``out_bytes[6:0]``, ``out_data[511:0]``,
       ``out_meta[63:0]``
     - out
     - ``core_clk``
     - as on ingress; ``out_meta`` is valid on the first beat
   * - ``hclk``, ``hresetn``
     - in
     -
     - host clock, 400 MHz, asynchronous to ``core_clk``; its reset
   * - ``ahb_hsel``, ``ahb_haddr[19:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``
     - in
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``ahb_irq``
     - out
     - ``hclk``
     - interrupt, active high, level
   * - ``ts_clk``, ``ts_rst_n``
     - in
     -
     - timing-card clock, 125 MHz, asynchronous; its reset
   * - ``ts_sync``
     - in
     - ``ts_clk``
     - phase alignment pulse from the timing card
   * - ``scan_clk``
     - in
     -
     - scan shift clock, 100 MHz
   * - ``scan_mode``, ``scan_en``
     - in
     - static
     - test mode and shift enable; both 0 in functional operation
   * - ``scan_in[17:0]``, ``scan_out[17:0]``
     - in, out
     - ``scan_clk``
     - 18 scan chains; in functional operation ``scan_out`` follows the last
       flop of each chain and carries no meaning

Ingress
-------

A beat transfers in every cycle in which ``in_valid`` and ``in_ready`` are
both high. The source must hold a beat until it transfers, and must not wait
for ``in_ready`` before raising ``in_valid``. ``in_valid`` may fall between
the beats of a packet.

The slice starts a packet only in a *slot*. Slots are every second cycle of a
free-running slot counter, so at most one packet starts every two cycles.
While the next beat would be a first beat, ``in_ready`` is high only in the
cycles that the start-of-packet scheduler grants. A slot is granted only when
``in_valid`` was high in the cycle before it, so a first beat raised in a slot
cycle after a cycle with ``in_valid`` low waits for the next slot. Inside a
packet ``in_ready`` is high whenever the packet FIFO has room. A slot is
withheld:

* while the core domain is in reset,
* while the packet FIFO lacks room,
* while the egress debt is over one beat (see below),
* to open a gap for an engine packet, and
* once for each host access to the mutable state (the host slot).

``in_meta`` on the first beat:

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 5:0
     - ``label_offset``
     - byte offset of the pseudowire label entry in the first beat; must be
       even and at most 44
   * - 9:6
     - ``label_space``
     - label space of the incoming interface
   * - 23:10
     - ``length``
     - packet length in bytes, 1 to 16383; must equal the sum of ``in_bytes``
   * - 39:24
     - reserved
     - ignored
   * - 63:40
     - ``tag``
     - opaque, copied to the egress metadata

The label entry (4 bytes) is ``{label[19:0], tc[2:0], s, ttl[7:0]}``. The
control word (4 bytes, where the segment has one) follows it:
``{4'b0000, flags[3:0], frg[1:0], len[5:0], seq[15:0]}``. On a TDM segment
``flags`` is ``{L, R, rsv[1:0]}``. An RTP header of 12 bytes follows an
incoming control word (``cw_mode`` 2 or 3) where the static context's ``rtp``
is set.

Egress
------

``out_valid`` stays high with the beat unchanged until ``out_ready`` takes it.
``out_valid`` may fall between the beats of a packet, but never inside an
engine packet while ``out_ready`` is high. Bytes past ``out_bytes`` in the last
beat are unspecified. Plain packets leave in the order in which they arrived.

``out_meta`` on the first beat:

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 5:0
     - ``label_offset``
     - as on ingress; 0 for an engine packet
   * - 9:6
     - ``label_space``
     - as on ingress; 0 for an engine packet
   * - 23:10
     - ``length``
     - outgoing length: ingress length plus 4 after an insert, minus 4 after
       a strip
   * - 39:24
     - ``next_hop``
     - from the static context, or from the engine channel
   * - 63:40
     - ``tag``
     - as on ingress; 0 for an engine packet

Latency and rate
~~~~~~~~~~~~~~~~

Count the cycle in which a first beat transfers on ingress as cycle 0. A plain
packet (one that is not repacketized) then shows its first beat with
``out_valid`` in cycle 11, provided ``out_ready`` has been high since it
entered. It can be one cycle later, cycle 12, when the egress debt (below) is
1 at the packet's slot, as behind a packet that grew or after backpressure. The
debt rule below keeps that backlog to one beat. The fixed limit is 14 cycles.

The limit assumes that the source sends the packet's first two beats back to
back. Where the control word is stripped, the first egress beat also carries
bytes of the second ingress beat, so it leaves at cycle 11 or four cycles
after the second beat transfers, whichever is later. A pause of the source
between the first two beats therefore adds to the latency counted from the
first beat. Counted from the ingress beat that the first egress beat needs
last (the second beat of a stripped packet, otherwise the first), the limit
holds with pauses as well.

The scheduler keeps an *egress debt*: at each start of packet it adds the
packet's beat count, plus one beat when the length in the metadata could grow
by a beat with a control word inserted (a length whose remainder modulo 64 is
0 or 61 to 63). Every cycle inside a packet in which
``in_valid`` is low adds one as well, because the rest of that packet leaves
a cycle later. The debt
loses one in every cycle in which the egress is not held by ``out_ready``,
down to zero. A slot is withheld while the debt is over
one. An engine packet's gap is charged its beat count plus one. Because a
stalled egress does not pay off the debt, slots are withheld after a spell of
backpressure until the backlog in the packet FIFO has drained, and a packet
that enters after ``out_ready`` has returned keeps the latency above. One packet every two cycles is therefore
accepted for every length up to 64 bytes less the insert margin, and 125 to
128-byte packets are accepted at one every three cycles on average, which is
above the 344.8 Mpps that a 400G line carries at 125 bytes.

Engine packets never delay a plain packet. They take gaps that the scheduler
opened by withholding slots, and an engine packet is sent whole, between two
plain packets.

At a slot the scheduler launches an engine's marker ahead of the host slot
and of a first beat. An engine may ask for a gap at every
slot, so a first beat that is waiting takes the slot after a marker, ahead
of another marker, and the host slot goes ahead of markers. Plain packets
therefore keep at least every other slot while an engine sends short
packets, and an access to the mutable state never waits for an engine.

An engine moves up to 8 payload bytes a cycle on average, with incoming
payloads of every size, and one engine packet leaves at most every two
cycles. It reaches min(8, P/2) bytes a cycle at outgoing payloads of P bytes
while the channel's ring drains. While the ring is refilled by 256-byte
incoming payloads, each of which takes five beats of the ingress, it reaches
min(8, 256 / (512/P + 5)): 3.71 bytes a cycle at 8 bytes, 6.92 at 16 bytes
and 8 from 32 bytes.

Packet processing
-----------------

Lookup
~~~~~~

The key is ``{label_space, label}`` (24 bits). Each of four label ways is
indexed by its own hash. For way ``w`` (0 to 3), let ``x`` be the key rotated
left by ``6*w`` bits within 24 bits. The index is
``x[10:0] ^ x[21:11] ^ {9'b0, x[23:22]}``. A way hits when its entry is valid
and its key equals the packet's key. The lowest way that hits is taken. No
way hitting is a miss.

The hit entry's context index selects the static context and the mutable
state. Context bit 11 selects the bank.

Control word and sequence numbers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The static context's ``cw_mode`` decides what happens to the control word.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - ``cw_mode``
     - name
     - action
   * - 0
     - none
     - no control word on either segment; no sequence processing
   * - 1
     - insert
     - a control word ``{4'b0, 4'b0, 2'b0, 6'b0, tx_next}`` is inserted after
       the label entry
   * - 2
     - strip
     - the incoming control word is checked, then removed
   * - 3
     - renumber
     - the incoming control word is checked and sent on with its sequence
       number replaced by ``tx_next``; flags, ``frg`` and ``len`` are kept

The sequence space depends on ``seq_full``. With ``seq_full`` = 0 (RFC 4385)
numbers run 1 to 65535, 0 means unsequenced, and the successor of 65535 is 1.
With ``seq_full`` = 1, which TDM segments use (RFC 4553), numbers run 0 to
65535 and the successor of 65535 is 0. In both spaces the successor of 0 is 1.
In the RFC 4385 space a stored ``tx_next`` or ``rx_expected`` of 0 is read as
1, so that the slice never sends 0 as a sequence number by accident (after an
all-zero entry, or after a segment that wrapped to 0 in the full space is
switched to the RFC 4385 space).

Receive check, for ``cw_mode`` 2 or 3 with ``seq_check`` = 1 and a received
number ``s``:

* In the RFC 4385 space, ``s`` = 0 is accepted and changes no sequence state
  (a TDM segment still stores its L and R).
* If ``rx_sync`` is 0, the packet is accepted, ``rx_expected`` becomes the
  successor of ``s`` and ``rx_sync`` becomes 1.
* Otherwise let ``d`` be the number of successor steps from ``rx_expected`` to
  ``s``. ``d`` = 0 is in order. 1 to 32767 means ``d`` packets were lost: the
  packet is accepted and counted in ``seq_gaps``. In both cases
  ``rx_expected`` becomes the successor of ``s``. ``d`` of 32768 or more is a
  late or duplicate packet: it is dropped and changes no state.

With ``seq_check`` = 0 every packet is accepted and ``rx_expected`` is left
alone. Before checking is turned on again, the host must clear ``rx_sync``
with a masked write, because the far end may have moved on meanwhile.

A late packet is recognised up to 32766 numbers behind the newest accepted one
in the RFC 4385 space and up to 32767 in the full space; one further back is
taken as new. Up to 32767 packets lost in a row are bridged. An accepted packet of a TDM segment (``tdm`` = 1) with a control word
stores its L and R bits in the mutable state.

Transmit, for ``cw_mode`` 1 or 3: an accepted packet is sent with ``tx_next``
and ``tx_next`` becomes its successor. A dropped packet uses no number, and
neither does a repacketized one, whose outgoing numbers are its engine
channel's own.

Label entry and TTL
~~~~~~~~~~~~~~~~~~~

The label is replaced by ``out_label``; ``tc`` and ``s`` are kept and the TTL
is decremented. A packet that arrives with a TTL of 0 or 1 is dropped.

Drops
~~~~~

A dropped packet never reaches the egress. A packet dropped for any reason
but ``drop_repack`` updates no segment state. Admission to the TDM buffer is
decided after the segment state was updated, so a packet dropped there has
advanced ``rx_expected`` like an accepted one, and its channel turns the loss
into filler. Each dropped packet is counted once, by the first reason that
applies:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - counter
     - reason
   * - ``drop_malformed``
     - ``label_offset`` odd or over 44, the packet is shorter than its
       label entry, control word and RTP header, or a control-word insert
       would take its length over 16383 bytes (16380 bytes and more)
   * - ``drop_ttl``
     - TTL 0 or 1
   * - ``drop_miss``
     - no label way hit, or the static context is not valid
   * - ``drop_parity``
     - parity error in the hit label entry, the static context or the
       mutable state
   * - ``drop_seq``
     - late or duplicate sequence number
   * - ``drop_repack``
     - a repacketized packet that was not admitted to the TDM buffer, or whose
       static context names an engine at or above ``REPACK_ENGINES``

Repacketizing
-------------

A segment with ``repack`` = 1 (which needs ``tdm`` = 1 and ``cw_mode`` 2 or 3)
does not go to the egress. Its payload starts after the label entry, the
control word and, with ``rtp`` = 1, the RTP header. The payload is stored in
the TDM buffer (256 rows of 64 bytes) and rebuilt by engine ``engine``,
channel ``channel`` of the static context into packets of the channel's
outgoing payload size.

Each channel owns a ring of ``slots`` slots starting at row ``base_row``. A
slot holds one incoming payload and takes ``ceil(in_payload/64)`` rows. Rings
must not overlap and must end at row 255 or below. To be able to build one
outgoing packet while one more arrives, ``slots`` must be at least
``ceil(out_payload/in_payload) + 1``. For example, 32-byte incoming and
256-byte outgoing payloads need 9 slots of one row.

That minimum holds for a channel whose engine starts its fill at once. An
engine starts fills in turn among its channels that hold a whole outgoing
packet, so a channel can wait for up to seven other fills of
``out_payload/8`` cycles each, and its ring needs one more slot for each
incoming payload that can arrive while it waits. For example, beside seven
channels of 256-byte outgoing payloads the wait is up to 7 x 32 = 224
cycles.

Admission of an incoming packet with sequence number ``s`` to a channel:

1. The packet's payload must be exactly ``in_payload`` bytes, or empty with L
   set (a payload left out for a local fault, stored as filler). Any other
   size is dropped as ``drop_repack``.
2. The channel tracks the next incoming number, in the segment's sequence
   space. The first packet after the channel is enabled sets it. Let ``d`` be
   the steps from that number to ``s``. ``d`` of 32768 or more drops the
   packet as ``drop_repack``.
3. If ``d`` + 1 slots are free, ``d`` slots are marked as filler (one for
   each missing packet), the packet takes the next slot, and the next
   incoming number becomes the successor of ``s``. Otherwise the packet is
   dropped as ``drop_repack`` and the number is not advanced, so the packet
   turns into filler when a later one is admitted. A gap of ``slots`` or more
   packets that never fits resynchronizes the channel at ``s`` and is the only
   loss that does not become filler. The next incoming number becomes ``s``,
   and the packet takes a free slot or is dropped as above.

Filler is ``in_payload`` bytes of the channel's filler byte. When a channel
holds at least ``out_payload`` bytes, its engine builds one outgoing packet:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - field
     - value
   * - label entry
     - ``{out_label, 3'b000, 1'b1, 8'd255}``
   * - control word
     - ``{4'b0, L, R, 2'b0, 2'b0, 6'b0, seq}``: L and R of the last packet
       admitted to the channel, ``seq`` the channel's ``tx_next``, which then
       advances in the channel's own sequence space
   * - RTP header (with ``rtp_out``)
     - ``8'h80``, ``{1'b0, pt}``, ``seq``, the timestamp when the fill ended,
       ``ssrc``
   * - payload
     - the next ``out_payload`` bytes of the channel's stream of payloads and
       filler
   * - metadata
     - ``label_offset`` 0, ``length``, ``next_hop`` of the channel, tag 0

Payload sizes are multiples of 8 bytes: ``in_payload`` 8 to 1024 and
``out_payload`` 8 to 256. Each engine moves 8 bytes a cycle into the outgoing
packet. Buffer writes have priority over engine reads. The rate at which
engine packets leave is given in section Latency and rate.

Host port
---------

The host port is an AHB-Lite slave on ``hclk``. Every register is 32 bits and
is accessed as a word (``ahb_hsize`` = 2, address aligned). An unmapped
address, any other size, an unaligned address, and an access to a core
address (0x00100 and up) while the core domain is in reset get a two-cycle
ERROR response. So does an access to a core address in the first three ``hclk``
cycles after ``core_rst_n`` rises, while the host port still sees the core in
reset. These are the address phases taken at the first three ``hclk`` edges
after the rise, or four when the first edge comes too soon to capture it. A
write to a read-only field is ignored. Accesses to core addresses wait
(``ahb_hreadyout`` low) while they cross to ``core_clk`` and back.

Registers on ``hclk``
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 60

   * - address
     - name
     - access
     - fields
   * - 0x00000
     - ``ID``
     - RO
     - 0x50575301
   * - 0x00004
     - ``CTRL``
     - RW
     - [0] ``parity_flip``: every table write by the host stores parity bit 0
       inverted (error injection)
   * - 0x00008
     - ``IRQ_STATUS``
     - W1C
     - [0] parity error (a packet dropped as ``drop_parity``), [1] timestamp
       became invalid, [2] ``drop_repack``, [3] ``drop_seq``
   * - 0x0000C
     - ``IRQ_ENABLE``
     - RW
     - as ``IRQ_STATUS``; ``ahb_irq`` is high while any enabled status bit
       is set
   * - 0x00010
     - ``TS_RATE``
     - RW
     - timestamp increment per ``ts_clk`` cycle, in units of 2^-32
   * - 0x00014
     - ``MUT_MASK_LO``
     - RW
     - write mask for bits 31:0 of a mutable-state entry; resets to all ones
   * - 0x00018
     - ``MUT_MASK_HI``
     - RW
     - [6:0] write mask for bits 38:32; resets to 0x7F

Registers on ``core_clk``
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 22 10 56

   * - address
     - name
     - access
     - fields
   * - 0x00100
     - ``STATUS``
     - RO
     - [0] timestamp valid
   * - 0x00104
     - ``TS_NOW``
     - RO
     - the timestamp as the core sees it
   * - 0x00110 to 0x0013C
     - counters
     - RO
     - ``rx_packets``, ``tx_packets``, ``drop_malformed``, ``drop_ttl``,
       ``drop_miss``, ``drop_parity``, ``drop_seq``, ``drop_repack``,
       ``seq_gaps``, ``repack_packets``, ``engine_packets``,
       ``filler_payloads``, in that order; 32 bits, wrapping, cleared by a
       core reset

``rx_packets`` counts first beats accepted at the ingress, ``tx_packets``
first beats sent at the egress (engine packets included), ``repack_packets``
packets admitted to the TDM buffer, and ``filler_payloads`` slots marked as
filler.

Engine channels
~~~~~~~~~~~~~~~

Channel ``c`` of engine ``e`` lies at 0x02000 + 0x100 * ``e`` + 0x20 * ``c``.
An engine at or above ``REPACK_ENGINES`` is unmapped. Configure a channel
while it is disabled. Enabling a channel starts it empty and unsynchronized.
The write of ``CH_CTRL`` that disables a channel, and the one that enables
it, discard the payloads and filler in its ring, its L and R and its next
incoming number. Its ``tx_next``, the counters and the segment's own state
are kept. Packets of the channel that reach the TDM buffer after the disabling
write are dropped as ``drop_repack``. An engine packet of the channel that is
being built or waits for its gap at that write either leaves whole, exactly
as the old settings and the old stream build it, or is discarded without
using a sequence number or being counted in ``engine_packets``.

.. list-table::
   :header-rows: 1
   :widths: 10 15 10 65

   * - offset
     - name
     - access
     - fields
   * - 0x00
     - ``CH_CTRL``
     - RW
     - [0] enable, [1] ``rtp_out``, [2] ``seq_full`` of the outgoing stream,
       [15:8] filler byte, [22:16] ``pt``
   * - 0x04
     - ``CH_LABEL``
     - RW
     - [19:0] ``out_label``
   * - 0x08
     - ``CH_NEXT_HOP``
     - RW
     - [15:0] ``next_hop``
   * - 0x0C
     - ``CH_SIZE``
     - RW
     - [7:0] ``in_payload`` in 8-byte units (1 to 128), [13:8]
       ``out_payload`` in 8-byte units (1 to 32), [23:16] ``base_row``,
       [28:24] ``slots`` (2 to 16)
   * - 0x10
     - ``CH_SSRC``
     - RW
     - RTP synchronization source
   * - 0x14
     - ``CH_SEQ``
     - RW, RO
     - [15:0] ``tx_next`` (RW), [31:16] next incoming number (RO, 0 while
       the channel is not synchronized)
   * - 0x18
     - ``CH_STATUS``
     - RO
     - [0] synchronized, [1] L, [2] R, [8:4] slots in use

Tables
~~~~~~

Each table entry is 39 bits, read and written as two words: word 0 holds bits
31:0 and word 1 holds bits 38:32 in its bits 6:0. A static context is two
such entries (``lo`` and ``hi``, four words). Writing the lower words stages
them. One staging register serves every table and holds each word by its
position in the entry. A commit writes what it holds, so the words of one entry
must be written with no other table write between them. A label or
mutable-state commit between the words of a static context, for example,
replaces its staged word 1. Writing the last word (word 1, or word 3 of a
static context) commits the whole entry at once. Reading any word reads the
table afresh.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - table, addresses
     - entry
   * - label way ``w``, index ``i``: 0x10000 + 0x4000 * ``w`` + 8 * ``i``
     - [23:0] key, [24] valid, [36:25] context index, [38:37] parity
   * - static context ``c``: 0x20000 + 16 * ``c``
     - ``lo``: [19:0] ``out_label``, [35:20] ``next_hop``, [36] valid,
       [38:37] parity. ``hi``: [1:0] ``cw_mode``, [2] ``seq_check``,
       [3] ``seq_full``, [4] ``tdm``, [5] ``rtp``, [6] ``repack``,
       [9:7] ``engine``, [12:10] ``channel``, [36:13] reserved, [38:37]
       parity
   * - mutable state ``c``: 0x30000 + 8 * ``c``
     - [15:0] ``rx_expected``, [31:16] ``tx_next``, [32] ``rx_sync``,
       [33] L, [34] R, [36:35] reserved, [38:37] parity

Parity is even and is generated by the slice on every write: bit 37 covers
bits 18:0 and bit 38 covers bits 36:19. Written parity bits are ignored.

A write to the mutable state is masked: only the bits set in ``MUT_MASK_HI``
and ``MUT_MASK_LO`` take the written value, and parity is recomputed over the
result. The host reaches the mutable state through the host slot, in
pipeline order with the packets.

When requests meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - host write of a label entry against a packet looking it up
     - the packet sees the whole old entry or the whole new one; which one
       is free
   * - host write of a static context against a packet of that context
     - the packet sees both old halves or both new halves, never a mix
   * - host write of the mutable state against packets of that segment
     - in pipeline order: packets before the host slot update the old value,
       the masked write applies to the result, packets after it see the new
       value. A field that the mask leaves out keeps every update that
       packets made
   * - host read of the mutable state
     - returns the value after every packet that started before the host
       slot
   * - back-to-back packets of one segment
     - each sees the state left by the one before it
   * - buffer row writes against engine reads
     - writes go first; reads wait
   * - engine packet against plain packets
     - the engine packet leaves whole in a reserved gap; plain packets keep
       their order and their latency
   * - ``out_ready`` low against ``in_ready``
     - the packet FIFO fills; ``in_ready`` falls early enough that no beat is
       lost
   * - two engines ready at once
     - the order between engines is free; each engine's packets leave in the
       order in which they were built

Resets
------

Each reset is active low, asserts asynchronously and is released through a
synchronizer in its own domain. While a domain is in reset its ports accept
nothing: ``in_ready`` and ``out_valid`` are low during a core reset, and
``ahb_hreadyout`` is low during a host reset. A transfer offered in the first
cycle after a reset ends waits until the domain leaves reset, except a host
access to a core address after a core reset, which gets ERROR (section Host
port).

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - reset
     - minimum
     - effect
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - clears the datapath, counters, the timestamp receiver and every engine
       channel register (each reads 0, so every channel is disabled). Packets
       inside the slice are lost, and a packet on the egress is cut short.
       Table contents are kept. A host access that is waiting for the core
       gets an ERROR response, and such a write may or may not have taken
       effect. Host accesses to core addresses get ERROR while the core is in
       reset. An interrupt event that has not reached ``IRQ_STATUS`` when the
       reset asserts is lost. The core holds an event for up to 9
       ``core_clk`` cycles, and the host port's synchronizer carries it for 2
       ``hclk`` cycles more. A ``drop_seq`` event, for example, can be lost
       when the reset asserts up to 8 ``core_clk`` and 2 ``hclk`` cycles
       after the plain packet behind the dropped one has shown on the egress.
   * - ``hresetn``
     - 8 ``hclk`` cycles
     - clears the host port registers. ``TS_RATE`` returns to 0 and is sent
       to the timestamp counter, which then stops until it is written. A
       core access in flight completes in the core.
   * - ``ts_rst_n``
     - 8 ``ts_clk`` cycles
     - clears the timestamp counter and its rate. The rate is sent again from
       ``TS_RATE`` after the reset, and the timestamp is invalid until it has
       arrived and the core has seen 4 consistent samples.

The minimum lengths cover the reset synchronizer, the clock gates that a reset
opens, and, for ``core_rst_n``, the host port seeing the core in reset.

Timestamp
---------

The RTP timestamp counter runs on ``ts_clk``. A 32-bit accumulator adds
``TS_RATE`` in every ``ts_clk`` cycle, and the 32-bit count advances by one
on each carry out. A cycle with ``ts_sync`` high clears the accumulator and
leaves the count alone. The count crosses to ``core_clk`` in Gray code. The
core accepts a sample that equals the last one or the last one plus one; any
other sample marks the timestamp invalid until 4 samples in a row have been
consistent. ``STATUS`` bit 0 shows validity, and ``IRQ_STATUS`` bit 1 is set
when it falls, except when a core reset clears it. While ``STATUS`` bit 0 is 0,
``TS_NOW`` and the RTP timestamps of engine packets are free.
