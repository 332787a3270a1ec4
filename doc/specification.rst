Shkhara-PWS specification
=========================

``pws_slice`` is the pseudowire stitching stage of one 400G pipeline in the
line card's packet processor. It sits between the parser and the traffic
manager, and the chip carries four of them. For every packet it swaps the
incoming pseudowire label for the next segment's label and translates the
control word (insert, strip, or renumber its 16-bit sequence number). It
carries the TDM L and R status bits across, and where the two segments of a
TDM circuit use different payload sizes it rebuilds the payload into packets
of the outgoing size. The block runs at 1.35 GHz on ASAP7 at the slow corner
(SS, 0.63 V, 100 C) with scheduled clock skew, and holds about 80,000 cells
and 14 SRAMs in one flat level.

What the block shows at its ports and registers is given in the interface
document. This document explains how the block does it, and how it is laid
out, clocked and constrained to close timing.

Design
------

A packet arrives on the 512-bit ingress bus starting at its pseudowire label,
and the parser passes the offset of that label in the first beat's metadata.
The header path and the data path split at the ingress register. Every beat
goes into a 16-row packet FIFO, while the header fields go down the lookup
pipeline. There the key ``{label_space, label}`` is hashed into four label
ways, and the way that hits gives a 12-bit context index. The index reads the
segment's static context (what to do with the packet) and its mutable state
(sequence numbers, L and R), and the updated state is written back a few
cycles later. The result waits as a descriptor in a queue until the packet's
first beat reaches the FIFO exit, where the new label entry and control word
are merged in. A plain packet then leaves on the 512-bit egress bus.

A packet of a repacketized TDM segment does not go to the egress. Its payload
is written into the TDM buffer, and one of ``REPACK_ENGINES`` engines builds
packets of the outgoing payload size from it. A finished engine packet leaves
whole, in a gap that the start-of-packet scheduler opens for it between plain
packets.

Starts of packet are taken only on even cycles, so at most one packet starts
every two cycles. Every table access then falls on a fixed clock edge after
the start, the label ways on odd edges and the context tables on even ones.
Host accesses take the edges that packets leave free, and a host access to
the mutable state takes one start slot. As an example, a 100-byte packet of
a strip-mode segment enters in cycles 0 and 1, is looked up and checked in
stages S1 to S8, and leaves 96 bytes long in cycles 11 and 12.

The block is one level. Every macro and both 512-bit buses span its whole
width, so no unit is self-contained enough to be hardened alone, and the
engines are tied together by the buffer that they read. At about 80,000 cells
it fits the sign-off command's capacity for one level on ASAP7.

Names
-----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - item
     - names
   * - level
     - ``pws_slice`` (top module, sign-off configuration and limits)
   * - clocks
     - ``core_clk`` 1.35 GHz (740.7 ps), ``hclk`` 400 MHz, ``ts_clk``
       125 MHz, ``scan_clk`` 100 MHz. Constraint names equal the ports.
   * - modes
     - ``func``, ``shift``
   * - resets, active low
     - ``core_rst_n`` (``core_clk``), ``hresetn`` (``hclk``), ``ts_rst_n``
       (``ts_clk``)
   * - ingress, west edge
     - ``in_*`` on ``core_clk``
   * - egress, east edge
     - ``out_*`` on ``core_clk``
   * - host, south edge
     - ``ahb_*`` on ``hclk``, the interrupt included, so that one budget
       covers the interface
   * - timing card, south edge
     - ``ts_clk``, ``ts_rst_n``, ``ts_sync``
   * - test, south edge
     - ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in[17:0]``,
       ``scan_out[17:0]``
   * - sizing parameter
     - ``REPACK_ENGINES``, planned 4, accepted 1 to 5

The ports are listed one by one in the interface document, section Ports.
The units and their instance names in ``pws_slice`` are:

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - instance
     - module
     - work
   * - ``u_clocking``
     - ``pws_clocking``
     - scan clock muxes, root clock gates and busy registers, reset
       synchronizers and registered resets
   * - ``u_ingress``
     - ``pws_ingress``
     - S0 ingress register, slot bit, start-of-packet scheduler, egress debt,
       engine markers, host slot
   * - ``u_extract``
     - ``pws_extract``
     - S1 field extraction
   * - ``u_lookup``
     - ``pws_lookup``
     - S2 to S5, label ways ``u_way[0..3]``, host label port
   * - ``u_context``
     - ``pws_context``
     - S6 to S8, static context ``u_static[0..3]``, mutable state
       ``u_mutable[0..1]``, bypass, sequence logic, host slot completion
   * - ``u_packet_fifo``
     - ``pws_packet_fifo``
     - 16 beat rows and the descriptor queue
   * - ``u_egress``
     - ``pws_egress``
     - S9 FIFO exit and rewrite merge, S10 shift, S11 egress register
   * - ``u_repack``
     - ``pws_repack``
     - TDM buffer ``u_tdm_buffer`` with ``u_bank[0..3]``, engines
       ``u_engine[e]``
   * - ``u_host_port``
     - ``pws_host_port``
     - AHB-Lite slave and ``hclk`` registers
   * - ``u_table_port``
     - ``pws_table_port``
     - core side of the host crossing, table dispatch, counters
   * - ``u_timestamp``
     - ``pws_timestamp``
     - RTP timestamp counter on ``ts_clk``
   * - ``u_ts_receiver``
     - ``pws_ts_receiver``
     - core copy of the timestamp

Pipeline
--------

The edge that captures a first beat in the ingress register is edge 0, and
stage Sk's result is registered at edge k. Since starts are taken only on
even edges, the parity of each relative edge is also its absolute parity.

.. list-table::
   :header-rows: 1
   :widths: 8 10 52 30

   * - stage
     - edge
     - work
     - placed
   * - S0
     - 0
     - ingress register; the scheduler decides the next slot
     - west edge
   * - S1
     - 1
     - label entry, TTL, control word and RTP header extracted at the label
       offset; malformed and TTL checks
     - west end of the logic strip
   * - S2
     - 2
     - four hashes of the key into the label-way address registers
     - beside the label-way pins
   * - S3
     - 3, odd
     - label macros latch the address
     - label ways
   * - S4
     - 4
     - four-way key compare and one-hot select of the context index
     - under the label ways
   * - S5
     - 5
     - index carried to the static and mutable address registers; label
       entry parity checked
     - wire across the row
   * - S6
     - 6, even
     - static-context and mutable-state macros latch the address
     - context macros
   * - S7
     - 7
     - bank selects, bypass and sequence compare
     - context channels
   * - S8
     - 8
     - sequence increment and new state (the pending write); static and
       mutable parity checked; rewrite fields and descriptor registered
     - mutable-state channel
   * - S9
     - 9, odd
     - mutable write lands; first beat read from the FIFO with the rewrite
       merged in
     - FIFO exit, middle of the south strip
   * - S10
     - 10
     - control-word insert or strip shift, with the carry into the next beat
     - towards the east edge
   * - S11
     - 11
     - egress register
     - east edge

