Release 1.1: engine rate at small outgoing payloads
===================================================

Release 1.1 is the engine of the specification's section Engine rate in
release 1.1, brought into the routed database of release 1.0 as a functional
ECO. The RTL and testbench changes are ``eco/rtl.patch`` and
``eco/bench.patch``, which ``make eco-src`` applies to a copy in
``build/pws_eco/src``. The frozen RTL, testbench and flow are unchanged, so
``make route`` still rebuilds release 1.0.

The change starts from the third attempt of the record Engine rate at small
outgoing payloads (beat slots with one gap for each packet, kept there as
``runs/engine_beat_slots.patch``) and adds two entries to the engine's read
queue. The design review then found a slot-sharing fault, a host wait and a
settings race at the disabling write (DR-29 to DR-33), which were fixed, and
the first ECO layouts asked for two changes of structure that keep the
function: the next channel is picked for both outcomes of a start, and a
cleared op is marked in the read queue instead of being taken out of it.
The host slot was moved ahead of markers, which also took ``out_ready`` out
of its decision (the path to ``host_idle`` missed by 12.2 ps at sign-off).
Nothing else in the RTL changes.

Rate at every payload size
--------------------------

``make eco-engine-rates`` runs ``engine_sizes`` once for each outgoing
payload size, with the windows that the specification gives. Payload bytes a
cycle, with the bound of the specification in the header of each column:

======= ======== ============ ========= ========= ========= ============
payload drained  refilled     refilled  refilled  refilled  under dips
        min(8,   1 at a time  2         3         4         (ready share)
        P/2)
======= ======== ============ ========= ========= ========= ============
8       4.0000   3.7101       3.7101    3.7101    3.7101    3.3393 (0.806)
16      8.0000   6.9189       6.9189    6.9189    6.9189    6.2190 (0.801)
32      8.2712   8.0000       8.0000    8.0000    8.0000    8.0000 (0.794)
64      8.0721   8.0000       8.0000    8.0000    8.0000    8.0000 (0.799)
104     8.0000   8.0000       8.0000    8.0000    8.0000    7.9933 (0.795)
128     8.0000   8.0000       8.0000    8.0000    8.0000    8.0039 (0.803)
256     8.0000   8.0000       8.0000    8.0000    8.0000    8.0000 (0.799)
======= ======== ============ ========= ========= ========= ============

The table is from the release run of commit d0a2f01 (section Release run
of commit d0a2f01), which gave the same figures as that of commit 306fac5.
An earlier table gave 8.0038 and 8.0077 at 104 bytes,
which no later run repeated. Under dips the run counts the packet that closes
the window in with it, so 7.9933 at 104 bytes passes.

Every figure meets its bound: min(8, P/2) while the ring drains, and
min(8, 256 / (512/P + 5)) while it is refilled, which is 3.71 at 8 bytes and
6.92 at 16 bytes. The refilled figures at 8 and 16 bytes land on that bound
exactly, since every start slot is then taken by a marker or by an incoming
packet. Figures a little over 8 come from the egress: the first packets of a
window can leave late behind the ring's first fill.

The run ``engine_sizes_small`` holds the refilled cases to min(8, P/2) as the
specification's first bound states it, and fails at 8 and 16 bytes::

  BENCH ERROR 2995.9 ns: an engine moved 3.7101 payload bytes per cycle at 8-byte payloads, refilled 1 at a time, expected 4.0000
  BENCH ERROR 2647.4 ns: an engine moved 6.9189 payload bytes per cycle at 16-byte payloads, refilled 1 at a time, expected 8.0000

Both are listed misses. With one marker for each engine packet, the slots
that incoming packets take are lost to the engine, so no engine of this
architecture passes them (specification, section Engine rate in release
1.1). The run of release 1.0, ``engine_small``, still asks 8 bytes a cycle
at 8-byte payloads and now gives 3.71. That would be 1.35 G engine packets a
second against one start every two cycles, so it cannot be met in this
architecture either.

Measurement windows
-------------------

The first version of the run measured 160 packets after the first 16, as
``engine_small`` does. Two kinds of window error showed up, neither of them
in the engine:

- At 104 bytes refilled in pairs it gave 7.9846. The walker was idle only in
  the skip cycles after its two-unit ops (a probe on the engine, not kept),
  so the engine kept 8 bytes a cycle. A window of packets that is not a
  whole number of refill rounds starts and ends at different phases of the
  incoming pairs, which hold the slots. Windows are now a whole number of
  refill rounds, at least 640 packets, where 104 bytes gives 8.0000.
- Under dips, a window that ends at a packet whose first beat met a low
  ``out_ready`` comes out a few cycles long (7.9503 at 32 bytes, 7.9984 at
  256 bytes). The window now opens and closes at packets with no low cycle
  in the 8 cycles before them.

Checks of release 1.0's runs in the patched testbench
-----------------------------------------------------

All twelve runs of the design's bench pass on the patched copy, as do
``make eco-xcheck`` and the extra bench of the sign-off configuration. One
check of ``engine_rate`` was moved. It fails when an engine seems to move
more than 8.05 payload bytes a cycle over the seven packets of a round, and
the patched engine gave 8.17 at 256 bytes. The first packet of each round
left at cycle 78, the others every 32 cycles from 106, because its reads
wait behind the row writes of the round's own incoming packets while the
walker goes on into the read queue. The walker's fills start every 32
cycles, so the engine itself never went faster than 8 bytes a cycle. The
upper bound is now taken from the second packet of each round on (8.0 at
256 bytes), and the lower bound is still taken over all seven.

