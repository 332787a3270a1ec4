Engine rate at small outgoing payloads
======================================

The bench run ``engine_small`` keeps one channel of engine 0 busy and measures
how fast its packets leave. The channel takes 256-byte incoming payloads into
a ring of 12 slots. The testbench sends the next incoming packet whenever at
most eight slots of payload are waiting, so the engine never runs dry and the
ring never refuses a packet. The rate is taken at the egress over 160 engine
packets, after the first 16. It is asserted at 8-byte outgoing payloads, the
smallest that the interface allows, against the 8 bytes a cycle that every
engine must move, and it is printed for 16, 32, 64 and 104 bytes.

::

  $ make bench BENCH_THREADS=3
  test=engine_rate    pass  0.1 s  FIGURE engine_bytes_per_cycle 8.6250 FIGURE engine_payload_bytes_per_cycle 8.0000
  test=engine_small   FAIL  0.2 s  FIGURE engine_8_payload_bytes_per_cycle 1.4884 FIGURE engine_16_payload_bytes_per_cycle 2.9224
                                   FIGURE engine_32_payload_bytes_per_cycle 5.2245 FIGURE engine_64_payload_bytes_per_cycle 5.5652
                                   FIGURE engine_104_payload_bytes_per_cycle 7.2035

  $ build/tb/obj/pws_tb +test=engine_small +period_ns=0.7407
  BENCH ERROR 4296.8 ns: an engine moved 1.49 payload bytes per cycle at 8-byte payloads, expected 8

Every other run passes. The column without refill comes from a copy of the run
with a probe on the engine, which fills the ring first and then stops sending,
so that no row write competes with the engine's reads. That copy is not kept.
The 256-byte figure without refill is the ``engine_rate`` run.

Payload bytes a cycle, with the ring refilled as in the run and without:

======= ===== ======= ========= ==========================================
payload beats refill  no refill bound
======= ===== ======= ========= ==========================================
8       1     1.49    1.50      3 packets in flight, 16-cycle loop
16      1     2.92    3.01      the same loop
32      1     5.22    5.37      the same loop, 4 cycles of fill
64      2     5.57    5.82      2 packets in flight, 22-cycle loop
104     2     7.20    7.43      13 units of fill take 14 cycles
128     3     7.53    8.00      row writes delay the reads
256     5     7.53    8.00      row writes delay the reads
======= ===== ======= ========= ==========================================

Cause
-----

At 8 bytes every packet is a single beat, and each needs a marker of its own.
A packet can wait in three places: the fill area, the send area and the output
register in ``pws_repack``. The probe shows the same loop for every packet:

===== ==============================================================
cycle event
===== ==============================================================
0     fill starts, the previous fill moves to the send area
1     the walker issues its single 8-byte read
2     the read is granted
3     the read is on its way with its fill-end flag, so the engine
      asks for its gap
4     ``gap_req`` is high in a slot cycle and the marker takes the slot
5     the slot is granted (``gap_ack``) and the marker enters S0
14    the marker reaches the FIFO exit and the egress takes the beat
15    the output register loads the send area's packet
16    the fill area moves to the send area and the next fill starts
===== ==============================================================

Three packets therefore leave every 16 cycles, 24 bytes in 16 cycles. More
staging areas or more gap requests in flight would not reach 8 bytes a cycle
at this size on their own, because three more limits sit below it and the
egress leaves no margin. The ingress takes at most one marker every two cycles
(4 bytes a cycle with one packet to a gap). ``gap_req`` is registered and stays
low for a cycle after each ``gap_ack``, so the markers come at most one every
four cycles (2 bytes a cycle). A fill of one unit costs the walker two cycles
(4 bytes a cycle). The egress carries one packet a beat, so 8 bytes a cycle at
this size needs every egress beat, with no plain packet and no other engine in
between. The ingress side also needs incoming payloads of 16 bytes or more,
since a start comes at most every two cycles.

From 64 bytes a packet has two beats and cannot wait whole in the output
register, so only two packets are in flight. The fill takes 8 cycles, the
egress takes the first beat about 13 cycles after the last read and the second
beat a cycle later, so two packets take 22 cycles (5.8 bytes a cycle). The
specification's estimate of 10.5 cycles for 64 bytes is close, but its claim
of 8 bytes a cycle from about 104 bytes is not met. At 104 bytes the walker
limits the rate: reads of two units are followed by a free cycle, the odd last
unit is read alone, and the next fill starts a cycle later, so 13 units take
14 cycles (7.43 bytes a cycle). Without refill, 8 bytes a cycle is reached
from 112 bytes at even unit counts. While the ring is being refilled, the row
writes of each 256-byte payload take the macros for four to five cycles, and
the engine's two-entry read queue covers only part of that, which leaves
7.53 bytes a cycle even at 256 bytes.