S11 is the egress register, so a plain packet's first beat leaves eleven
cycles after it entered, which gives the latency stated in the interface
document, section Latency and rate. A macro's return cycle holds only a
compare and a select (S4) or the bank select, bypass and compare (S7), and
each parity tree runs a cycle later. S5 is a whole cycle of wire, because the
compare sits under the label ways and the address pins of the mutable-state
macros are up to 340 um away.

Each table is read and written on fixed edges. Host accesses take the edges
that packets leave free.

.. list-table::
   :header-rows: 1
   :widths: 20 22 22 36

   * - table
     - packet read
     - packet write
     - host access
   * - label ways
     - odd edges (S3)
     - none
     - read or write on even edges
   * - static context
     - even edges (S6)
     - none
     - read or write on odd edges, both halves on one edge from a staging
       register
   * - mutable state
     - even edges (S6)
     - odd edges (S9)
     - through the host slot, read on an even edge and masked write on an
       odd one, like a packet
   * - TDM buffer
     - engine reads, in cycles that row writes leave free
     - payload row writes from the FIFO exit, with first claim
     - none

A packet that misses in the label table, fails a parity check or fails its
segment's sequence check is dropped at the FIFO exit and counted. Its hit and
parity-good bits travel with it and clear its mutable write and its
pending-write valid, so it never updates or bypasses any segment's state. The
drop reasons and their order are in the interface document, section Drops.

Start-of-packet scheduler and egress debt
-----------------------------------------

A free-running slot bit toggles every cycle from reset, and a first beat is
accepted only in a cycle that the scheduler in S0 grants. At a slot the
scheduler launches one operation: an engine marker, a host slot or a packet,
in that order of priority. An engine may ask for a marker
at every slot, so a first beat that waits takes the slot after a marker,
ahead of the next marker, and the host slot goes first of all, so that a
host access never waits for an engine and its slot reads nothing from
``out_ready``. It withholds the slot from packets while the core
domain is in reset, while the FIFO lacks room, while the egress debt is over
one beat, for an engine marker, and for a host access to the mutable state.

The egress debt counts the egress beats committed against the cycles
elapsed. Each start adds the packet's beat count, plus one beat when a
control word inserted later could make the packet one beat longer, and every
cycle in which the egress register is not held by ``out_ready`` takes one
off, down to zero. A stalled cycle pays nothing off, so after backpressure
the slots stay withheld until the FIFO's backlog has drained. The exact charge is in the interface
document, section Latency and rate. The extra beat is charged at the start
because the segment's mode is known only in S7. An engine marker is charged
its packet's beat count plus one, and that charge is what keeps the
following slots free for the engine packet. Without the extra beat, the
engine packet used up the one beat of slack that the rule keeps for a
packet that grows, and the next plain packet left at cycle 13.

A cycle inside a packet in which ``in_valid`` is low (a
hole) is charged one beat as well, because the packet's tail then leaves a cycle later than its
charge assumed. Without that charge, a long packet with holes paid off its
debt while it was still entering, markers took the slots inside it, and their
engine packets waited at the FIFO exit behind its tail. A plain packet behind
them then left at cycle 15. The hole reaches the debt register a cycle late.
No marker is therefore taken in a hole cycle, and the slot decision adds the
last cycle's hole (``hole_last``) as it adds the last edge's stall.

The decision for a slot is made in the cycle before it and registered into
``in_ready``. It adds two stalls to the debt that the register does not hold
yet: the one at the last edge, from the ``egress_stall`` flop, and the one at
the coming edge, ``out_valid & ~out_ready`` taken from the ports. The second
runs from the ``out_ready`` pin at the east edge to the scheduler's
registers (``in_ready``, the marker and host slots) within the port's
330 ps budget. The placer therefore pulls ``egress_valid`` and
``egress_stall`` towards the scheduler (to about 120 to 150 um from the
west edge in run 20), and ``out_valid`` crosses the rest of the die within
its output budget. A stall at the edge that takes the
first beat is seen by no register ahead of ``in_ready``, so a packet whose
first beat transfers in a cycle in which ``out_ready`` is low can meet one
beat of backlog more and leave at cycle 13. Only a path from ``out_ready``
to ``in_ready`` within one cycle, port to port across the die, would see it.
With both budgets it would have about 90 ps for some 350 um, so it is not
built, and the interface document's cycle 12 is missed in that case.

A slot is withheld only while the debt is over one beat. The egress can then
run at most one beat behind, so a plain packet leaves one cycle late at most,
and only when the debt is one beat at its slot. The unseen stall above adds
one more beat, so a packet whose first beat transfers while ``out_ready`` is
low can leave two cycles late. Withholding at any debt would keep
the latency fixed, but it costs line rate for one band of lengths. Two cases
show the arithmetic.

A 64-byte packet is one beat and is charged two, because its length is a
multiple of 64. It starts with a debt of 0, the debt is 1 after that cycle
and 0 at the next slot, so one packet starts every two cycles (675 Mpps
against the 595 Mpps of a 400G line).

A 125-byte packet is two beats and is charged three. Cycle by cycle:

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - cycle
     - debt at the slot
     - action
     - debt after the cycle
   * - 0
     - 0
     - start
     - 2
   * - 2
     - 1
     - start
     - 3, then 2 after cycle 3
   * - 4
     - 2
     - withheld
     - 1, then 0 after cycle 5
   * - 6
     - 0
     - start
     - 2

Two packets start every six cycles, one every three on average (450 Mpps). A
400G line carries 125-byte packets at 344.8 Mpps, which is one every
3.915 cycles at 1.35 GHz. Had the slot been withheld at any debt, the slot in
cycle 2 would go and the packets would start every four cycles (337.5 Mpps),
below line rate. The same holds for 126 to 128 bytes. From 129 bytes a packet
needs at least three ingress beats, and the slice stays ahead of the line at
every longer length.

Packet FIFO and egress
----------------------

Beats are written into 16 flop rows of 584 bits (data, metadata, byte count,
first and last). Each row has its own clock gate, which opens only for that
row's write. In steady traffic a beat waits eight cycles in the FIFO while its
header is looked up, so about nine rows are in use, and one more while the
egress runs a beat behind. ``in_ready`` comes straight from a register, and
it falls while the FIFO lacks room for the beats that can still arrive before
the low level takes effect. About 12 rows are therefore needed, and 16 leave
a margin of four.

The FIFO exit reads the oldest beat ahead into an exit register, so the
16-way read mux has a cycle to itself, and pairs the first beat of a packet
with the head of the descriptor queue. A dropped packet's beats are discarded
there. A repacketized packet's beats go to the TDM buffer write path at one
per cycle. A plain packet's first beat gets its new label entry (label
replaced, TTL decremented) and control word in S9. The insert or strip of
four bytes is done in S10, carrying four bytes into the next beat, which may
add a beat at the end of the packet.