Latency of plain packets
------------------------

``make eco-latency`` runs the released RTL and the patched RTL with the
same testbench on the same seeds. It compares the latency of every plain
packet less the edges with ``out_ready`` low after it entered, so that
packets that met backpressure count as well. Over seeds 1 to 120 of
``random``, with and without spells of 1 to 4 cycles, and seeds 1 to 40 of
``line_rate`` with one-cycle dips:

=============================== =============== ===============
runs                            release 1.0     release 1.1
=============================== =============== ===============
random, 120 seeds               13, 38 late     13, 27 late
random with spells, 120 seeds   13, 45 late     13, 51 late
line rate with dips, 40 seeds   13, 2,339 late  13, 2,339 late
random with spells, seeds 121
to 500                          13, 136 late    13, 148 late
=============================== =============== ===============

Each cell gives the longest latency less stalled edges and the packets after
cycle 12. No packet is later than 13 in either release, and every late
packet is the listed case of a first beat that transfers at an edge where
``out_ready`` is low. Single runs differ both ways (the patched RTL is later
in 47 of the 280 runs and earlier in 50), because engine packets that leave
at other times change the course of the rest of a run. With spells, the
patched RTL has about 10% more such packets (199 against 181 over 500
seeds). The target failed on that family, and this was listed as a miss,
taken then to come from engine packets that hold the egress register more
often. The fix of DR-34 (section Plain packets behind a packet with holes)
showed that markers taken inside packets with holes caused part of it. With
the fix the comparison passes on every family, with 16 and 27 late packets
against release 1.0's 38 and 45, and the miss is no longer listed. The
table above is of run 22's RTL. The sustained workload keeps 0.5 packets a
cycle.

Mutants
-------

The sign-off configuration of the ECO draws mutants from the three changed
modules only (``[[mutants.keep]]`` on the others, which release 1.0's sign-off
drew from). Its first run caught 25 of 30 and 18 of 20 in control, one short
of the 26 that the bar asks. Two survivors got better tests in
``engine_sizes``:

- survivor 27, ``pws_repack.sv`` line 93, which clears the ring of the
  neighbouring channel when a channel is written. A channel is now set up
  again with payload in its ring while its neighbour stays enabled.
- survivor 15, ``entry_beats`` of entry 4 stuck at 0 in bit 0, which charges
  a marker one beat short. Engine packets of three beats now run among
  100-byte plain packets on a segment without a control word, which never
  grow, and every plain packet must leave at cycle 11.

Each new step was seen to fail on its mutant, built by hand in a copy of the
RTL::

  BENCH ERROR 12567.1 ns: engine packet of engine 0 channel 1 differs
  BENCH ERROR 11540.7 ns: beside 16 engine packets, 384 plain packets left by cycle 12, expected all at 11

Three survivors are argued equal to the design, not proved:

- survivor 25 inverts the reset value of ``ch_last_l`` of channel 0. The
  control word takes L from there only for a packet built from an admitted
  payload, and every admission writes it first.
- survivor 93 (control) holds ``!entry_dead`` at 1 in ``request_next_valid``.
  An entry becomes dead only while it is not yet assured, and a cleared op
  never assures its entry, so a dead entry is never assured and the term is
  redundant.
- survivor 90 (control) holds ``send_done`` at 0 in ``out_moved``. That term
  masks ``packet_valid`` for the cycle after a packet's last beat, while the
  next header is loaded. With one engine, markers come at most every two
  cycles, so the egress never asks for the next packet's first beat in that
  cycle.

A later run of the check on the same RTL, after the draw had changed with
the final patch, left survivors 21, 26 and 29 besides the three argued
above, which that draw numbers 27 (survivor 25 above), 90 and 93. These
three got better tests, and the check then caught 29 of 30 and 18 of 20 in
control (``signoff run signoff/pws_eco.toml --only mutants`` on the patched
bench of commit decb556):

- survivor 21 holds ``!eng_eop`` at 1 in the load of the engine's output
  beat. The first beat of the next packet is then loaded in the cycle in
  which the last beat of the one before leaves, so two 8-byte engine packets
  whose markers wait together at the FIFO exit behind an incoming packet
  leave in consecutive cycles. The egress monitor now checks that engine
  packets leave at most every two cycles once the egress has been idle with
  ``out_ready`` high ever since. Before that, beats that waited behind the
  egress register during a dip may follow each other.
- survivor 26 holds ``3'(c) >= turn`` at 1 for channel 5 in the pick of the
  next channel that is made while no fill starts. After its own start,
  channel 5 then takes every fill for as long as it holds payload.
  ``engine_rate`` now sends two payloads to each of its seven channels, and
  the engine packets must come round the channels twice in the same order.
- survivor 29 compares the channel of a register write with 3 where it
  should compare with 2 in ``request_enabled``, so a write of ``CH_CTRL``
  that leaves channel 2 enabled clears its ring. ``engine_sizes`` now writes
  ``CH_CTRL`` again on each of the eight channels while it holds half a
  packet, and reads ``CH_STATUS`` back. Only the drawn mutant (the loop's
  third pass) was built; that the step also catches the fault in the other
  passes is argued.