Proposed change
---------------

Several small packets should go out behind one gap. For outgoing payloads of
8, 16 and 32 bytes, a fill would take as many payloads of the channel as fit
in the 256-byte staging area (32 packets at 8 bytes), and the engine would ask
for one gap of that many beats. The egress would then take the packets back to
back, each beat holding its own label entry, control word and RTP header with
``tx_next`` advanced once per packet. A marker every 32 cycles is then far
below the ingress and ``gap_req`` limits. At 8 bytes the beats out take as
long as the fill, so with two staging areas a batch still leaves only every
38 cycles or so (6.7 bytes a cycle). A third staging area brings that to one
batch every 32 cycles, which is 8 bytes a cycle. Batches alone are enough at
16 and 32 bytes. With the third area, 64 and 104 bytes are bound by the fill
alone, and at 104 bytes the walker must also start the next fill in the cycle
of an odd last unit. A third entry in the engine's read queue would be worth
a try against the row writes.

The interface document would need to say how a batch is stamped (one RTP
timestamp for the batch, or one for each packet) and how many beats a gap may
hold.

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - part
     - cells
     - area um2
   * - third staging area, 2,200 scan flops
     - 2,200
     - 800
   * - its beat select into the output register
     - 800
     - 100
   * - batch control, per-packet header, 6-bit beat counts in ingress,
       repack and egress
     - 900
     - 140
   * - walker start on an odd last unit
     - 20
     - 5
   * - total, synthesized
     - about 3,900
     - about 1,050
   * - total after layout, which now adds a fifth
     -
     - about 1,250

The frozen core is 350.4 x 250.3 = 87,705 um2 and started at 63%. The change
would move the starting utilization to about 64.2% and the routed one from
65.4% to about 66.8%, and the cell count from 76,053 to about 80,000
synthesized. A cheaper variant, which splits each staging area into two
halves of 128 bytes for small payloads instead of adding a third area, needs
no new payload flops but about 1,000 cells of header registers and control.
It has not been worked through.

Attempt at the cause
--------------------

The proposal was built in a copy of the repository and not taken into the
frozen RTL. A fill of outgoing payloads of 128 bytes or less takes
floor(256/out_payload) packets behind one gap when the ring holds 256 bytes,
with every packet of the batch stamped at the end of the fill and the gap
holding at most 32 beats. A third staging area sits between fill and send,
the read queue has three entries, up to three markers per engine may be
outstanding, and the egress stays on the engine until the batch's last beat.
The run's assertion was kept, and ``engine_small`` was folded into
``engine_rate``, so that the bench kept twelve runs.

=========== ========== =================================================
payload     frozen     attempt, over the run's 160-packet window
=========== ========== =================================================
8           1.49       8.00 (6.53 over 960 packets)
16          2.92       6.53
32          5.22       6.53
64          5.57       8.00
104         7.20       8.00
=========== ========== =================================================

All twelve runs passed in the copy, and ``make xcheck`` passed. Synthesis gave
80,958 cells (76,053 frozen), 2,475 more registers and 1,146 um2 more area.
No layout, equivalence check or sign-off group was run on it.

The attempt does not keep 8 bytes a cycle at small payloads. Over 960 packets
the 8-byte rate falls to 6.53, because the 256-byte incoming packets that
refill the ring pass the same packet-FIFO exit as the engine's beats: at
8-byte payloads every egress beat carries 8 payload bytes, so 8 bytes a cycle
would need every exit cycle for engine beats and none for the packets that
feed them. The 16 and 32-byte batches use 32 egress cycles just as the 8-byte
ones do, since the send area moves one unit a cycle between packets. Its
margins were also argued rather than shown: the marker charge that keeps the
``mixed`` run within its latency rests on a rule that failed in two simpler
forms, and no run resets or clears an engine in the middle of a batch.

The frozen RTL is therefore kept, and the run stays in the testbench as a
listed miss with its figure of 1.49 bytes a cycle. The specification's
statement that an engine keeps 8 bytes a cycle from about 104 bytes is not
met either (7.20 with refill).

Where the run stands
--------------------