Every egress port is driven straight from the egress register. Its data
bits sit at the east edge, and its control bits (``out_valid``, ``out_sop``,
``out_eop``) nearer the middle, because they also feed the counters and the
scheduler. ``out_ready`` reaches only the egress register's hold select, a
few control flops and the scheduler's slot decision. The queue behind it
(two entries and a skid register) runs on registered state, so the beats
already on their way when a stall is seen have a place, and there is no
global stall. The FIFO absorbs the backpressure.

Segment-context stage
---------------------

This stage holds the block's one read-modify-write loop. Packet N reads its
bank at an even edge E (S6). Bank select, bypass and sequence compare are
done in the cycle in which the macro returns data, and the result is
registered at E+1. The increment and the new state are registered at E+2 as
the pending write, in the mutable wrapper's own input register, and the macro
latches the write at E+3, an odd edge. Packet N+1 reads at E+2 at the
earliest and so sees the old word. The bypass then takes the pending write
whenever the two context indexes are equal. Reads and writes alternate, so
exactly one write can be pending at any read, and the bypass needs a single
comparator.

For example, two packets of segment 7 start at cycles 0 and 2. The first
reads the word at edge 6, and its new word is pending from edge 8 and lands
at edge 9. The second reads at edge 8, gets the old word from the macro, and
in the following cycle takes the first packet's new word from the pending
write instead.

Only accepted packets write. A miss, a parity failure or any other drop known
by S8 clears the write enable and the pending-write valid, so such a packet
changes no segment's state and is never bypassed to the next one. A packet
that is later refused by repacketizer admission has already passed its
sequence check and updated the mutable state, and its channel's own sequence
tracking turns it into filler (section Repacketizer).

Host slot
~~~~~~~~~

Host reads and writes of the mutable state ride the pipeline. The table port
raises a request, the scheduler gives it the next slot (``OP_HOST``), and the
access passes through read, bypass and write like a packet. Its update is a
masked write: only the bits named in ``MUT_MASK_HI`` and ``MUT_MASK_LO`` take
the written value, and parity is recomputed over the merged word. A host read
writes nothing and returns the bypassed word. Ordering against packets of the
same segment is thus the pipeline's own, and a host change of one field never
rolls back a sequence number that packets advanced meanwhile. The outcomes are
listed in the interface document, section When requests meet.

Sequencing
~~~~~~~~~~

The static context's ``cw_mode`` selects insert, strip or renumber.
Strip and renumber check the received number (with ``seq_check`` set),
insert and renumber send ``tx_next`` and advance it, and an accepted TDM packet stores its L and R
bits. Each segment uses one of two sequence spaces. The RFC 4385 space
(``seq_full`` = 0) treats 0 as unsequenced and wraps from 65535 to 1, so
distances are taken modulo 65535. The full circular space (``seq_full`` = 1,
for TDM circuits after RFC 4553) treats 0 as an ordinary number and wraps
from 65535 to 0, with distances modulo 65536. The successor is
``pws_pkg::seq_next``. The receive rule (in order, loss, late or duplicate)
and what each mode writes back are given in the interface document, section
Control word and sequence numbers.

The sequencing rules and this stage are model-checked with Rumur ahead of the
RTL (``make model``, outside CI). One model follows the messages of one
segment through a small sequence space with loss and reordering. The other
follows S6 to S9 edge by edge with both banks, the bypass, the host slot and
a host static write. Each counterexample becomes a testbench run.

Repacketizer
------------

The TDM buffer holds 256 rows of 64 bytes across four 256x128 macros, each
macro holding 16 bytes of every row. A repacketized packet's beats come from
the FIFO exit at one per cycle. The write path rotates the payload so that it
starts at byte 0 of a row, stores no header bytes, and enables only the
macros that receive payload. Row writes have first claim on the macros, so
the FIFO exit never waits for the buffer and a plain packet behind a
repacketized one keeps its latency.

Each engine serves 8 channels, and a channel's static context names its
engine and channel. A channel owns a ring of ``slots`` slots starting at
``base_row``. A slot holds one incoming payload in ``ceil(in_payload/64)``
rows, and rings never overlap, so there is no free list common to the
channels and one channel can never take another's rows. The host must give a
channel at least ``ceil(out_payload/in_payload) + 1`` slots, enough to build
one outgoing packet while one more incoming packet arrives. A conversion from
32-byte to 256-byte payloads, for example, needs 9 slots of one row. With at
most 16 slots a channel can convert up to 15 incoming payloads into one
outgoing packet. That minimum assumes the engine starts the channel's fill at
once. The engine starts fills in turn, so a channel may wait for up to seven
other fills, and it needs a slot more for every payload that can arrive in
that wait. In the testbench, a channel of 32-byte to 256-byte payloads beside
seven others that fill in the same round held up to 12 payloads.

Admission works per channel. The channel tracks the next incoming sequence
number in the segment's own space. A packet is admitted when its payload has
the channel's incoming size (or is empty with L set) and its ring has room
for it and for one filler slot per missing number. A missing packet, and a
packet with L set and its payload left out, each count as one incoming
payload of the channel's filler byte, so the outgoing stream keeps its rate
and a loss never becomes a silent slip. A packet that does not fit is dropped
and counted, and the number is not advanced, so it turns into filler when a
later packet is admitted. The exact steps are in the interface document,
section Repacketizing.

Once a channel holds an outgoing payload, the engine reads it 16 bytes per
buffer access and moves 8 bytes a cycle into its fill area, which holds the
largest outgoing packet (256 bytes of payload plus 20 bytes of label entry,
control word and RTP header, five beats). It builds the label entry, a
control word with the channel's own sequence number and the latest L and R,
and the RTP header with the timestamp from the core copy of the counter.
Every header value is taken from the channel when the fill's last read is
granted, so a packet that waits for its gap after the channel is disabled and
rewritten still leaves as its old settings built it.

The engine asks for a gap once the last read of a packet is granted, since a
gap asked for earlier could reach the FIFO exit with the packet unfinished
while reads wait behind row writes. The scheduler then launches a marker at a
slot, charges its beats plus one to the egress debt, and the marker runs down
the header path into the descriptor queue. When it reaches the FIFO exit, the
egress takes the engine packet's beats back to back. The staging, the packet
ring and the read queue that keep the engine at its rate are described in
section Engine rate.