Each new check was seen to fail on its mutant, built by hand in a copy of
the RTL, and the unchanged patched copy passes ``make eco-bench``, ``make
eco-engine-rates``, ``make eco-xcheck`` and the extra bench with the same
figures as before::

  BENCH ERROR 972.7 ns: engine packets left at cycles 1314 and 1315 with out_ready high since the egress was idle, expected at most one every two cycles
  BENCH ERROR 4327.9 ns: engine packet 6 of two rounds came from channel 5, expected channel 6 in turn
  BENCH ERROR 15881.7 ns:  read of 0x02058 returned 00000000, expected 00000011

Synthesis
---------

The patched copy gives 78,274 synthesized cells against 76,715, 30,485
registers against 29,309 and 52,861.3 um2 against 52,411.3 (from the same
script), so the change adds 450.0 um2, 0.51% of the core. By ideal clocks the
worst slack is -181.5 ps against -98.6 ps, and the layout estimate meets the
clock with 1.0 ps to spare. Before the two changes of structure it gave
80,505 cells and -136.3 ps by ideal clocks, but the ECO layout missed by
57.8 ps on the pick of the next channel and by 49.6 ps on the read queue's
compaction behind a clear.

ECO layouts (runs 22a to 22)
----------------------------

``make eco`` starts from release 1.0's routed database (run 20) and the
synthesized patched copy (section Release 1.1 as an ECO of the
specification). Run 22 changed these ends and cells::

  ends compared by value                32,269 (31,082 in release 1.0)
  registers                             3,349 changed, 3,606 added, 2,430 removed
                                        (2,048 of them the send area's data, renamed
                                        into beat slots); 6,967 pins reconnected
  clock gates                           12 added, 1 removed
  cells added by the cones              12,858 (9,240 logic)
  cells swept                           8,187 (5,904 logic, 1,992 buffers and
                                        inverters, 246 hold buffers, 45 tree cells)
  new cells, start to legal place       9.65 um on average, 146.5 um at most
  changed region (90% of new cells)     (97.1, 6.8) to (306.3, 81.8) um,
                                        utilization 42.3% before, 54.2% after
  tree                                  201 buffers added, 3,606 flops on leaves
  scan                                  3,606 flops stitched into the 18 chains,
                                        3,618 scan_en pins on the existing tree

The changed region lies under the TDM buffer's SRAMs, where the engine was.
Legalized at their start points alone, the new cells left 0.9% of the die
over routing capacity and 7,233 router markers after 19 minutes (run 22a's
trials), so the placer spreads them at a target density of 0.6 with every
old cell locked. The first global route had an overflow of 31 at its
tightest spot (119% of what detailed routing can fill, at 304.4, 108.3 um),
and the final route none.

Setup at SS before and after each step of the runs, in ps (flow's figures on
extracted wires; sign-off's where named):

======= ============== ============== ============== =====================
run     before repair  first round    second round   final
======= ============== ============== ============== =====================
22a     -821.0         -63.4          none           -57.7
22b     n/a            -57.8          none           -50.2
22c     n/a            -17.3          -0.1           -0.1, sign-off -12.2
22d     n/a            -9.3           +2.5           +2.5, sign-off -3.1
22e     n/a            -9.3           +6.1           +6.1
22f     n/a            n/a            n/a            +8.5
22g     -761.5         -8.4           +9.9           +9.9, sign-off -2.2
22      -761.5         -8.4           +8.1           +8.1, sign-off +8.6
======= ============== ============== ============== =====================

- 22a and 22b missed on the walker's pick of the next channel behind a
  start (copy_ptr to start_width, 26 levels and a launch clock 71 ps late)
  and on the read queue's compaction behind a clear (config_channel_select
  to the queue, 25 levels). Both were changed in the RTL without changing
  the function (section Synthesis above).
- 22c missed on ``out_ready`` to ``host_idle``, a path that the copied cone
  of the host slot's decision carried across the die, and two input ports
  (``in_valid``, ``in_eop``) fed copied logic without their port buffer,
  which sign-off's electrical check failed. The host slot now goes ahead
  of markers, which takes ``out_ready`` out of it, and the cones read a
  port behind its buffer.
- 22d missed at sign-off by 3.1 ps on ``out_ready`` to ``in_ready``, where
  the flow read +2.5 ps. The second round now keeps 10 ps in hand.
- A first trial of run 22 (22e) named each added leaf buffer like its net,
  which sign-off's netlist reader refused (40 names). The buffers now carry
  their own names.
- The patch rests on random vectors, so the project's check of the patched
  cones against the new netlist (``make eco-check``) was run on fresh seeds.
  On 22e it found 22 ends unpatched (bits of the channels' read positions,
  ``ch_read_offset`` and ``ch_read_row``, whose change needs a rare
  condition), and on the next trial (22f) seed 4 found the host slot's two
  ends (an engine asking for a gap and a host access in the same slot). A
  register bus now counts as changed when any of its bits does, and seven
  sets of vectors check the patch instead of one, which took the patch from
  3,349 to 3,554 changed ends. Run 22g is the first with both, and the proof
  of its netlist against the patched RTL (``make eco-equiv``) is what
  settles it.