Sign-off allows one list of open items, ``signoff/pending``, and refuses a run
with a second one, so the miss is listed there. In the design's own list of
runs, a thirteenth run fails sign-off's design check (twelve at most), and a
failing run in that list stops the coverage and mutant checks, which need
every run to pass before they judge anything.

Engine rate while the ring is refilled
--------------------------------------

At 128 and 256-byte outgoing payloads an engine kept 8 bytes a cycle only
while its ring drained. While the ring was refilled it lost two cycles at
every incoming 256-byte payload, 256 bytes every 34 cycles (7.53 bytes a
cycle). The ``engine_rate`` run now measures this. After the drain and wrap
steps it sets channel 0 to 128-byte and channel 1 to 256-byte outgoing
payloads on rings of 12 slots and keeps each refilled in two ways: one
incoming packet whenever the ring has room for one, as ``engine_small`` does,
and two back to back whenever it has room for two. The rate is taken at the
egress over 400 engine packets after the first 32, and the run fails below
8.0 in any of the four cases.

A probe on the engine (a copy of the RTL and testbench in the build folder,
not kept) shows the cause. The walker puts a 16-byte read into the engine's
queue every other cycle. The four row writes of an incoming payload take
every macro for four cycles (``row_write`` below), and reads wait behind
them. With two entries the queue filled and the walker waited for two cycles,
which it cannot make up, since it never goes faster than 8 bytes a cycle.

::

  cycle  row_write  queue  read_grant  emit
  13920  0000       0      -           1
  13921  1111       1      0           0    (skip)
  13922  1111       1      0           1
  13923  1111       2      0           0    (skip)
  13924  1111       2      0           0    queue full
  13925  0000       2      1           0    queue full, the pop counts next cycle
  13926  0000       1      1           1
  13927  0000       1      1           0    (skip)

A third entry covered a single payload. Two incoming packets sent together
reach the buffer as four row writes, two free cycles and four more. The probe
counted this in the paired steps: every write burst is four cycles long, and
115 of the 223 gaps between bursts at 128 bytes (223 of 439 at 256 bytes) are
two cycles, the others between pairs. The two free cycles give the queue two
pops against one new read, so it enters the second burst one entry fuller
than the first, and with three entries the walker again waited two cycles
at every pair (512 bytes in 66 cycles, 7.76 bytes a cycle):

::

  cycle  row_write  queue  read_grant  emit
  45042  1111       1      0           0    (skip)
  45043  1111       1      0           1
  45044  1111       2      0           0    (skip)
  45045  1111       2      0           1
  45046  0000       3      1           0    (skip)
  45047  0000       2      1           1
  45048  1111       2      0           0    (skip)
  45049  1111       2      0           1
  45050  1111       3      0           0    (skip)
  45051  1111       3      0           0    queue full
  45052  0000       3      1           0    queue full, the pop counts next cycle
  45053  0000       2      1           1

The queue now has four entries (``QUEUE_DEPTH`` in ``pws_repack_engine``).
In the same pair it reaches four in the walker's skip cycle after the second
burst and never stops the walker, and the pairs come every 64 cycles. The
walker still tests a registered count, so nothing new sits between the read
grant and the walker, and the landing check that holds a new fill back looks
at every entry. The probe counted no walker stall in the measured part of any
of the four steps with four entries. The stalls it did count (7 to 9 a step)
fall in the first ring fill, where nine incoming packets arrive back to back,
inside the 32 packets that are not measured.

=========================================== ========= ========= ========
payload bytes a cycle, queue entries        two       three     four
=========================================== ========= ========= ========
256, drained (``engine_rate``)              8.0000    8.0000    8.0000
128, refilled singly (``engine_rate``)      7.5294    8.0000    8.0000
256, refilled singly (``engine_rate``)      7.5294    8.0000    8.0000
128, refilled in pairs (``engine_rate``)              7.7576    8.0000
256, refilled in pairs (``engine_rate``)              7.7576    8.0000
104, refilled (``engine_small``)            7.2035    7.4286    7.4286
64, refilled (``engine_small``)             5.5652    5.5652    5.5652
8, refilled (``engine_small``)              1.4884    1.4884    1.4884
=========================================== ========= ========= ========