Reads wait while row writes hold the macros. The row writes of a 256-byte
incoming payload hold all four for four cycles, and those of two payloads
that arrive back to back hold them for four cycles, leave two free and hold
them for four more. The walker queues up to six reads, so that it goes on at
8 bytes a cycle through a run of 256-byte payloads. A payload of 768 bytes
or more holds all four macros for 12 to 16 cycles, in which the walker
makes six to eight reads, and it then waits on a full queue. The walker can
also finish a fill and find the next one held, because the packets ahead
still take the staging slots or the packet ring while their gaps wait behind
the egress debt of the incoming packets. The walker counts every cycle that
it loses while a channel holds data: each cycle on a full read queue, and
each cycle in which a fill could start, idle or after a last op of one
unit, but does not. It makes up each counted cycle later with a 16-byte op
that has no skip cycle after it. The count stops at 511, and it starts
again from zero whenever the walker is idle and no channel holds data,
since the engine has then caught up with its input. Writing the whole
buffer takes 256 cycles of row writes. In the testbench runs where the
engine keeps 8 bytes a cycle, the count peaks at 193, when a ring of 16
slots is filled from empty (run record Release 1.4, measured once with a
monitor that is not kept). It goes higher, up to its stop, only at 8 and
16-byte outgoing payloads and with four engines, where the start slots or
the buffer hold the engine below 8 bytes a cycle. An engine therefore keeps
8 bytes a cycle on average from incoming payloads of every size, one at a
time or several back to back, in one channel or in several.

A row write uses up to four macros and an engine read uses one, and every
payload byte is written once and read once. The buffer therefore carries at
most 32 bytes a cycle of repacketized payload, and only with every macro busy
in every cycle. Four engines do not reach it. The egress debt charges an
incoming TDM packet's beats although they never reach the egress, the FIFO
exit passes them and the engine packets one after the other, and a 1,024-byte
incoming payload holds every macro for 16 cycles in a row. Converting
1,024-byte to 256-byte payloads, four engines move 6.2 bytes a cycle each
(24.9 in all), while one, two and three move 8 each. A fifth engine adds 8
channels but no bandwidth.

Engine rate
~~~~~~~~~~~

An engine holds up to eight packets in flight in beat slots, and the
scheduler gives a waiting first beat the slot after a marker, so that the
engine reaches the bound that the start slots set at every payload size.

The bound comes from the slots. A slot comes every two cycles, and every
engine packet needs one for its marker. A one-beat engine packet is charged
two beats, which is exactly the two cycles of its slot, and a longer one is
charged its beats plus one, which its fill of 8 cycles or more covers. At
outgoing payloads of P bytes an engine on its own can therefore move at most
P/2 bytes a cycle, and the walker at most 8 on average, so the bound is
min(8, P/2): 4 bytes a cycle at 8-byte payloads and 8 from 16 bytes up. One
start every two cycles is 675 Mpps, above the 595 Mpps of the 400G line that
the egress feeds, so a higher engine packet rate would have no use at the
port.

The ring is refilled through the same ingress, and that costs slots too.
An incoming TDM packet is charged its beats like any other start, because
the scheduler learns only in S7 that a segment is repacketized, and its beats
take the ingress and the FIFO exit. A 256-byte incoming payload with its label
entry, control word and RTP header is five beats. While the ring is refilled
by such payloads, every 256 bytes out cost 512/P cycles of slots for the
markers and five cycles for the incoming packet, so the bound is

    rate = min(8, 256 / (512/P + 5)) bytes a cycle.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - payload P, bytes
     - beats of an engine packet
     - bound, ring draining
     - bound, ring refilled by 256-byte payloads
   * - 8
     - 1
     - 4
     - 3.71
   * - 16
     - 1
     - 8
     - 6.92
   * - 32
     - 1
     - 8
     - 8 (12.2 from the slots)
   * - 64, 104
     - 2
     - 8
     - 8
   * - 128 to 256
     - 3 to 5
     - 8
     - 8

The requirements' 8 bytes a cycle is therefore reached at every payload from
16 bytes while the ring drains, and from 32 bytes while it is refilled. At 8
and 16 bytes with refill, min(8, P/2) is not reachable while incoming and
engine packets share the slots. It would need an engine packet to leave
while the FIFO exit passes an incoming TDM packet to the buffer, which changes
the exit and the egress as well. This is listed as an open item.

The rate is measured at the egress, in the cycle of each engine packet's
first beat. One channel of the engine takes 256-byte incoming payloads into
a ring of 12 slots.

- Ring draining: nine incoming packets are sent back to back, and the window
  runs over the engine packets that leave from 24 cycles after the last of
  them has entered, less the first two and the last three.
- Ring refilled: one to four incoming packets are sent together whenever the
  ring has room for them. The first 32 engine packets fill the pipeline and
  are not counted, and the window is a whole number of refill rounds, at
  least 640 packets.
- Under one-cycle dips of ``out_ready`` (20% of the cycles low), the window
  opens and closes at packets that met no low cycle in the 8 cycles before
  their first beat, and the packet that closes it is counted in, because a
  dip can leave the egress one packet behind there. The slot part of the
  bound is scaled by the share of cycles in which ``out_ready`` was high,
  and the walker's 8 bytes a cycle is not, since from 32 bytes the staging
  slots absorb the dips. At 8 and 16 bytes they fill, and the walker then
  waits for them.
- A window of refills is a whole number of rounds: the packets in the least
  common multiple of the outgoing payload and the bytes that one round
  sends (256 for each incoming payload of the round).

The engine's parts are built as follows.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - part
     - design
     - reason
   * - staging areas
     - The fill area and the send area are each cut into four beat slots of
       64 bytes. A packet takes one slot up to 64 bytes of payload, two up to
       128 and all four above that, so up to eight short packets are in
       flight.
     - a one-beat packet never waits for a whole area
   * - packet ring
     - Eight entries keep the packets in fill order, each with its slots, its
       beats and its header (label entry, control word and RTP header, taken
       when the fill ends). A landed packet moves to the same slots of the
       send area once they are free.
     - each packet keeps the values of its own fill end
   * - gap request
     - The request may stay high across grants, and up to nine markers of an
       engine may be outstanding.
     - a marker can be asked for at every slot
   * - scheduler
     - A waiting first beat takes the slot after a marker, ahead of another
       marker, and the host slot goes ahead of markers.
     - without the first, the refill at 8-byte payloads waited 218 slots in
       a row; without the second, a host read waited 526 cycles while an
       engine sent 8-byte packets (design review)
   * - walker
     - The next fill starts in the cycle of a last op of one unit, and a fill
       may start on the slots of the entry that moves to the send area next.
       Those slots stay busy when that entry moves. The next channel is
       picked for both outcomes of a start, and the start selects one. A
       cycle lost to a full read queue or to a fill start that is held is
       made up by a 16-byte op without its skip cycle, for up to 511 lost
       cycles, counted from zero again once the engine is idle.
     - 13 units in 13 cycles at 104 bytes, 8.0 at 256 bytes; the kept slots
       after the design review; the two picks keep the pick out of the
       start's path; the made-up cycles keep 8.0 behind the row writes and
       the staging waits of long incoming payloads, one at a time or back
       to back, and for three engines side by side
   * - read queue
     - Six entries. An op of a channel that is cleared while it waits is
       marked and leaves at the head without a read.
     - each 256-byte payload of a back-to-back run leaves the queue one entry
       fuller, and four in a row need six; the marking keeps the clear out of
       the queue's shift, a path that would miss the clock
   * - header values
     - Taken when the fill's last read is granted, and each op carries the
       filler byte from the walker.
     - a disabling write that also changes the settings must not reach a
       packet that leaves whole (design review)

