Release 1.4: every lost walker cycle made up
============================================

Release 1.3 made one engine keep 8 bytes a cycle when long incoming
payloads refill its ring one at a time. With two or more such payloads back
to back, and with two or three engines side by side, the engine still fell
below 8. Release 1.4 mends that in the engine's walker and lays the block
out again from synthesis with the release's own flow.

Cause
-----

Release 1.3's walker counted the cycles in which a full read queue held it,
up to 31, and made up each with a 16-byte op that had no skip cycle after
it. That count lost cycles in two ways. It stopped at 31, while payloads
that arrive back to back hold every buffer macro for longer. And it counted
nothing when a fill had ended and the next could not start, because the
packets ahead still held the staging slots or the packet ring while their
gaps waited behind the egress debt of the incoming packets.

Fix
---

The walker now counts every cycle that it loses while a channel holds data
(``walk_lag`` in ``rtl/pws_repack_engine.sv``, commits 8584b2f and 2de3059):

- a cycle in which it could emit but the read queue is full, as before;
- a cycle in which a fill could start, with the walker idle or handing over
  after a last op of one unit, a channel ready and a channel picked, but
  the start does not come: the staging slots, the packet ring or a stale
  pick hold it.

Each counted cycle is made up as before. The count is nine bits wide and
stops at 511. It starts again from zero whenever the walker is idle and no
channel holds data. Without that reset (commit 8584b2f alone), cycles
counted at 8-byte outgoing payloads, where the start slots hold the engine
at 3.71 bytes a cycle and the count sits at its stop, were made up in the
next traffic: ``engine_small`` then gave 10.67 and 9.92 bytes a cycle at
32 and 64 bytes, where release 1.3 gives 7.99 and 8.00. With the reset
those figures are release 1.3's again.

Tests
-----

The testbench gains these runs, each with 1,024-byte incoming payloads
(with an RTP header) converted to 256-byte outgoing payloads, and each
must reach 8 bytes a cycle:

- ``engine_bursts`` (``make bench-more``): one engine whose channels share
  16 slots of 16 rows. The source offers a round of payloads back to back
  whenever every channel has room for its share and none of its packets
  waits at the ingress. The rate is taken over a whole number of rounds,
  about 8,500 cycles, after the first 96 engine packets.
- ``make bench-engines`` (new target, in CI and in ``make signoff``):
  ``four_engines`` on the slice built with four engines, with two and with
  three of them in use, and with three on rings of five slots
  (``+rate_slots=5``, rows 0, 80 and 160). The rate is taken over 12,000
  cycles after each engine's first eight packets.

The runs were made with the testbench of commit 8584b2f on release 1.3's
engine and on the new one:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - run
     - release 1.3 RTL
     - release 1.4 RTL
   * - ``engine_bursts +burst=2``
     - 7.9380 (fails)
     - 8.0000
   * - ``engine_bursts +burst=3``
     - 7.9175 (fails)
     - 8.0000
   * - ``engine_bursts +burst=4``
     - 7.7283 (fails)
     - 8.0000
   * - ``engine_bursts +burst=4 +burst_channels=2``
     - 7.7283 (fails)
     - 8.0000
   * - ``engine_bursts +burst=4 +burst_channels=4``
     - 7.7283 (fails)
     - 8.0000
   * - ``four_engines +rate_engines=2``
     - 7.7616, 7.7730 (fails)
     - 8.0028, 8.0062
   * - ``four_engines +rate_engines=3``
     - 7.7576 each (fails)
     - 8.0569, 8.0639, 8.0619
   * - ``four_engines +rate_engines=3 +rate_slots=5``
     - 7.7251 to 7.7264 (fails)
     - 8.0952, 8.0934, 8.0915
   * - ``four_engines`` (four engines, listed)
     - 6.2253 to 6.2439
     - 6.2253 to 6.2439

A round of one payload gives 8.0000 with either RTL, and is left out of the
kept runs. Rounds of 6, 8, 10, 12 and 15 payloads, and of 8 over two and 12
over four channels, gave 8.0000 with the new RTL in a one-off run.

On the final RTL, every run of ``make bench``, ``make engine-rates``,
``make bench-misses`` and the earlier runs of ``make bench-more`` gives
the same figures and verdicts as release 1.3's RTL, and ``random`` at
seeds 1 to 200 gives the same log line for line. ``random`` at seeds 1, 7,
73, 115 and 132 with spells of backpressure of up to 2 and 4 cycles keeps
its verdicts: seed 1 with spells of up to 4 fails on the listed cycle-13
first beat, as before. The proofs of ``make formal`` take the engine
mutants at their new lines, 620 and 466.