::

  $ make bench BENCH_THREADS=3
  test=engine_rate    pass  0.5 s  FIGURE engine_bytes_per_cycle 8.6250 FIGURE engine_payload_bytes_per_cycle 8.0000
                                   FIGURE engine_128_refilled_payload_bytes_per_cycle 8.0000
                                   FIGURE engine_256_refilled_payload_bytes_per_cycle 8.0000
                                   FIGURE engine_128_paired_payload_bytes_per_cycle 8.0000
                                   FIGURE engine_256_paired_payload_bytes_per_cycle 8.0000

With three entries the same run fails:

::

  BENCH ERROR 27051.8 ns: an engine moved 7.7576 payload bytes per cycle at 128-byte payloads while refilled in pairs, expected 8
  BENCH ERROR 37861.7 ns: an engine moved 7.7576 payload bytes per cycle at 256-byte payloads while refilled in pairs, expected 8

At 104 bytes the refill no longer costs anything, and the walker's own limit
of 13 units in 14 cycles remains. The fill start in the cycle of an odd last
unit was not built. It would have to take the read position of the ending
fill when the same channel starts again, and it would put the walker's
arithmetic in front of ``start``.

Every other run passes, ``make xcheck`` passes, and ``make bench-misses``
fails as before with ``engine_small`` at 1.49 bytes a cycle and the random
seeds 115, 132 and 7 (plain packets at 13 and 14 cycles). Synthesis gives
76,744 cells, against 76,476 with three entries and 76,053 with two, from
the same script. Against two entries that is 47 more registers and 62 um2
more area (``u_repack`` 31,359 cells against 30,862).

The worst slack by ideal clocks is -263 ps, against -107 ps with three
entries and -158 ps with two, and the layout estimate meets the clock with
0 ps to spare (3 ps with two entries). Its latest path now runs in engine 0
from ``count_valid`` to ``ch_available``. We did not trace whether the wider
landing check in front of ``start`` is on it. The layout of this RTL is in
the record Layout of the corrected RTL (runs 12 to 18).

Three or more incoming payloads back to back are not covered. The six cycles
of each payload (four writes, two free) leave room for two reads against the
walker's three, so every payload of a run leaves the queue one entry fuller,
and a run of n payloads needs about n + 2 entries. In a copy of the run with a
third refill pattern of three packets sent together (not kept), four entries
gave 7.8353 bytes a cycle at 256 bytes and 8.0025 at 128 bytes, where the
short fills give the queue time to empty. The first fill of a ring, in which
nine payloads arrive back to back, still costs the walker a few cycles.
Only one channel of one engine was measured, with no other engine reading the
buffer and no plain traffic, and only 256-byte incoming payloads.

The pairs meet 8 bytes a cycle at the phase that the bench's run gives them,
not at every phase. With dips of ``out_ready`` (``+dip_percent=20
+spell_max=2``), the testbench's refill pacing moves the pairs' row writes
against the 128-byte fills, and the engine itself then falls short by 0.1 to
0.2% (7.985 to 7.9925 on seeds 6, 9 and 21, timed at fill end as well as at
the egress). In the measured window of seed 9 the walker stood idle for 8
cycles, with the fill area empty and the landing check holding the next fill
back while the reads of the last one were still landing. This was found with
a probe that is not kept, and it is an open item.

Bound at 8-byte payloads
------------------------

The miss at 8 bytes is not the engine's alone. The scheduler charges every
packet its beats at its start, because the lookup finds a segment's mode only
in S7, and a plain packet's latency rests on that charge. An incoming TDM
packet is therefore charged egress beats that it never uses. An 8-byte
outgoing payload makes a one-beat packet, so every 8 bytes out cost one beat
of egress debt, and every 64 bytes in cost at least one more. As long as
engine packets take gaps, the rate at 8 bytes is then at most 8 x 8/9 = 7.11 bytes a
cycle with the largest incoming packets, and 8 x 32/37 = 6.92 with the run's
256-byte incoming payloads (five beats charged for every 32 packets out). The
attempt's 6.53 over 960 packets lies just under the second figure, with a
marker's extra beat and the slot phase on top.

Reaching 8 bytes a cycle at this size would need the charge of a packet to be
returned once S7 finds it repacketized, and an engine to send in the egress
cycles so freed while the FIFO exit passes that packet's beats to the buffer.
That changes the scheduler, the exit of the packet FIFO and the egress
together, on top of batching and a third staging area, and it was not
attempted. Note also that 8 bytes a cycle at this size is one packet a cycle,
twice the rate of the start slots and more than the 595 Mpps that a 400G line
carries.

One-beat packets in free egress cycles (attempt, not taken)
-----------------------------------------------------------