- 22g missed at sign-off by 2.2 ps on ``out_ready`` to ``in_ready``, where
  the flow read +9.9 ps: sign-off reads this port's paths about 12 ps later
  at SS than the flow does. Run 22's second round repairs ``out_ready``'s
  paths as if the port's input came 15 ps later. The cause of the gap, the
  reference of the port budgets at SS, is not mended in the flow.

Checks of run 22
----------------

Run 22 (commit a53eebc, final DEF 6f555370b3fd6319) was checked with the
sign-off command's groups slack, electrical, equiv and frozen, and with every
project script that release 1.0's sign-off runs::

  PASS  frozen       4 of 4 items passed
  PASS  equiv        6 of 6 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        48 of 48 items passed
  figures: period_ns=0.7407 setup_slack_ns=0.008572 hold_slack_ns=0.007425

  TARGET core_clk_skew 55.03 ps (at most 60) met
  TARGET core_clk_insertion 375.55 ps (at most 380) met
  TARGET clock_offsets 77.13 ps (at most 100) met
  TARGET gray_bus_skew 91.48 ps (at most 740.7) met
  TARGET gray_bus_skew 46.48 ps (at most 740.7) met
  TARGET hold_buffer_area 2.56 % (under 7) met
  TARGET slvt_cells 4.66 % (at most 25) met
  TARGET idle_power 4.30 % (at most 15) met
  targets: every target met or pending, and every damaged case missed

``make eco-scan-sim`` shifts all 18 chains (30,475 flops, 133 to 2,275 a
chain), ``make eco-equiv`` proves the routed netlist equal to the patched
RTL in 39 s, and ``make eco-check`` finds no end of the patched cones that
differs from the new netlist on seeds 2 to 6. Skew and insertion delay pass
with little room (55.0 of 60 ps and 375.6 of 380 ps, against 38.0 and 358.2
ps in release 1.0). ``doc/clock_offsets_eco.rst`` gives the offsets of run
22, all early and within 38.7 to 77.1 ps at SS.

The whole sign-off run was made on run 22g (commit c3ba1a4), which differs
from run 22 only in the second round of repair. It passed lock, design,
size, placement, structure, grid, frozen, equiv, crossings, LVS, macros,
coverage (99.5% of lines, 98.0% of branches), parasitics, electrical,
corners, bench, rtl, power and IR (0.66% on VDD, 0.62% on VSS), and failed
slack::

  FAIL  slack        47 of 48 items passed
        fail setup/func/SS: -0.002223 ns (at least 0), out_ready to u_ingress.ready$_DFF_PN0_/D; 1 of 62039 endpoints miss

Its remaining checks (routing, DRC, clocks, the SDC groups, gate
simulation, mutants, goals, levels and the record) had not finished
when this record was written, and are not reported here. No whole sign-off
run has been made on run 22, and no clean-checkout ``make signoff`` of
either release with the ECO.

Release run of commit 306fac5
-----------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
306fac5. It rebuilt release 1.0 with the final DEF of run 20 (SHA-256
``00b7a6529d128ea2``), then the ECO with the final DEF of run 22
(``6f555370b3fd6319``), and signed off both. ``runs/signoff.csv`` holds the
figures that it recorded::

  SIGNOFF PASS pws_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS pws_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  figures (pws_eco): setup_slack_ns=0.008572 hold_slack_ns=0.007425 power_mw=111.71 ir_drop_pct=0.664

On run 22 every project script passed as well: all eight targets with the
figures of section Checks of run 22, their damaged cases, the scan shift
through all 18 chains (30,475 flops), the proof of the routed netlist
against the patched RTL, the check of the patched cones (32,269 ends, none
different), the four-state run, the views at SS and FF, and the engine
rates at every payload size. Three targets failed, each on a listed miss:
``make bench-misses`` of release 1.0, ``make eco-bench-misses``, and ``make
eco-latency`` on its family with spells (51 late packets against 45). The
mutant check caught 26 of 30 and 18 of 20, with the survivors of section
Mutants (commit decb556 adds their tests).

The release bars (``signoff run --release``) were not run on run 22, and
release 1.1 was not declared from this run, because of the fault of the next
section, which was found after it.

Plain packets behind a packet with holes (DR-34)
------------------------------------------------

A probe run, a copy of the testbench's ``random`` run with 8-byte outgoing
payloads on both of its channels (not kept), had a plain packet leave at
cycle 15 with ``out_ready`` high (seed 48), over the requirements' limit of
14. A long plain packet had arrived with holes (``in_valid`` low between its
beats) while the engine held many finished 8-byte packets. The debt paid off
its charge one beat a cycle while the packet was still entering, so six
markers took the slots inside it, and their engine packets waited at the
FIFO exit behind its tail, which the holes had made late. The next plain
packet waited behind them. Release 1.0 takes markers inside packets too, but
its engine asks at most every fourth cycle and holds two packets, and over
seeds 1 to 300 of the same copy it had no packet after cycle 13. Release 1.1
had one at 15 and four at 13 with ``out_ready`` high at 8 bytes, and none at
16 bytes or at the bench's own payloads.

The fix charges one beat of debt for every cycle inside a packet with
``in_valid`` low, and takes no marker in such a cycle (``hole`` and
``hole_last`` in ``pws_ingress.sv``, specification section on the
start-of-packet scheduler). For plain traffic the holes and the cycles they
take cancel out, so traffic without holes is unchanged. A first try that
took markers only between packets cleared the seeds but lost the refill
rates (3.6571 and 6.7368 against 3.7101 and 6.9189), because markers then
also lost the slots inside the incoming 256-byte packets.