An engine packet goes through these steps. The channel is picked a cycle ahead
of its fill start. The walker then emits one op a cycle, with a skip cycle
after each 16-byte op, so a fill of n 8-byte units takes n cycles unless the
walker makes up lost cycles. An op leaves the read queue when the buffer
grants it, which row writes can hold back, and lands in the packet's staging
slots three cycles later. When the last op is granted, the header values are
taken and the packet may ask for its gap. The marker takes the next slot that
the scheduler gives it, runs down the header path, and at the FIFO exit the
egress takes the packet's beats from the send slots, one a cycle. At 8-byte
payloads in steady state a fill starts every two cycles, each in the slots
that the packet two places ahead has just left.

Host port and timestamp
-----------------------

The AHB-Lite slave runs on ``hclk`` and holds the interrupt registers, the
mutable-state write masks and the timestamp rate. Table and core register
accesses cross to ``core_clk`` by a four-phase request and acknowledge, with
address, data and mask held stable while the request is high, and
``ahb_hreadyout`` stays low until the acknowledge returns. A 39-bit entry is
written as two words, and writing the upper word commits it, so a packet
always sees a whole entry. A waiting access that meets a core reset ends with
an error response. The register map, error cases and reset outcomes are in
the interface document, sections Host port and Resets.

The RTP timestamp counter runs on ``ts_clk``. A 32-bit rate accumulator
decides in each cycle whether the count advances by one, so the count's Gray
code changes by at most one bit per ``ts_clk`` cycle. ``ts_sync`` clears the
accumulator phase and never loads the count. The Gray count crosses to
``core_clk`` through two-flop synchronizers, and its bits must arrive within
one ``core_clk`` period of each other, so that a sample is either the old
count or the new one. The core side accepts a sample equal to the last one
or one more, and any other step marks the timestamp invalid until enough
consistent samples have passed. The rate reaches ``ts_clk`` by a handshake of
its own, which runs again after every ``ts_clk`` reset. The rules are in the
interface document, section Timestamp.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 8 24 26 24

   * - macro
     - count
     - instances
     - contents
     - access
   * - ``fakeram7_2048x39``
     - 4
     - ``u_lookup.u_way[0..3]``
     - label ways: key, valid, context index, 2 parity bits
     - packet reads on odd edges, host on even edges
   * - ``fakeram7_2048x39``
     - 4
     - ``u_context.u_static[0..3]``
     - static context, two banks by context bit 11, each two macros wide
       (``lo`` and ``hi``, 78 bits)
     - packet reads on even edges, host on odd edges
   * - ``fakeram7_2048x39``
     - 2
     - ``u_context.u_mutable[0..1]``
     - mutable state, two banks by context bit 11
     - reads on even edges, writes on odd edges
   * - ``fakeram_256x128``
     - 4
     - ``u_repack.u_tdm_buffer.u_bank[0..3]``
     - TDM buffer, bytes 16m to 16m+15 of each 64-byte row in macro m
     - row writes first, engine reads of 16 bytes

Each macro sits behind a wrapper (``pws_sram_2048x39``,
``pws_sram_256x128``) whose address, enable and write-data registers are
placed next to the macro's pins. A request driven in cycle k is registered at
edge k, the macro latches it at edge k+1, and read data is valid in the cycle
after that edge only. The macro views are typical only, so timing derates
them by 10% and every macro figure in this document is an estimate.

Clocks and clock gating
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 30 40

   * - clock
     - period
     - source
     - clocks
   * - ``core_clk``
     - 740.7 ps
     - chip PLL
     - the datapath, tables, engines and the core side of every crossing
   * - ``hclk``
     - 2.5 ns
     - fabric, asynchronous
     - AHB-Lite slave and its registers
   * - ``ts_clk``
     - 8 ns
     - timing card, asynchronous
     - timestamp counter and rate receiver
   * - ``scan_clk``
     - 10 ns
     - tester
     - every scan flop, in shift only

Each functional clock first passes a scan clock mux (``pws_clock_mux``),
where ``scan_mode`` selects ``scan_clk``. The mux is one AND-OR cell of the
kit, instantiated in the wrapper. Synthesis had made it an OR-AND cell with
three devices in series, 47 ps at SS, out of the 70 ps that the insertion
budget gives the mux and the root gate together. The select is static in each mode, so the mux
needs no term against glitches. On ``core_clk`` a root clock gate
then feeds each group: ingress, lookup, context, packet FIFO, egress, table
port, buffer controller, and each engine, which makes ``7 + REPACK_ENGINES``
root gates. Below the root gates only the FIFO rows and the engine staging
rows have gates of their own. ``hclk`` and ``ts_clk`` clock small domains and
are not gated. Every gate is an integrated clock gate behind
``pws_clock_gate``, with its test enable on ``scan_en``, so that every gate is
open in shift.

Each root gate is enabled by a busy register placed beside it on the
ungated root. The register takes the OR of the group's busy term and the
domain's reset-active signal. The busy term is the OR of the group's input
valid and every valid or pending bit inside the group, such as a beat held in
S9 to S11, a pending mutable write or a finished engine packet. The busy
term must be one cycle ahead: if a group's flops must load at edge n,
including the edge that clears a stage's last valid bit, the term must be
high in the cycle that ends at edge n-1. The busy register captures it at
that edge and the gate's latch passes edge n. A gate therefore stays open
until its group has emptied, and a synchronous reset reaches every flop.
Because the ingress group sees ``in_valid`` only through its busy register,
``in_ready`` is never high in a cycle whose closing edge the ingress gate
does not pass.

The slot bit, the busy registers, the debt counter, the reset logic and
every synchronizer stay on the ungated branch. At idle, with the tables
programmed and no traffic, only that branch, the short trunk up to the root
gates, and the small ``hclk`` and ``ts_clk`` domains are clocked. This is what
keeps idle standard-cell power within its limit, since the line card counts
provisioned but idle ports.

Resets
------

Each reset asserts asynchronously and is released through a two-flop
synchronizer (``pws_reset_sync``) in its own domain. The synchronizer's
output, reset-active, is used for one thing only: to refuse transfers at the
domain's ports from the moment of assertion (``in_ready`` and ``out_valid``
low for the core, ``ahb_hreadyout`` low for the host). All logic takes a
synchronous reset from a plain register fed by reset-active, so both reset
edges are timed like any other path. If the assertion reached the logic
asynchronously, the two write enables of a static-context commit could see
it on either side of the same edge, and one half would be written without the
other. A port refuses transfers until the registered reset has fallen too, so
that it never accepts a transfer while the logic behind it is in reset.

Only the synchronizers use asynchronous flops, because ASAP7 has no scan flop
with an asynchronous reset, and ``scan_mode`` holds them released.
``core_rst_n`` also passes a synchronizer on ``hclk``, so that the host port
sees the core in reset.

