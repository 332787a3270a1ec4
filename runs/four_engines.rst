Four engines at 8 bytes a cycle
===============================

The bench run ``four_engines`` builds the slice with ``REPACK_ENGINES`` = 4
(``make bench-misses-engines``) and gives engines 0 to 3 one channel each. A channel
takes 1,024-byte incoming payloads with an RTP header (17 beats) into a ring of
four 16-row slots and sends 256-byte payloads without RTP (five beats). Every
two cycles the testbench looks at the next channel in turn and sends it its next
incoming packet, if none of its packets waits at the ingress and its ring has a
free slot. A slot counts as free once the egress has sent all of its payload.
Each engine's rate is taken over its packets in 12,000 cycles, after its first
eight, and must be at least 8.0 payload bytes a cycle. With ``+rate_engines=N``
the run uses the first N engines alone.

::

  $ make bench-misses-engines BENCH_THREADS=4
  test=four_engines   FAIL  FIGURE four_engines_engine_0_payload_bytes_per_cycle 5.9535
                            FIGURE four_engines_engine_1_payload_bytes_per_cycle 5.9535
                            FIGURE four_engines_engine_2_payload_bytes_per_cycle 5.9794
                            FIGURE four_engines_engine_3_payload_bytes_per_cycle 5.9704
                            FIGURE four_engines_total_payload_bytes_per_cycle 23.8568
                            BENCH ERROR 10992.3 ns: engine 0 moved 5.9535 payload bytes per
                            cycle beside 3 other engines, expected 8.0000

The scoreboard finds no other error. Two engines alone move 7.11 bytes a cycle
each, and one engine alone 7.64, also in the delivered build with one engine.

Cause
-----

Four limits sit below 8 bytes a cycle, and a copy of the run with counters on
the scheduler, the FIFO exit, the buffer macros and the engines' walkers shows
each of them.

The debt charges every start its beats, also an incoming TDM packet, whose
beats never reach the egress, because the scheduler learns only from the
descriptor that the packet is repacketized. Each engine packet is charged six.
Per 1,024 bytes that is 17 + 4 x 6 = 41 beats, paid off at one a cycle, or 25
bytes a cycle for all engines together. The counters show the debt over one
beat in 74.7% of the cycles.

The FIFO exit passes the incoming packet's beats to the buffer and the engine
packets to the egress one after the other, 17 + 20 = 37 cycles per 1,024 bytes
where 32 are available at 8 bytes a cycle for each engine. It is busy in 74.8%
of the cycles.

An incoming payload of 1,024 bytes holds all four buffer macros for 16 cycles
in a row. The walker makes one 16-byte op every two cycles and queues six, so it
stops in every such burst (13 to 15% of the cycles). This limit alone keeps one
engine at 7.64.

The buffer itself carries at most 32 bytes a cycle. At 8 bytes a cycle for each
of four engines, every macro is busy in every cycle (64 writes and 64 reads per
32 cycles), with row writes in half of the cycles and each engine's read in
every other cycle.

Attempts
--------

Each attempt is a patch against the RTL of commit 9618253, which is release
1.1's RTL folded into the tree, and applies there with ``patch -p1``. Only the
read queue of 16 (the control below) was laid out, in run 27, and not taken.

``four_engines_takeback.patch`` takes back a repacketized packet's charge when
its descriptor arrives, less eight beats, because the debt of the other packets
may have stood at zero in each of the eight cycles since the charge. The FIFO
exit gets a lane of its own for repacketized and dropped packets, beside the
lane that sends engine packets, and a plain packet needs both. The four engines
then move 5.81 each. The debt is over one beat in 54% of the cycles now, but
the walkers stop with a full queue in 28% of the cycles against 13 to 15%.

``four_engines_read_queue.patch`` adds a read queue of 16 ops to the first
patch. One engine alone reaches 8.00 and two reach 7.76, and four move 6.23
each (24.94 in all). The walkers still stop with a full queue in 8 to 17% of
the cycles, and are idle for want of a free staging area in 6 to 14%, while the
packet ahead waits for its gap or the egress. Row writes take 40% of the cycles
and the macros are busy in 78%.

``four_engines_marker_debt.patch`` adds a second debt to the second patch. It
leaves out the charges of packets whose descriptor has not arrived, markers
are judged on it, and it bounds the take-back exactly. Engine packets are kept
two cycles apart at the exit. Four engines move 6.39 each, but in random
traffic with one engine plain packets leave at 13 cycles with ``out_ready``
high, and the longest latency less stalled edges is 15 cycles against 13.
``four_engines_known_debt.patch`` keeps markers on the first debt and uses the
second only for the exact take-back. It gives the same 6.23 as the second
patch, and the longest latency less stalled edges becomes 19 cycles.

Every late packet of these runs leaves within a few cycles of a spell of
backpressure. A repacketized packet's beats still pass the FIFO exit in order,
so after a stall they leave behind the stalled packets ahead of them and hold
up the plain packets behind them, while the debt no longer counts them. The
first two patches have the same fault. The latency comparison on random traffic
does not show it, because its channels take 64 and 128-byte incoming payloads,
whose charge of at most eight beats is never taken back. A copy of ``random``
with 1,024-byte incoming payloads on channel 0 shows it (below). Keeping the
guarantees needs a debt for the FIFO exit as well, charged at every start and
paid off only in cycles in which the exit moves. Markers judged apart from
first beats also need an egress debt that stops paying off while an engine
packet waits at the exit behind the other lane. That design was not built.