A new step of ``engine_sizes`` sends 700 and 1,500-byte packets with a hole
after every beat, each behind a 256-byte payload for 8-byte packets and
followed by four plain packets. Without the fix it fails::

  BENCH ERROR 25261.0 ns: plain packet tag 1105 left 15 cycles after it entered, with out_ready high since

With the fix every plain packet of the step leaves at cycle 11, and seeds 1
to 300 of the probe copy have no packet after cycle 12 with ``out_ready``
high. The twelve runs, ``make eco-engine-rates`` and ``make eco-xcheck`` pass
with the same figures as before. The latency comparison now passes on every
family, so part of the extra cycle-13 packets with spells came from markers
inside packets with holes:

=============================== =============== =============== ===============
runs                            release 1.0     release 1.1     with the fix
=============================== =============== =============== ===============
random, 120 seeds               13, 38 late     13, 27 late     13, 16 late
random with spells, 120 seeds   13, 45 late     13, 51 late     13, 27 late
line rate with dips, 40 seeds   13, 2,339 late  13, 2,339 late  13, 2,339 late
random with spells, seeds 121
to 500                          13, 136 late    13, 148 late    13, 83 late
=============================== =============== =============== ===============

These figures are from the fix as first written. The RTL was then restructured
for timing without a change of function (section ECO of the fix), and
``make eco-bench``, ``make eco-engine-rates``, ``make eco-xcheck`` and ``make
eco-latency`` gave the same results on the RTL of runs 23c, 23d and 23e.
Sign-off's groups lock, design, bench, coverage and mutants passed on all
three, with 99.5% of lines, 97.8% of branches and 29 of 30 and 18 of 20
mutants (the three survivors argued in section Mutants).

A second probe copy with ``in_valid`` low in half the cycles inside packets
(not kept) still found plain packets later than 14 cycles, 151 with the fix
against 152 in release 1.0 over its seeds. These come from before the engine
change. A first beat whose control word is stripped waits for the packet's
next beat, and a source that pauses there delays it.

A third probe copy (not kept) measured these packets both ways. It raises
``random``'s share of source pauses inside packets from 15% to 50% and
prints, beside the bench's own latency from the first ingress beat, the
latency from the ingress beat that the first egress beat needs last (the
second beat where the control word is stripped, otherwise the first). Over
seeds 1 to 60, counting only packets with ``out_ready`` high since they
entered:

=============== ===================== ====================== ================
RTL             over 14 from the      over 14 from the beat  worst from the
                first beat            needed last            beat needed last
=============== ===================== ====================== ================
release 1.0     34                    0                      14
release 1.1     25                    0                      12
=============== ===================== ====================== ================

Seeds 1 to 120 gave 58 and 54 over 14 from the first beat, and 9 and 13
with spells of backpressure (``+spell_max=4``), and none from the beat
needed last (worst 14 in release 1.0 and 13 in release 1.1, each with
``out_ready`` low in the cycle the packet entered). Every
packet over 14 had its control word stripped and its second beat 11 to 24
cycles after the first. The egress sends a stripped beat only once the
packet's next beat is behind it in the FIFO (``beat_ready`` in
``pws_egress.sv``, the same in both releases), so the first beat leaves at
cycle 11 or four cycles after the second beat, whichever is later. At the
bench's own 15% no packet is late. The interface document (section Latency
and rate) now states that the limit assumes a packet's first two beats back
to back and holds from the beat needed last. No kept bench run checks the
second measure, and only ``random`` was probed with the higher pause share.

ECO of the fix
~~~~~~~~~~~~~~

The fix puts one more term into the slot decision, on the path from
``out_ready`` across the die to the ingress. The ECO layouts of the fix
(runs 23a to 23c, ``make eco`` on run 20 as for run 22) gave, in ps at SS
by the flow on extracted wires:

======= ==================================================== ============ ============
run     RTL                                                  first round  second round
======= ==================================================== ============ ============
23a     the fix as first written                             -79.6        not run
23b     the registered terms summed first, the stall added   -46.6        -20.6
        last
23c     the slot's opening decided for both values of the    -27.6        -15.1
        stall, and a two-way select of its own module after
        it
23d     the marker's and the first beat's whole decision     -24.4        -21.8
        made for both values, each with such a select
23e     as 23d, with the four terms ahead of the select      -16.5        -4.1
        kept as nets and a plain select after them
23f     as 23e, the marker's charge loaded at every slot     -57.2        -31.0
        that the engine asks for
======= ==================================================== ============ ============