A reset of one domain alone leaves the other domains running. What each
reset clears, and what the other domains see, is given in the interface
document, section Resets. The minimum lengths given there follow from the
counts below. The first edge after an asynchronous assertion may come too
soon to capture it, so every count allows one extra edge.

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - reset
     - what the reset must cover
     - edges
   * - ``core_rst_n``
     - The registered reset and the busy registers take reset-active
       (2 edges), and the root gates pass the edge that clears the core
       logic (1 edge).
     - 3 ``core_clk``
   * -
     - The host port registers the core reset and drops a waiting request
       within 2 ``hclk`` edges (5.0 ns, 6.75 ``core_clk`` cycles). The drop
       then passes the core's two-flop request synchronizer and the edge
       register behind it (3 edges), so that the core leaves reset with the
       request seen low and never performs an abandoned access.
     - 10 ``core_clk``
   * - ``hresetn``
     - The registered reset takes reset-active (2 edges) and clears the port
       (1 edge).
     - 3 ``hclk``
   * -
     - A core access in flight drops its request at that edge. The core sees
       the drop after 3 edges and lowers its acknowledge at the next (about
       3 ns, 1.2 ``hclk`` cycles), and the acknowledge passes the port's
       two-flop synchronizer (2 edges). The port then leaves reset with the
       handshake idle on both sides.
     - 7 ``hclk``
   * - ``ts_rst_n``
     - The registered reset takes reset-active (2 edges) and clears the
       counter, accumulator and rate (1 edge). The host side sees the timing
       reset through its own synchronizer within 2 ``hclk`` edges (5 ns),
       inside the first ``ts_clk`` cycle.
     - 3 ``ts_clk``

The interface document sets 16 ``core_clk`` cycles, 8 ``hclk`` cycles and
8 ``ts_clk`` cycles. The core figure leaves six cycles of margin over the
ten needed, and still covers an ``hclk`` as slow as about 210 MHz
(16 cycles are 11.85 ns, of which 9.6 ns cover two ``hclk`` periods). The
host figure leaves one cycle of margin. The timing figure is a round margin
over three edges, and costs the timing card nothing.

Test
----

There are 18 scan chains. Chains 0 to 15 hold the ``core_clk`` flops,
chain 16 the ``hclk`` flops and chain 17 the ``ts_clk`` flops, on
``scan_in[k]`` and ``scan_out[k]``. Each chain stays within one clock tree,
so no chain needs a lockup latch. The 16 core chains are balanced in length.
Chains are stitched by location after the first global placement, and no
chain ends on a synchronizer's first stage. ASAP7's scan flop has only an
inverted output, so the data inverts along a chain. The reset
synchronizers are not scanned.

In ``shift`` the constraints hold ``scan_mode`` and ``scan_en`` at 1 and time
``scan_clk`` alone at 100 MHz. ``scan_mode`` routes ``scan_clk`` through all
three clock muxes and holds the reset synchronizers released, and
``scan_en`` opens every clock gate. In ``func`` both are held at 0. A shift simulation through every chain on the final
netlist checks the stitching.

While ``scan_mode`` is 1, every flop of the three trees is clocked by the
rising edge of ``scan_clk`` alone, and ``core_clk``, ``hclk`` and ``ts_clk``
have no effect, so every output changes only after a rising ``scan_clk``
edge. The ``host_meet`` run checks this at the core and host ports in shift
(``scan_en`` at 1) with the functional clocks still running.

With ``scan_mode`` at 1 and ``scan_en`` at 0 (capture) the slice works as in
functional operation, except that ``scan_clk`` clocks all three domains and
the reset pins have no effect. The ``ts_clk`` domain has no port, so the same
run powers the slice up, enters capture and reads ``TS_NOW`` over the host
port with ``TS_RATE`` at 0xFFFFFFFF, which makes the count step once per edge
of the clock that drives it. With ``ts_clk`` at 125 MHz and ``scan_clk`` at
100 MHz, and across a stop of ``scan_clk``, the count must follow the
``scan_clk`` edges alone. Register accesses need capture, since in shift the
flops of the netlist form the chains. The slice's test uses capture for
nothing else.

Floorplan
---------