How far the count goes was measured once with a monitor in a scratch copy
of the engine, which is not kept in the tree. Peaks by run, on the final
RTL:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - run
     - peak of the count
   * - ``engine_bursts``, rounds of 2, 3, 4 and 15, one, two or four channels
     - 179 to 193, when the 16 empty slots fill at the start
   * - ``four_engines``, two, three, three on five slots
     - 85, 139, 167
   * - ``engine_long_payloads``
     - 29
   * - ``engine_sizes`` from 32 bytes
     - 3 to 6
   * - ``engine_rate``
     - 380, in its phase of 8-byte payloads
   * - ``engine_sizes`` at 16 bytes, ``engine_small``
     - 472, 491
   * - ``engine_sizes`` at 8 bytes, ``four_engines`` with four
     - 511, the stop

The count goes past 193 only where the start slots or the buffer hold the
engine below 8 bytes a cycle, and there the cycles cannot be made up. That
no legal traffic with ``out_ready`` high takes it past 511 is argued from
the 256 cycles of row writes that fill the whole buffer, not proved.

Layout
------

Run 32 laid out the RTL of commit 8584b2f, before the count's reset at
idle, and run 33 the RTL of commit 2de3059, which release 1.4 takes. Both
kept the frozen outline: floorplan utilization was 63.81% and 63.87%,
inside the floorplan check's 63 +- 1%. Synthesis gave run 33 79,510 cells,
30,568 of them registers, four more registers than run 31 (the count's four
new bits). Neither route had overflow, markers or unrouted nets. The routed
repair stage of run 33 sized up one buffer on ``scan_mode`` and 1,003 on
``scan_en``, added 23 cells in hold repair in function mode and 26 in shift
mode, gave no resized cell its size back, and left::

  routed and extracted
  corner check    worst_ps       tns_ps  failing
  ss     setup        17.9          0.0        0
  ff     hold          7.7          0.0        0

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - run 31 (release 1.3)
     - run 32
     - run 33
   * - synthesized cells
     - 79,014
     - 78,877
     - 79,510
   * - final: setup at SS, hold at FF (flow)
     - +6.8, +6.9 ps
     - +1.3, +7.4 ps
     - +17.9, +7.7 ps
   * - setup and hold at sign-off
     - +9.3, +7.0 ps
     - not run
     - +18.0, +7.7 ps
   * - standard cells after routing, area
     - 95,570, 17,623.3 um2
     - 93,849, 17,485.7 um2
     - 94,444, 17,557.0 um2
   * - hold buffers
     - 4,544 (1.67%)
     - 3,540 (1.35%)
     - 3,684 (1.35%)

Hold buffers fall back from run 31's 1.67% to 1.35%. As with run 31's rise,
the cause was not traced. The scan-enable tree of run 33 is slower than
run 31's: ``make views-scan-en`` finds its latest pin 3,190.6 ps after the
port at SS and 1,600.8 ps at FF, against 1,429.4 and 726.3 ps, and the routed
repair stage sized up 1,003 of its buffers, against 644. Shift mode passes
at sign-off, and the 10 ns ``scan_clk`` period leaves ``scan_en`` a window
of about 6.9 ns at SS (integration notes, section Scan). The cause was not
traced.

The release run
---------------

The clean-checkout ``make signoff SIGNOFF_FLAGS=--record`` of commit
d976c14 rebuilt run 33 to the same final DEF (same SHA-256 as the run in the
working build) and gave::

  PASS  ir           2 of 2 items passed, 1777 s
  PASS  mutants      2 of 2 items passed, 3013 s
  PASS  drc          3 of 3 items passed, 3016 s
  SIGNOFF PASS pws_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +18.01 ps, hold +7.70 ps, 111.67 mW over the workload run, IR
drop of 0.68% on VDD and 0.65% on VSS, line and branch coverage of 99.5%
and 97.9%, and 28 of 30 mutants (17 of 20 in the control draw) caught by
the design's own bench. Sign-off's DRC ran on 188 of the die's 936
windows, as it always does. Every project target passed with its damaged
cases missed (core_clk skew 41.20 ps, insertion 359.72 ps, offsets 79.40 ps
at most with the latest macro 23.20 ps early, Gray bus skew 100.57 and
49.76 ps, hold buffers 1.35%, SLVT 1.80%, idle power 4.07%), and so did the
scan shift simulation of the routed netlist, its equivalence proof, the
routed checks of both modes, the four-state check, the check of the
hand-off views, ``make engine-rates``, ``make bench-more`` with
``engine_bursts`` and ``make bench-engines``. ``make bench-misses`` fails on
the listed misses, as it must, with four engines at 6.23 to 6.24 bytes a
cycle each. The run took 94 minutes.

In the same checkout, ``signoff run signoff/pws_slice.toml --release``
then applied sign-off's release bars to run 33 and compared its figures
with ``runs/signoff.csv``::

  PASS  record       37 of 37 items passed, 0 s
  SIGNOFF PASS pws_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

By the design's own bench, mutants 11 and 21 survive in the whole draw and
93, 97 and 108 in the control draw, the same five as in release 1.3
(record Proofs on surviving mutants). The proofs of ``make formal`` named
the engine mutants at lines 620 and 466 in commit d976c14, two lines above
where the count's reset had moved them, so ``make formal`` failed there on
its own line check. Commit 0ee6494 sets them to 622 and 468, and
``make formal`` then holds.