A second attempt goes at the gap loop itself. In ``engine_small`` almost every
egress cycle is free, because the only incoming traffic is the channel's own
TDM packets, whose beats leave the FIFO exit for the buffer. A finished engine
packet of one beat (8 to 32-byte payloads) therefore asks for no gap. The
egress loads it into the egress register, or the skid register while
``out_ready`` holds the egress register, in any cycle in which the exit is
between packets, passes a packet to the buffer or drops one, and S9, the
egress queue and the skid register are empty. Such a beat never waits behind
anything but the beat in the egress register, and a stall while it is held
counts in the egress debt like any other. A one-beat packet that finds no free
cycle for 8 cycles falls back to a gap of its own. Packets of several beats
keep their markers.

Inside the engine, a channel of 8-byte payloads fills two packets from one
16-byte read, one-beat fills start without the room check and wait in a
landing queue of four entries, and the fill area copies out in the cycle in
which the send area's last beat leaves. A clear drops one-beat ops that were
read but have not landed, which the interface allows. The change is kept as
``runs/engine_free_beats.patch`` against commit 2bc623e and is not applied.

Payload bytes a cycle. The 960-packet column comes from a copy of the
testbench with a wider window, which is not kept:

======= ======== ======== ============
payload frozen   attempt  attempt, 960
======= ======== ======== ============
8       1.4884   7.7108   7.9503
16      2.9224   8.0503   8.0083
32      5.2245   8.0000   8.0000
64      5.5652   5.5652
104     7.4286   7.4286
128     8.0000   8.0000
256     8.0000   8.0000
======= ======== ======== ============

::

  $ build/tb/obj/pws_tb +test=engine_small +period_ns=0.7407
  FIGURE engine_8_payload_bytes_per_cycle 7.7108
  BENCH ERROR 2856.0 ns: an engine moved 7.71 payload bytes per cycle at 8-byte payloads, expected 8

At 8 bytes the steady state is one beat at the egress every cycle. The run's
window opens inside the first ring fill, where nine incoming payloads arrive
back to back. Their row writes hold all four macros for four cycles of every
six, which leaves the engine two 16-byte reads in six cycles, and that read
port alone keeps the figure at 7.71. The attempt passes the bound of the
section above, which holds for engine packets behind gaps, because a one-beat
packet here takes no gap and adds nothing to the egress debt. Sizes of 16 and
32 bytes stop at the
walker's 8 bytes a cycle, and 64 and 104 bytes keep their markers and their
old limits. All twelve bench runs, ``make xcheck`` and the four runs of
sign-off's extra bench pass. Both latency runs of ``make bench-misses`` fail
as before, with the same packet at cycle 13.

The bench's random runs use 64 and 128-byte outgoing payloads, so they never
make a one-beat engine packet. A copy of the testbench that forces every
channel to 16 or 8-byte payloads (not kept) shows the cost. With spells of 1 to
4 cycles, random seeds 1 to 300 with a packet at 13 went from 7 to 31 at
16 bytes and from 1 to 27 at 8 bytes. Each of them had ``out_ready`` low at
the edge that took its first beat, the case that the slot decision cannot
see, and none passed 13. Engine beats hold the egress register more often, so
such a dip holds a beat more often.

Synthesis gave 81,373 cells against 76,715 (4,126 more in ``u_repack``,
mostly the landing queue and the muxes in front of the fill area) and
52,992.0 um2 against 52,411.3. By ideal clocks the worst slack is -195 ps
against -99 ps and the total negative slack -78.6 ns against -23.1 ns, and the
layout estimate misses the clock by 1 ps on the ``out_valid`` path. No layout,
equivalence check or sign-off group was run.

The attempt is not taken. It does not clear the run's 8 bytes a cycle, it
costs about as many cells as the first attempt, it makes the cycle-13 latency
case about four times as frequent among small engine packets, and no bench run
covers one-beat engine packets among plain traffic, backpressure, a disable or
a reset. Taking it would also change the interface document (a one-beat engine
packet takes a free egress cycle rather than a gap, and two 8-byte packets
from one fill carry one RTP timestamp) and the specification's sections on
the repacketizer, the scheduler and the egress.

Beat slots, one gap per packet (attempt, not taken)
---------------------------------------------------