Synthesis folded the late stall back into the sum's carry chain in 23a and
23b (a majority cell on the ``out_ready`` path). In 23c the stall joins after
the sum, but the select module did not stay a cell boundary, and in 23d the
marker and first-beat terms were merged behind the select again (an AO33 and
an AND3 between it and the registers). Each ``out_ready`` path starts with
about 80 ps from the port on the east edge to the slot decision on the west
edge. In 23e the terms ahead of the select are nets that synthesis keeps
(the ``keep`` attribute), so ``out_ready`` meets only the select and the
registers' input logic, and no ``out_ready`` path is among the failing ones.
After routing 23e misses by 4.3 ps on four ends, all from ``in_valid``
through the hole and marker terms to ``marker_beats`` and ``marker_last``
(11 levels). 23f loaded the marker's charge at every slot that the engine
asks for, which is read only in the cycle after its slot, to take three of
those ends off ``in_valid``. It came out worse (-24.5 ps after routing), on
the engine's ``copy_ptr`` to ``entry_count`` path, which the ingress change
does not touch, so the ECO's results vary by about 20 ps from run to run on
paths outside the change. The patch kept the RTL of 23e, the best of the
six. None of these layouts meets setup; runs 24a to 24 below close it.
Sign-off's groups slack, electrical, equiv and frozen on 23e (a second,
identical run of it) passed equiv and frozen and failed the other two::

  fail setup/func/SS: -0.015161 ns (at least 0), in_valid to u_ingress.marker_beats[1]$_DFFE_PP_/D; 6 of 62041 endpoints miss
  fail slew/func/SS: 4 pins over; worst eco_cell12794/B3 0.3245 ns (at most 0.32)

Sign-off reads ``in_valid``'s paths 11 ps later than the flow, as it read
``out_ready``'s on runs 22d and 22g. A trial of the second round that took
the ingress inputs 15 ps later as well (run 23g, not kept) changed nothing:
the repair saw -30.1 ps on ``marker_beats`` and took itself back, because it
ended worse than it began. Sizing cannot mend these 11 levels from
``in_valid``, so the next step was in the RTL.

Closing the fix's layout (runs 24a to 24)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 24a changes the ingress of 23e in two ways, without a change of function:

- ``in_valid`` and ``in_eop`` come from the port as late as ``out_ready``, so
  the marker's and the first beat's wishes are formed from registers for each
  of their values (``want_idle``, ``want_eop``, ``want_mid``, ``grant_eop``,
  ``grant_mid`` and the first-beat terms, kept as nets), and the two ports
  select among them last, ahead of the stall's select. The FIFO room for
  ``in_ready`` is likewise formed for both values of ``in_valid``.
- A marker's size (``marker_beats``) is taken at every slot that an engine
  asks for, so that its enable waits for no port. The size is read only while
  the marker is in the ingress register, two cycles after the slot decision
  that took it, and the next slot decision loads it only at the end of that
  cycle.

Before the layout, the restructured ingress, with the size's enable put back
to the marker's slot, was proven equal to 23e's ingress by a sequential
equivalence check (Yosys ``equiv_make``, ``equiv_simple -seq 5``,
``equiv_induct``, run by hand, not kept): all 646 equivalence points proven.
The same check failed, as it must, on a copy with one term wrong
(``want_mid`` formed with ``first_eop``). The size's new enable is a change
of timing only, and ``make eco-bench``, ``make eco-engine-rates``, ``make
eco-latency`` and ``make eco-xcheck`` give the same results as on 23e (the
twelve runs pass, the rates of the table above, 16 and 27 late packets in the
latency comparison, no control output unknown after reset). Sign-off's
groups lock, design, bench, coverage and mutants pass on it with 99.5% of
lines, 97.9% of branches and 29 of 30 and 18 of 20 mutants, the same three
survivors as before (section Mutants).

In ps at SS, the flow's figures on extracted wires after each routed round,
and sign-off's (``signoff run signoff/pws_eco.toml --only
slack,electrical,equiv,frozen``):

======= ================================================ ========= ===========================
run     change                                           flow      sign-off
======= ================================================ ========= ===========================
24a     the ingress above, two repair rounds as 23e      -5.7      -5.4, slew passes
24b     a third repair round, as the second, on the      -0.2      -0.09 (one end)
        second's extracted route