The core is a rectangle 1.4 times as wide as it is tall, sized so that
standard cells (synthesized, with scan flops and taps) and macros fill 63%
of it. The plan's estimate below set the early floorplan. At RTL freeze the
outline was set from the frozen netlist (15,401.5 um2 of cells with flops at
their scan twin's area, 39,487.7 um2 of macros and about 370 um2 of taps) and
is now fixed in the floorplan script as 927 rows of 6,489 sites.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - plan's estimate
     - frozen outline
   * - 10 x ``fakeram7_2048x39``, 20.33 x 166.6 um
     - 33,869.8 um2
     - 33,869.8 um2
   * - 4 x ``fakeram_256x128``, 16.72 x 84 um
     - 5,617.9 um2
     - 5,617.9 um2
   * - standard cells and taps
     - 13,300 um2
     - 15,782.6 um2
   * - core at 63%
     - 83,790 um2
     - 87,702.6 um2 (63.02% filled)
   * - core, width x height
     - 342 x 245 um
     - 350.406 x 250.290 um (6,489 sites of 0.054 um, 927 rows of 0.27 um)
   * - die, with a 1.08 um margin
     - n/a
     - 352.566 x 252.450 um, 89,005 um2

The macros alone take 45% of the core. Outside them the cells see a
placement density of only about a third, which leaves room for the 512-bit
buses.

The 14 macros stand in one row along the north edge in data-flow order from
west to east: label ways, static context, mutable state, then the TDM buffer
as two columns of two stacked 84-um macros (168 um tall). A macro's pins all
lie on its west edge on M4, with read data at the bottom, write data above
it, then address and controls, and the clock at the top. Macros are placed in
facing pairs, MY on the left and R0 on the right, so that each pair's pins
open into a common 10-um channel and the back sides abut.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - pair, west to east
     - instances
     - channel holds
   * - label ways 0 and 1
     - ``u_way[0]`` MY, ``u_way[1]`` R0
     - address registers
   * - label ways 2 and 3
     - ``u_way[2]`` MY, ``u_way[3]`` R0
     - address registers
   * - static context, bank 0
     - ``u_static[0]`` MY, ``u_static[1]`` R0
     - address and staging registers
   * - static context, bank 1
     - ``u_static[2]`` MY, ``u_static[3]`` R0
     - address and staging registers
   * - mutable state
     - ``u_mutable[0]`` MY, ``u_mutable[1]`` R0
     - the whole read-modify-write loop
   * - TDM buffer
     - ``u_bank[0..1]`` MY, ``u_bank[2..3]`` R0
     - address and write registers

The row is 10 x 20.33 + 2 x 16.72 + 6 x 10 = 296.7 um wide. On the 350.4-um
core that leaves 26.8 um at each end, and at least 15 um must stay free at the
west and east edges for the ingress and egress registers and their pins.
Every macro's bottom edge lies on one line, 168 um below the north edge, so
the read-data pins line up over the logic. The 1.4 um left above the shorter
macros is blocked for placement, because rows that short would get no taps.
Below the row the logic strip is 250.3 - 168 = 82.3 um tall.

The mutable-state channel holds the whole loop of the segment-context stage.
Label compare and static-context select sit in the strip under their
macros. The packet FIFO runs along the middle of the south strip, the engines
and egress merge take the east end under the TDM columns, and the host port
and timestamp logic sit by their pins in the south-west. Ingress pins spread
over the west edge on M4 and M6, egress pins over the east edge on the same
layers, and the host, timing, clock and test pins over the south edge on M5
and M7.

The row and its two 15-um strips need a core at least 326.7 um wide. At
1.4:1 and 63% that needs a core of 76,260 um2, which the cells reach at
about 8,550 um2. The floorplan check fails if a smaller cell area, such as
that of a low engine count, makes the outline too narrow for the row.

Power grid and IR drop
----------------------

Signals route on M1 to M7, and M8 and M9 carry only power.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - layers
     - use
   * - M1, M2
     - cell rails
   * - M5, M6
     - straps over the logic; the M5 straps also cross the macros and
       reach their M4 supply pins
   * - M8, M9
     - mesh, which is the block's supply pins; each rail has a strap every
       50 um on each layer, the two rails 25 um apart

Static drop must stay within 3% of the supply on each rail. The analysis uses
4 mW for each 2048x39 macro and 6 mW for each 256x128 macro (64 mW in all,
drawn along the north row) and the cell power of the sustained workload, and
it feeds each rail at bump sites 50 um apart on the mesh. The bump pitch and
the share of the limit that the chip's top level takes are given in the
integration notes. We aim at 2% in the block, so that the top's own drop
between a bump and the block's pins can take the remaining 1%.

Clock tree and scheduled offsets
--------------------------------

The ``core_clk`` pin is in the middle of the south edge. The scan mux and the
root gates are placed together beside it, with their busy registers, and the
tree runs from there in trunks on M6 and M7 with strong low-Vt buffers. The
farthest registers are about 420 um away (the north-west and north-east
corners), so insertion delay is the tree's tightest limit.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - part of the path, at SS
     - budget
   * - scan mux and root gate
     - 70 ps
   * - trunk to the farthest region
     - 170 ps
   * - local tree
     - 100 ps
   * - row gate (FIFO and staging rows only)
     - 40 ps
   * - insertion
     - 380 ps at most

Skew within ``core_clk`` must stay within 60 ps, outside the scheduled
offsets. Branches without a row gate are balanced against those with one.

The macros' clock pins are at the north end of the channels. Every macro is
clocked early by a scheduled offset of at most 100 ps. The offset gives the
read path time, and it covers the macros' 50 ps hold on their address and
data pins, which are driven by registers a few microns away. An offset shrinks
with the tree's delays at the fast corner, so a few hold buffers may still be
needed there. The ingress and egress registers take no offset.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - macros
     - path served
     - planned offset
   * - label ways
     - S3 read data to the S4 compare and select registers
     - up to 100 ps early
   * - static context
     - S6 read data to the S7 bank-select registers
     - up to 100 ps early
   * - mutable state
     - S6 read data through bank select, bypass and sequence compare to
       the S7 registers
     - up to 100 ps early
   * - TDM buffer
     - read data to the engines' read registers
     - up to 100 ps early

Each offset actually built is listed in the clock-tree run record with its
path and its slack before and after.

Threshold voltages
------------------

Logic is synthesized in RVT and LVT, and the flops are RVT. SLVT is kept for
the clock trunks and for late timing repair, and must stay at or below 25%
of cells for the line card's leakage budget. Leakage at idle counts against
the idle power limit, so Vt is swapped back by slack where timing allows.

Timing budgets
--------------

The budgets below are at SS with 5% OCV, early and late, and 22 ps of setup
uncertainty. A scan flop's clock-to-output is about 90 ps and its setup about
37 ps in RVT. About 150 ps of each register's clock path is not common to the
launch and capture paths, so the clock OCV takes about 15 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - path
     - budget
   * - register to register
     - 740.7 - 37 - 22 - 15 = 666.7 ps for clock-to-output, logic and wire,
       all derated by 5%, so 666.7 / 1.05 - 90 = about 545 ps for logic and
       wire. At 40 to 55 ps per loaded RVT gate that is 10 to 13 gates.
   * - macro read
     - 218 ps of clock-to-output plus the 10% derate is 240 ps. That leaves
       740.7 - 240 - 37 - 22 - 15 = about 425 ps before the derate of the
       logic, and the scheduled offset adds up to 100 ps. The return cycle
       holds only compare and select.
   * - ingress input
     - 740.7 - 330 - 37 - 22 = 351.7 ps from the pin. The register may sit
       30 ps before the mean arrival, so about 320 ps, or 305 ps after the
       derate, remain for the input buffer and wire.
   * - egress output
     - 740.7 - 300 - 22 = 418.7 ps from the clock, less 30 ps because the
       register may sit that much after the mean arrival. With the
       clock-to-output, all derated, 388.7 / 1.05 - 90 = about 280 ps remain
       for the wire and output buffer.
   * - host input and output
     - 2,500 - 1,250 = 1,250 ps, less setup or clock-to-output and
       uncertainty, so about 1,190 ps in and 1,140 ps out.
   * - timing-card sync
     - 8,000 - 4,400 = 3,600 ps, counted from the ``ts_clk`` pin, so the
       small ``ts_clk`` tree's insertion adds to setup and the same amount
       of delay is needed on ``ts_sync`` for hold.

Port budgets count from the mean clock arrival of the block's registers, so
the insertion delay cancels. The ingress and egress registers stay at their
edges, inside sign-off's window around the mean arrival (5% of the period or
30 ps on ASAP7). The ingress registers are best placed at or before the mean,
which keeps the hold check of their zero minimum input delay free of buffers.

Constraints
-----------

The constraints are in ps and fF, arranged by clock and interface, one file
for each mode.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - mode
     - clocks
     - held by case analysis
   * - ``func``
     - ``core_clk`` 740.7 ps, ``hclk`` 2,500 ps, ``ts_clk`` 8,000 ps
     - ``scan_mode`` = 0, ``scan_en`` = 0
   * - ``shift``
     - ``scan_clk`` 10,000 ps, which reaches all three trees
     - ``scan_mode`` = 1, ``scan_en`` = 1

Both modes set 22 ps of setup and 8 ps of hold uncertainty on every clock,
derates of 5% early and late on cells and nets, and a further 10% on the
SRAM macros, whose views are typical only. Every input is driven by a
``BUFx4_ASAP7_75t_R`` and every output sees 4 fF. Port delays are set against
the mean clock arrival, except that of ``ts_sync``, which counts from the
``ts_clk`` pin. There are no multicycle paths, and no false path within a
clock domain.