Two controls separate the parts. The read queue of 16 alone
(``four_engines_queue_only.patch``) brings one engine to 8.00 and two to 7.76
and leaves four at 5.95. Every check at one engine gives the same verdicts as
release 1.1, and the same latency on every seed. The second lane with the read
queue and without the take-back also leaves four engines at 5.95, so the
take-back is what the first two patches gain with four engines.

Figures
-------

Payload bytes a cycle in ``four_engines`` for each engine, with four, two and
one engine in use, and the guarantees at ``REPACK_ENGINES`` = 1:

================ ============ ====== ====== ============================================
RTL              four         two    one    ``REPACK_ENGINES`` = 1
================ ============ ====== ====== ============================================
release 1.1      5.95 to 5.98 7.11   7.64   reference
takeback         5.81 to 5.83 6.92   7.64   bench passes, latency kept on random seeds
read_queue       6.23 to 6.24 7.76   8.00   bench passes, latency kept on random seeds,
                                            lost with long incoming payloads
queue_only       5.95 to 5.98 7.76   8.00   verdicts and latency as release 1.1
marker_debt      6.39         7.76   8.00   bench fails (``engine_sizes`` at 8 bytes),
                                            latency lost on random seeds
known_debt       6.23 to 6.24 7.76   8.00   bench passes, latency lost on random seeds
================ ============ ====== ====== ============================================

Plain-packet latency less stalled edges against release 1.1, on random seeds 1
to 60 with and without spells of 1 to 4 cycles and ``line_rate`` seeds 1 to 20
with one-cycle dips (``scripts/eco_latency.py``):

=============== ======================== ============================ ====================
RTL             random                   random, spells of 1 to 4     line rate with dips
=============== ======================== ============================ ====================
release 1.1     13, 7 packets after 12   13, 15                       13, 1,135
takeback        13, 6                    13, 15                       13, 1,135
read_queue      13, 6                    13, 15                       13, 1,135
queue_only      13, 7                    13, 15                       13, 1,135
marker_debt     15, 31                   13, 13                       13, 1,135
known_debt      19, 46                   13, 15                       13, 1,135
=============== ======================== ============================ ====================

The copy of ``random`` with 1,024-byte incoming payloads on channel 0 gives 13
and 1 late packet for release 1.1 without spells and 13 and 1 with them, and 17
and 99, and 13 and 15, with the second patch. The second patch's copy has 134
plain packets that leave 13 to 17 cycles after entering with ``out_ready`` high
since it was low up to 13 cycles before. The queue alone and the second lane
without the take-back each have one, the known case of a first beat taken at
an edge with ``out_ready`` low, and 2 and 9, and 6 and 11, late packets against
1 and 1, which the changed engine timing moves among the seeds. The copy's
engine packets differ from the reference in every design, which was not looked
into, so only its plain-packet latency is compared.

Release 1.1's listed misses and its engine-rate runs were run against each
patch. The listed misses keep their verdicts (``engine_small`` and the
``line_rate`` run fail, the ``random`` run passes), with ``engine_small`` at 8
bytes moving 3.70 with the first two patches and 3.74 and 3.76 with the second
debt, against 3.71. The engine-rate runs pass with the first two patches and
with the exact take-back. The deeper read queue raises the drained figures at
64 and 104 bytes from 8.07 and 8.00 to 8.22 and 8.24, and the exact take-back
raises some refilled figures at 8 and 16 bytes (up to 3.76 and 7.11). With
markers on the second debt the runs at 8 and 16 bytes fail while the ring
drains (3.99 and 7.94 against 4 and 8), and the refilled rates rise to 3.76 to
3.85 and 7.11 to 7.42.

Not checked
-----------

Synthesis and timing of the patches were not run. The take-back and the second
debt add operands to the debt register's adder, and the exit's second lane
adds a 512-bit register. The late packets were not traced cycle by cycle, so
their cause above rests on the spells of backpressure that precede them and on
the copy with long incoming payloads. That copy was run on the second patch
and the two controls only, and the take-back of the first patch is the same.
Five engines and the four-state check were not run.

The read queue of sixteen in layout
-----------------------------------

The read queue of 16 alone was laid out in run 27 (runs/release_1_2.rst). It
brought the delivered engine to 8.00 in ``four_engines`` with one engine, and
every other run kept its verdict, but its 352 registers took the frozen
outline's utilization at the floorplan from 63.75% to 64.08%, over the
floorplan check's 63 +- 1%, and sign-off found the scan-enable tree over its
slew limit at SS (0.339 against 0.32 ns on six pins). It is not taken. One
engine refilled by 1,024-byte payloads stays at 7.64 and is listed
(``bench_one_engine_long_payloads``), and four engines at 5.95
(``bench_four_engines``).

Release 1.3 mends the one-engine case in the walker instead, which makes up
the cycles that a full read queue costs it (run record Release 1.3). With
it, one engine moves 8.00, two and three 7.76 each and four 6.21 to 6.25
each, so four engines stay listed.

Release 1.4 has the walker make up every cycle that it loses while a channel
holds data, also where a fill start is held, and counts up to 511 (run
record Release 1.4). Two engines then move 8.00 and 8.01, three 8.06 each,
and three with rings of five slots 8.09 (``make bench-engines``). Four
engines give the same figures as with release 1.3's RTL, 6.2253, 6.2346,
6.2346 and 6.2439 (24.94 in all), and stay listed: their walkers' counts
stand at the stop of 511 for about 2,400 of the 12,000 cycles, because
the buffer and the egress hold them below 8.