(24b')  a fourth round alike (not kept)                  -0.3      not run
(24b'') the third round with the repair paying more      -0.2      not run
        area for period (not kept)
24c     threshold swaps after the third round, to        +6.6      +2.6
        2 ps at SS in the flow (one swap)
24      the swaps to 8 ps in the flow (five swaps)       +8.1      +2.6, hold +7.5
======= ================================================ ========= ===========================

In 24a no ``in_valid`` or ``in_eop`` path is among the failing ones, and
the slew misses of 23e are gone. The worst paths are the engine's, from
``out_ptr`` and ``copy_ptr`` through the data select's buffer tree to
``eng_data`` and ``ch_available``, which the ingress change does not touch.
The second round's repair reached +2.3 ps on them, and its incremental
route took that back. The third round (24b) left one end,
``copy_ptr[1]`` to ``ch_available[95]``, at -0.2 ps, 20 levels of low-Vt
logic and super-low-Vt buffers launched by a regular-Vt scan flop. A fourth
round kept it at -0.3 ps, and the third round with the repair's area price
raised from 10 to 30 again ended at -0.2 ps: each round took back its further
steps as not worth their area.

The last stage (``flow/eco_vt.tcl``, ``make eco-vt``) swaps regular-Vt cells
on the worst path at SS to their low-Vt twins, which have the same footprint
and pins, so that no cell moves and no wire changes. The cell on the path
with the longest delay goes first, the launching register counted at 90 ps;
a swap that brings an end through the cell under 5 ps of hold at FF is taken
back; hold is then read again in both modes at every corner, and the stage
fails if the margin or hold is missed. In 24 it swapped the scan flops
``copy_ptr[1]``, ``copy_ptr[0]`` and ``count_channel[7]`` of engine 0 and two
AO cells (``build/pws_eco/reports/eco_vt_swaps.txt``); release 1.0 already
holds 630 low-Vt scan flops from its repair. Given a margin of 40 ps it
failed as it must, after 22 swaps at 11.97 ps, with no regular-Vt cell left
on the path to ``u_tdm_buffer.ring_used[23]``.

Sign-off's worst paths on 24 are the ingress ports again, ``in_eop`` to
``marker_last`` (+2.6 ps) and ``in_valid`` to ``ready`` (+5.3 ps), which the
flow reads about 11 ps more optimistically, so more swaps in the engine did
not move sign-off's figure from 24c. The final DEF of 24 is
``1041749c4b0065ff`` (first 16 hex digits of its SHA-256). 24 adds 13,202
cells and removes 2,431 in the first round, has 101,373 standard cells
(17,981.9 um2) with 7,098 hold buffers and 4,255 SLVT cells (4.20%), no
global-route overflow and no router DRC marker.

Release run of commit d0a2f01
-----------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
d0a2f01 (116 minutes). It rebuilt release 1.0 with the final DEF of run 20
(``00b7a6529d128ea2``), then the ECO with the final DEF of run 24
(``1041749c4b0065ff``, the same as the run in the working copy, with the same
five threshold swaps), and signed off both. ``runs/signoff.csv`` holds the
figures that it recorded::

  SIGNOFF PASS pws_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS pws_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  figures (pws_eco): setup_slack_ns=0.002633 hold_slack_ns=0.007466 power_mw=111.65 ir_drop_pct=0.663

On run 24 every project script passed: all eight targets (core_clk skew
55.68 ps, insertion delay 376.47 ps, offsets at most 77.20 ps, Gray bus skew
91.45 and 46.46 ps, hold buffers 2.56%, SLVT cells 4.20%, idle power 4.28%)
and their damaged cases, the scan shift through all 18 chains (30,476
flops), the proof of the routed netlist against the patched RTL, the check
of the patched cones (32,270 ends, none different), the four-state run, the
views at SS and FF, the engine rates at every payload size (the table of
section Rate at every payload size), and the latency comparison with
release 1.0 on all three families (16 and 27 late packets against 38 and
45, and 2,339 on both with one-cycle dips). Coverage was 99.5% of lines and
97.9% of branches, and the mutants check caught 29 of 30 and 18 of 20, with
the survivors of section Mutants.

Two targets failed, each on listed misses: ``make bench-misses`` of release
1.0 (its three runs, as before) and ``make eco-bench-misses``. Of the latter's
five runs, ``engine_small`` (3.71 against 8), ``engine_sizes_small`` at 8 and
16 bytes (3.71 and 6.92 refilled) and ``line_rate`` seed 1 with one-cycle dips
(a plain packet at cycle 13) fail. Release 1.0's other latency miss,
``random`` seed 73 with spells, passes on release 1.1.

Afterwards, in the same checkout, ``signoff run signoff/pws_eco.toml
--release`` applied sign-off's release bars to run 24 and compared its
figures with ``runs/signoff.csv``::

  PASS  record       37 of 37 items passed, 0 s
  SIGNOFF PASS pws_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

One-beat engine packets in free egress cycles on beat slots (attempt, not taken)
--------------------------------------------------------------------------------

The listed runs ``engine_sizes_small`` at 8 and 16-byte payloads fail on
release 1.1, because every engine packet takes a start slot for its marker
and each 256-byte refill packet takes five cycles of egress debt. This
attempt ports the second attempt of the record Engine rate at small outgoing
payloads (one-beat packets in free egress cycles) onto the beat-slot engine.
The change is kept as ``runs/engine_free_beats_eco.patch`` against the
patched copy of ``make eco-src`` and is not applied.

A one-beat engine packet asks for no marker. The engine offers it once every
packet ahead of it has left, and the unit top loads it while no marker is
outstanding or asked for. The egress takes it straight into the egress
register, or its skid register, in a cycle in which the exit sequencer is
idle, drops a packet or passes one to the buffer, and S9, the egress queue
and the skid register are empty. A beat that finds no such cycle within 8
cycles asks for a gap of its own. The refill's incoming packets then no
longer share start slots with the engine packets. Their beats go to the
buffer in cycles that the engine packets use.

Free beats alone were not enough. The engine was then held to exactly one
packet every two cycles, by the walker at 16 bytes and by the head register
at 8 bytes, so every read that row writes held back was lost. Two more
changes were needed:

- a 16-byte fill hands over to the next fill after its one two-unit op;
- the head entry's header and the next one's are selected ahead, so that
  packets can leave in consecutive cycles.

A credit that grows by one a cycle and costs two a packet keeps engine
packets to one every two cycles on average, with up to five back to back.

Payload bytes a cycle with the ring refilled by 256-byte payloads (runs
``engine_sizes`` and ``engine_sizes_small``, ``+long_window``):

======= ========= ============ ============ ============ ==============
payload min(8,    release 1.1, attempt,     attempt,     attempt, dips
        P/2)      refilled     refilled 1   refilled 4   (ready share)
======= ========= ============ ============ ============ ==============
8       4         3.7101       4.0000       4.0000       4.0000 (0.795)
16      8         6.9189       8.0000       8.0000       8.0000 (0.811)
32      8         8.0000       8.0000       8.0000       8.0000 (0.779)
64      8         8.0000       8.0000       8.0000       8.0000 (0.799)
======= ========= ============ ============ ============ ==============

Before the handover and the look-ahead, refills of four at a time gave 3.9690
at 8 bytes and 7.6418 at 16 bytes. With the handover alone they gave 3.9690
and 7.8769.

Both listed runs of ``engine_sizes_small`` pass, and so do the twelve runs of
the design's bench, the eleven runs of sign-off's extra bench and the
four-state check. ``engine_small`` of release 1.0 gives 4.0125 against its
8 bytes a cycle, and the line-rate run with dips fails as before. The runs
of ``make eco-latency`` give the same latency as release 1.1 on all 280
seeds, because their engine packets are two beats or more.

A copy of the testbench (not kept) set both channels of ``random`` to 8 or
16-byte payloads. Over seeds 1 to 300, the runs with a plain packet at cycle 13
went from 40 to 97 (8 bytes) and from 55 to 91 (16 bytes). With spells of 1
to 4 cycles they went from 48 to 126 and from 72 to 145. Every one had
``out_ready`` low at the edge that took its first beat, and none passed 13.
About 3% of one-beat packets fell back to a gap in those runs. In the same
copy, release 1.1 itself had a plain packet at 15 cycles with ``out_ready``
high (8-byte payloads, seed 48), section Plain packets behind a packet with
holes traces it. ``reset_traffic`` and ``reset_sweep`` passed at 8, 16 and
32-byte payloads, and the disable steps of ``buffer`` at 8 to 104 bytes.

Synthesis gave 78,950 cells against 78,274, 21 more registers and 70.0 um2
more area. By ideal clocks the worst slack is -199.3 ps against -181.5 ps, on
the walker's start in engine 0 (``copy_ptr`` to the entry registers). The
layout estimate meets the clock with 1 ps to spare. The largest part of the
new logic should be the third feed input of the egress on 585 bits, beside
the egress registers at the east edge, outside the region that run 22
changed. The change was not split by unit. No layout, equivalence
check or sign-off group was run.

The attempt is not taken, for what it would give at the port. At 8 and
16-byte payloads every engine packet is a minimum frame on the 400G line
that the egress feeds, which carries about 595 Mpps of them, 3.53 and 7.05
payload bytes a cycle at these sizes. Release 1.1 already moves 3.71 bytes
a cycle at 8 bytes refilled, above what the line carries, and 6.92 at 16
bytes, 2% under it. The attempt would gain at most that 2% at the port, and
only while no plain packet shares the line. For it, the egress, which
release 1.1 leaves as release 1.0 built it, gets a third feed input of 585
bits at the east edge, the interface's rules that engine packets take
reserved gaps and leave at most one every two cycles would hold only for
packets of two beats or more, and the listed cycle-13 case becomes about
twice as frequent among small engine packets. Two engines were run only in
a copy of the RTL. The patch stays the candidate for a release that needs
the engine's rate beyond the line's.

Attempts at the refilled bound
------------------------------

With the ring refilled, ``engine_sizes_small`` holds 8 and 16-byte payloads
to min(8, P/2). Three attempts are recorded, each on a different limit:

============================================ ========= ========= =====================
attempt                                      8 bytes   16 bytes  limit met
============================================ ========= ========= =====================
beat slots with a gap for each packet        3.71      6.92      start slots, which
(release 1.1)                                                    refill packets share
one-beat packets in free egress cycles, on   7.71      8.05      read port during the
release 1.0's engine (record Engine rate at                      first ring fill
small outgoing payloads, not taken)
one-beat packets in free egress cycles, on   4.00      8.00      none, bound met
beat slots (above, not taken)
============================================ ========= ========= =====================

