Release 1.3: one engine at 8 bytes a cycle behind long incoming payloads
========================================================================

Release 1.2 listed one engine at 7.64 bytes a cycle when 1,024-byte
incoming payloads refill its ring. The same cause was at work from 768
bytes. Release 1.3 mends it in the engine's walker and lays the block out
again from synthesis with the release's own flow.

Cause
-----

The walker keeps to 8 bytes a cycle by emitting a 16-byte op and then
skipping a cycle. Row writes have first claim on the buffer macros, and the
writes of one incoming payload hold all four macros for one cycle per row:
12 cycles at 768 bytes and 16 at 1,024. The walker makes six to eight ops in
that time and its read queue holds six, so it waits on a full queue. Once
the writes end, the queue drains at one op a cycle, but the walker went on
at its old pace and never made up the cycles it had waited. At 512 and 640
bytes the queue covers the writes and nothing is lost.

Fix
---

The walker counts the cycles in which it could emit but the queue is full,
up to 31, and for each one it emits a 16-byte op without the skip cycle
after it. The count only stands in for cycles already lost, so the walker
stays at 8 bytes a cycle on average and never runs ahead of that pace. The
change adds a five-bit counter to each engine (``walk_lag`` in
``rtl/pws_repack_engine.sv``).

The testbench gains the run ``engine_long_payloads`` (``make bench-more``,
in CI). One engine converts incoming payloads of 512, 640, 768, 896 and
1,024 bytes, each size on a channel of its own with a ring of four slots, to
256-byte outgoing payloads, refilled whenever the ring has room, and each
size must reach 8 bytes a cycle over 6,000 cycles.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - incoming payload, bytes
     - release 1.2 RTL
     - release 1.3 RTL
   * - 512
     - 8.00
     - 8.00
   * - 640
     - 8.00
     - 8.00
   * - 768
     - 7.84 (fails)
     - 8.00
   * - 896
     - 7.73 (fails)
     - 8.00
   * - 1,024
     - 7.64 (fails)
     - 8.00

A count of 15 (run 30) was enough for one engine, but the slice built with
three engines moved 7.15 bytes a cycle each, where 31 gives 7.76. Two
engines give 7.76 with either count, so another limit binds there. Four
engines rise from 5.95 to 6.21 to 6.25 each, 24.91 in all, and stay listed
(``bench_four_engines``).

Every run of sign-off's bench keeps its verdict. Its figures are unchanged
but one: ``engine_rate`` moves 8.26 payload bytes a cycle while the ring
drains, against 8.17 before. In ``make engine-rates`` the refilled figures
are unchanged, and the draining ring's rate rises at 32, 64 and 104 bytes
(8.27, 8.07 and 8.00 before, 8.41, 8.22 and 8.24 now). In both, the walker
makes up the cycles that the back-to-back incoming payloads cost it. The listed misses of ``make
bench-misses`` give the same figures as before (3.71, 6.92 and the cycle-13
first beat). ``random`` at seeds 1 to 200, and at seeds 1, 7, 115 and 132
with spells of backpressure of up to 2 and 4 cycles, gave the same verdicts
with the RTL of release 1.2 and of release 1.3: every run passes except seed
70 and seed 1 with spells of up to 4, where a plain packet leaves at cycle 13
after a first beat that transferred while ``out_ready`` was low (the listed
miss). The proofs of ``make formal`` hold on the new RTL, and sign-off's
mutant check draws the same three surviving control mutants, 93, 97 and 108.

Not run: the slice with five engines, and a test that bounds the walker's
short bursts above 8 bytes a cycle other than through the averages above.

Layout
------

Run 30 laid out the RTL with a count of 15 and run 31 with the count of
31, which release 1.3 takes. Both kept the frozen outline: floorplan
utilization was 63.80% and 63.82%, inside the floorplan check's 63 +- 1%.
Synthesis gave run 31 79,014 cells, 30,564 of them registers, five more
registers than run 29. Neither route had overflow, markers or unrouted nets.
The routed repair stage of run 31 sized up one buffer on ``scan_mode`` and
644 on ``scan_en``, added 75 cells in hold repair, gave no resized cell its
size back, and left::

  routed and extracted
  corner check    worst_ps       tns_ps  failing
  ss     setup         6.8          0.0        0
  ff     hold          6.9          0.0        0

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - run 29 (release 1.2)
     - run 30
     - run 31
   * - synthesized cells
     - 79,964
     - 78,760
     - 79,014
   * - final: setup at SS, hold at FF (flow)
     - +3.5, +5.3 ps
     - +16.8, +5.5 ps
     - +6.8, +6.9 ps
   * - setup and hold at sign-off
     - +4.0, +7.0 ps
     - not run
     - +9.3, +7.0 ps
   * - standard cells after routing, area
     - 94,312, 17,531.9 um2
     - 93,609, 17,476.2 um2
     - 95,570, 17,623.3 um2
   * - hold buffers
     - 2,968 (1.15%)
     - 3,105 (1.19%)
     - 4,544 (1.67%)

Run 31 has about half as many hold buffers again as run 29. The clock
tree stage added 2,166 in function mode and 1,192 in shift mode, the route
stage 1,111 and the routed repair stage 75. Why hold repair needed more of
them than in run 29 was not traced. The share stays far under its limit of
7%.

The release run
---------------

The clean-checkout ``make signoff SIGNOFF_FLAGS=--record`` of commit
d1b4ed3 rebuilt run 31 to the same final DEF (same SHA-256) and gave::

  PASS  electrical   13 of 13 items passed, 671 s
  PASS  slack        48 of 48 items passed, 674 s
  PASS  ir           2 of 2 items passed, 1630 s
  PASS  drc          3 of 3 items passed, 3071 s
  PASS  mutants      2 of 2 items passed, 3124 s
  SIGNOFF PASS pws_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +9.30 ps, hold +6.95 ps, 111.60 mW over the workload run, IR
drop of 0.62% on VDD and 0.55% on VSS, line and branch coverage of 99.5%
and 97.9%, and 28 of 30 mutants (17 of 20 in the control draw) caught by
the design's own bench. Sign-off's DRC ran on 188 of the die's 936
windows, as it always does. Every project target passed with its damaged
cases missed (core_clk skew 46.09 ps, insertion 367.76 ps, offsets 69.90 ps
at most with the latest macro 26.14 ps early, Gray bus skew 78.00 and 40.37
ps, hold buffers 1.67%, SLVT 2.04%, idle power 4.08%), and so did the scan
shift simulation of the routed netlist, its equivalence proof, the routed
checks of both modes, the four-state check, the check of the hand-off views,
``make engine-rates`` and ``make bench-more`` with ``engine_long_payloads``.
``make bench-misses`` fails on the listed misses, as it must, with four
engines at 6.21 to 6.25 bytes a cycle each. The run took 78 minutes.

In the same checkout, ``signoff run signoff/pws_slice.toml --release``
then applied sign-off's release bars to run 31, in which the extra bench
counts for neither coverage nor mutants, and compared its figures with
``runs/signoff.csv``::

  PASS  record       37 of 37 items passed, 0 s
  SIGNOFF PASS pws_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

By the design's own bench, mutants 11 and 21 survive in the whole draw and
93, 97 and 108 in the control draw, the same five as in release 1.2, all as
described in the record Proofs on surviving mutants. ``make ci`` in a clean
clone of the documents' commit 9bfff79 passed in 28 minutes.