The last hold repair, on the routed block, works against 14 ps of hold
uncertainty in place of the SDC's 8, so that every end keeps about 6 ps of
hold at FF beyond what the block's own sign-off asks. Flat timing of a chip
that holds the block can read hold inside a block 4 to 6 ps worse than the
block alone, and the reserve is meant for that.

Every exception has its reason:

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - exception
     - mode
     - reason
   * - ``scan_mode``, ``scan_en`` held at 0
     - ``func``
     - Functional operation. The muxes pass the functional clocks, the
       reset synchronizers work, and every scan flop takes its D input.
   * - ``scan_mode``, ``scan_en`` held at 1
     - ``shift``
     - Shift only. ``scan_clk`` clocks every tree, every gate is open, and
       every scan flop takes its scan input.
   * - bound of one period of the domain's clock, without clock latency,
       and no hold check, from ``core_rst_n``, ``hresetn`` and ``ts_rst_n``
     - ``func``
     - The resets assert asynchronously into the synchronizers' clear pins,
       and the synchronizers absorb the release edge. The bound keeps the
       paths to the synchronizers, and from them to the refused ports,
       within one cycle. ``core_rst_n`` also
       reaches the ``hclk`` synchronizer under the same bound.
   * - 740.7 ps bound, without clock latency, and no hold check, between
       ``hclk`` and ``core_clk`` both ways
     - ``func``
     - Requests and acknowledges enter two-flop synchronizers, and the
       address, data and read data are held stable by the handshake.
   * - 740.7 ps bound, without clock latency, and no hold check, from
       ``ts_clk`` to ``core_clk``
     - ``func``
     - The Gray count enters two-flop synchronizers. The bound keeps the
       bits' arrivals within one ``core_clk`` period of each other. The
       spread of the ``ts_clk`` launch edges is not in the bound and is
       measured on the final layout.
   * - 2,500 ps bound, without clock latency, and no hold check, between
       ``hclk`` and ``ts_clk`` both ways
     - ``func``
     - Rate handshake, with the rate held stable while the request toggles.

No clock groups are set, because they would remove the bounds above.

The specification's limits set budgets for ``in_*`` inputs, ``out_*``
outputs, ``ahb_*`` and ``ts_sync``. The ports that the limits do not cover
have these budgets in the constraints:

.. list-table::
   :header-rows: 1
   :widths: 24 10 22 44

   * - port
     - mode
     - budget, ps
     - reason
   * - ``in_ready``
     - ``func``
     - output, max 300, min 0, ``core_clk``
     - goes back to the parser with the ingress bus, so it takes the
       egress bus's output budget
   * - ``out_ready``
     - ``func``
     - input, max 330, min 0, ``core_clk``
     - comes from the traffic manager, which sits as close as the parser
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``func``
     - max 370, min 0, ``core_clk``
     - a scan port follows its chain's end flop, so it gets half a period
       each way
   * - ``scan_in[16]``, ``scan_out[16]``
     - ``func``
     - max 1,250, min 0, ``hclk``
     - half an ``hclk`` period
   * - ``scan_in[17]``, ``scan_out[17]``
     - ``func``
     - max 4,000, min 0, ``ts_clk``
     - half a ``ts_clk`` period
   * - ``scan_in[17:0]``, ``scan_out[17:0]``
     - ``shift``
     - max 4,000, min 0, ``scan_clk``
     - the tester drives and strobes at 40% of the shift period
   * - ``core_rst_n``, ``hresetn``, ``ts_rst_n``
     - ``func``
     - bound 740.7, 2,500, 8,000
     - asynchronous, as in the exceptions above
   * - ``scan_mode``, ``scan_en``
     - both
     - constant
     - held by case analysis

Size
----

The estimate is by unit, in cells after synthesis with scan flops. An engine
with one staging area was estimated at 9,000 cells. The second staging area
adds about 2,200 flops and their read mux, which makes about 11,000.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - unit
     - cells (estimate)
   * - ingress register and header extractor
     - 2,500
   * - label hash and four-way lookup
     - 1,500
   * - segment-context stage
     - 2,000
   * - packet FIFO, 16 rows of 584 bits, and descriptor queue
     - 20,000
   * - header rewrite and egress merge, with the skid register
     - 8,000
   * - TDM buffer controller (payload rotator, rings, admission, read
       arbitration)
     - 9,000
   * - repacketizer engines, 4 of about 11,000
     - 44,000
   * - host port, counters, timestamp, crossings
     - 5,000
   * - clocking, resets, test
     - 500
   * - total at 4 engines
     - 92,500

First synthesis (runs 1 to 3 of the run table) replaced the estimate. With
four engines the slice came to 128,180 cells, 82,728 of them in the
repacketizer: an engine is about 16,400 cells and the buffer controller
13,000 to 14,000, because of the two staging areas and the channel
registers. Set within 1 to 5, ``REPACK_ENGINES`` = 1 comes nearest 80,000
cells, and the design is off the planned size by about 6,000 cells with it.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - unit, first synthesis with one engine
     - cells
   * - ingress register and header extractor
     - 1,398
   * - label hash and four-way lookup
     - 1,465
   * - segment-context stage
     - 2,387
   * - packet FIFO and descriptor queue
     - 21,496
   * - header rewrite and egress
     - 9,222
   * - repacketizer, buffer controller and one engine
     - 30,400
   * - host port, table port, timestamp and receiver
     - 4,141
   * - clocking and top-level buffers
     - 3,629
   * - total
     - 74,138

With two engines the count is about 92,000 and with three about 108,000.
One engine limits repacketized TDM to 8 bytes a cycle and eight channels.
The engine's beat slots and packet ring bring the slice with one engine to
79,964 synthesized cells (run 26).
The outline follows from the measured cell area (section Floorplan).

Targets
-------

These are the specification's limits. Measured results are kept in the
README's table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - target
     - limit
     - measured by
   * - setup slack, ``func`` and ``shift``, SS with 5% OCV
     - 0 or more
     - sign-off timing
   * - hold slack, ``func`` and ``shift``, SS and FF
     - 0 or more
     - sign-off timing
   * - ``core_clk`` skew outside scheduled offsets
     - 60 ps at most
     - sign-off timing and the clock-tree report
   * - each scheduled offset
     - 100 ps at most, recorded with its path
     - clock-tree run record
   * - insertion delay
     - 380 ps at most
     - sign-off timing
   * - hold buffers
     - under 7% of cell area
     - project script on the final layout
   * - SLVT cells
     - 25% of cells at most
     - project script on the final netlist
   * - standard-cell power at idle
     - 15% of full load at most
     - project script, from testbench activity
   * - Gray bus skew into ``core_clk``
     - one ``core_clk`` period (740.7 ps) at most
     - project script on the final layout
   * - static IR drop
     - 3% per rail
     - sign-off power grid check
   * - port budgets
     - as in section Constraints
     - sign-off timing
   * - throughput and latency
     - as in the interface document, section Latency and rate
     - testbench, sustained workload