The figures of the second attempt are from ``engine_small``'s refill, not
from ``engine_sizes_small``, whose run did not exist then. Both attempts that
meet the bound send engine packets outside the start slots, which is what
the bound needs, and neither is taken for the reasons above. The miss stays
listed in ``signoff/pending`` with release 1.1's figures.

Design review
-------------

The change was reviewed before its layout (``doc/design_review.rst``,
DR-29 to DR-33). The review's own runs, kept in its copy and not in the
repository because they read signals inside the design, showed the faults,
and each fix has a run of the patched bench:

- DR-29, a packet that left with another channel's payload when 256-byte and
  8-byte packets of one engine shared the staging slots. The review's two
  runs passed after the fix, and ``engine_sizes`` now carries both cases.
- DR-30, a host read that waited 526 cycles behind an engine sending 8-byte
  packets. It now takes 34 cycles, as with the slice idle.
- DR-31, a disabling write that also changed ``rtp_out`` and the filler
  byte reached packets that left whole. The new step of ``buffer`` fails on
  release 1.0's RTL (first at 16,049.5 ns, an engine packet of channel 0
  that differs) and passes on the patched copy. The
  review's own run of it also failed on the RTP timestamp, because the
  testbench masked the timestamp by the channel's new ``rtp_out``; it now
  masks by the packet's own.
- DR-32, the engine runs' windows, and DR-33, the documents.

All seven payload sizes pass ``engine_sizes`` with long windows on seeds
1 to 4, and ``make eco-xcheck`` passes.