A third attempt keeps one marker for every engine packet and puts more short
packets in flight. Each engine's fill area and send area are cut into four
beat slots of 64 bytes, and a packet takes one, two or four of them, so an
engine holds up to eight packets where it held two, with no new payload
flops. A ring of eight entries keeps the fill order and holds each packet's
header (8 x 135 flops) until it leaves. The gap request is no longer held low
for a cycle after each acknowledge, up to nine markers per engine may be
outstanding, the walker starts the next fill in the cycle of an odd last
unit, and a fill may start on the slots of the next entry to move to the send
area (without this the 256-byte cases of ``engine_rate`` fell to 6.40 and
6.65). Because an engine may now ask at every slot, the scheduler gives the
slot after a marker to a waiting first beat, which changes the order of
priority in the specification. Without that rule the refill of
``engine_small`` at 8 bytes waited 218 slots in a row. The change is kept as
``runs/engine_beat_slots.patch`` against commit 2bc623e and is not applied.

======= ======== ======== ========================================
payload frozen   attempt  limit of the attempt
======= ======== ======== ========================================
8       1.4884   3.7101   egress debt, 32 x 2 + 5 = 69 cycles per
                          256 bytes
16      2.9224   6.9189   egress debt, 16 x 2 + 5 = 37 cycles
32      5.2245   7.9503   walker (7.9917 over 960 packets)
64      5.5652   8.0000   walker
104     7.4286   8.0000   walker, 13 units in 13 cycles
128     8.0000   8.0000   walker
256     8.0000   8.0000   walker
======= ======== ======== ========================================

::

  $ build/tb/obj/pws_tb +test=engine_small +period_ns=0.7407
  FIGURE engine_8_payload_bytes_per_cycle 3.7101
  BENCH ERROR 3214.9 ns: an engine moved 3.71 payload bytes per cycle at 8-byte payloads, expected 8
  FIGURE engine_64_payload_bytes_per_cycle 8.0000
  FIGURE engine_104_payload_bytes_per_cycle 8.0000

Every one-beat packet takes a start slot and is charged two beats, and each
256-byte incoming payload that refills the ring is charged five, so the debt
binds at 8 and 16 bytes and both figures land on it exactly. With one packet
to a gap, 8 bytes a cycle at 8-byte payloads would need a packet every cycle
against a slot every two, so the run cannot pass above 4.0 with this scheme.
The ring needs all eight entries: with five or six the 8-byte rate was 2.84
and 3.28 (copies, not kept).

All twelve bench runs, ``make xcheck`` and the four runs of sign-off's extra
bench pass. Of the listed misses, ``engine_small`` and line-rate seed 1 with
dips fail as before, and random seed 73 with spells passes only because the
engine packets leave at other times. Over random seeds 1 to 300, 13 runs with
spells had a packet at 13 before and after, and the plain runs went from 0 to
3 (seeds 41, 230 and 252), each the known case of ``out_ready`` low at the
edge that took the first beat, with no engine packet ahead of it. Copies of
the testbench (not kept) ran channel disables with packets in flight at 8,
16, 40 and 104 bytes, ``reset_traffic`` and ``reset_sweep`` at 16, 40 and 104
bytes, and two engines over random seeds 1 to 100, and all passed. Resets at
8-byte payloads were not judged, because the generator's packets overfill the
ring there and both RTLs disagree with the model in the same way.

Synthesis gave 77,607 cells against 76,715 (``u_repack`` 33,463 against
31,555, other units a little smaller with the same RTL), 1,051 more registers
and 383.5 um2 more area. The layout estimate meets the clock with 2 ps to
spare (0 ps frozen). By ideal clocks the worst slack is -158.6 ps against
-98.6 ps. No layout, equivalence check, scan run or sign-off group was run.

The attempt is not taken. The listed run still fails and cannot pass with one
marker per packet, and the change to the scheduler's priority, the layout and
a sign-off have not been made. It meets 8 bytes a cycle from 64-byte payloads
at a cost of about 1,900 cells in the repacketizer, so it stands as the
candidate for the next revision of the RTL.

Three attempts
--------------

The run has now had three attempts, none taken: several small packets behind
one gap (6.53 over 960 packets), one-beat packets in free egress cycles
(7.71, 7.95 over 960 packets), and beat slots with one gap per packet (3.71,
and 8.0 from 64 bytes). The frozen RTL keeps 1.49 bytes a cycle at 8-byte
payloads, and the miss stays listed. Each attempt ran into a limit outside the
engine: the shared FIFO exit and the scheduler's charge of incoming packets,
the buffer's read port during a burst of row writes, and one start slot every
two cycles.
