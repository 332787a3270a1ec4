Layout of the corrected RTL
===========================

Three RTL changes came after run 11. The engine's read queue grew from two
entries to four (record Engine rate at small outgoing payloads), the TDM
buffer's admission counts the slots that an engine hands back while a packet
is being decided (record Buffer admission on a run of one channel's
packets), and the scan clock muxes became one kit cell each. The flow is
otherwise the one of run 11, and each run below starts from synthesis.

Run 12 routed the four-entry queue's first form (three entries) with the
flow of run 11. Everything closed except insertion delay, which came out
3 ps over its limit:

::

  TARGET core_clk_insertion 383.32 ps (at most 380) MISSED
  latest u_packet_fifo.g_row[9].beat[193]$_DFF_P_/CLK, 415.8 ps with the late derate

The tree had not grown in one place. Sampled by root gate, every group's
mean arrival at SS was 8 to 15 ps later than in run 11. The FIFO row that
ends latest had picked up a leaf buffer of fanout one in front of its row
gate and a fourth level below it, and the tree builder balances every other
branch to its deepest one. Run 11 had left 9 ps of margin against this kind
of change, so the fix went to the common part of every path instead:

======================================= ========= ================================
stage of the path at SS                 run 12    fix
======================================= ========= ================================
clock port buffer                       16 ps     kept (sign-off wants it)
scan clock mux, synthesized OR-AND      47 ps     one AND-OR cell (``AO22x2``)
root buffer                             27 ps     kept
root gate                               18 ps     kept
delay cell of every register tree       26-31 ps  SLVT tried, RVT kept (below)
======================================= ========= ================================

Stacking the 16 FIFO row gates at the middle of their registers was tried
first (run 13). Every row's 569 registers spread over the same 210 by
150 um, so the stack gave every row the deepest tree, and insertion went to
402 ps. It was dropped. The SLVT delay cell alone (run 14) gave 370 ps, and
with the mux cell (run 15) 345 ps. The macros tap their group's gate ahead of
the delay cell, so their offsets fell by the same 13 ps. On run 17 that left
label way 1 clocked 9 ps after the registers' mean at SS, against the
specification's rule that every macro is clocked early, and the offset
table's generator could not take its offset away at FF:

::

  Error: offset_table.tcl, 102 u_lookup.u_way[1].u_macro is late by more than its buffer's delay at ff

Run 18 therefore keeps the mux cell and goes back to the RVT delay cell. Its
insertion is 353.1 ps, 27 ps under the limit, and every macro is early by
20.9 to 67.8 ps at SS on the routed layout (``make clock-offsets``).

Run 15 missed setup by 0.3 ps on one path, from ``in_valid`` through the OR
tree of the egress busy term to ``busy_egress_q``, which stands on the
ungated root beside the clock pin and is clocked about 60 ps before the
registers that the port budget refers to. The ECO resized two cells and left
it. Run 16 added the buffer admission fix and routed with 10.5 ps of setup
at SS, that path included, so the path was not changed.

.. list-table::
   :header-rows: 1
   :widths: 8 36 10 10 10 10 16

   * - run
     - change
     - setup SS
     - hold FF
     - insertion
     - skew SS
     - hold buffers
   * - 11
     - frozen RTL (reference)
     - +9.3
     - +5.5
     - 371.1
     - 36.6
     - 1.75%
   * - 12
     - three-entry read queue
     - +21.6
     - +3.4
     - 383.3
     - 46.0
     - 1.50%
   * - 13
     - as 12, FIFO row gates stacked
     - +5.8
     - +2.0
     - 402.2
     - 50.4
     - not kept
   * - 14
     - as 12, SLVT delay cell
     - +2.6
     - +3.4
     - 370.4
     - 39.3
     - 1.08%
   * - 15
     - four-entry queue, AND-OR mux, SLVT delay cell
     - -0.3
     - +2.0
     - 344.6
     - 42.2
     - 1.33%
   * - 16
     - as 15, buffer admission fix
     - +10.5
     - +0.5
     - 342.4
     - 43.0
     - 1.20%

   * - 17
     - as 16, strong select inverter for the clock muxes
     - +6.8
     - +3.0
     - 338.9
     - 38.3
     - 1.24%

   * - 18
     - as 17, RVT delay cell
     - +4.0
     - +3.9
     - 353.1
     - 41.2
     - 1.16%

   * - 19a
     - engine header fix, hold reserve of 6 ps at the ECO stage
     - +3.2
     - +5.8
     - 395.9
     - 75.1
     - not kept
   * - 19
     - as 19a, strong first buffer behind a delay cell with several loads
     - +10.9
     - +6.4
     - 361.4
     - 38.4
     - 1.59%

The figures are the flow's own, from its final report on the routed and
extracted layout, in ps. Every run routed with no overflow and no router
marker. On run 16 every target script met its limit (skew 43.0 ps,
insertion 342.4 ps, offsets up to 57.5 ps, Gray bus 92.2 and 46.7 ps, hold
buffers 1.20%, SLVT 1.78%, idle power 3.96%).

A whole sign-off run of run 16 (``make signoff SIGNOFF_FLAGS=--record`` from
a clean checkout of commit 7a07d66) failed its electrical check on four pins:

::

  FAIL  electrical   11 of 13 items passed, 577 s
        fail slew/func/SS: 4 pins over; worst u_clocking.u_mux_ts.u_mux/A2 0.3803 ns (at most 0.32), u_clocking.u_mux_host.u_mux/A2 0.3801 ns (at most 0.32)

Synthesis shares one inverter of ``scan_mode`` between the three muxes' A2
pins, and with the mux cell it was an INVx1 whose net crosses the die from
the ``core_clk`` pin to the ``hclk`` and ``ts_clk`` muxes. The select is
constant in both modes, so timing repair never sees the net. The tree stage
now gives that inverter the INVx8 of its threshold voltage. On the routed
extraction of run 16, swapping the cell alone read 142 ps with an INVx4 and
113 ps with an INVx8, and run 17, routed with it, reads 111 ps on the A2 pins
(``report`` of the pins' slew with the case analysis on ``scan_mode``
removed).

Sign-off of run 18
------------------

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit c55d190
rebuilt run 18 and gave SIGNOFF PASS with 28 checks, and recorded
``runs/signoff.csv``. ``make signoff`` from a clean checkout of commit
c47ad05, which adds testbench steps for three surviving mutants
(``runs/mutants.rst``), rebuilt the same final DEF and passed 29 checks, the
record check included. Excerpt of the second run's log:

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 35 s
  PASS  placement    4 of 4 items passed, 43 s
  PASS  structure    7 of 7 items passed, 50 s
  PASS  design       14 of 14 items passed, 54 s
  PASS  grid         7 of 7 items passed, 123 s
  PASS  equiv        6 of 6 items passed, 125 s
  PASS  crossings    9 of 9 items passed, 151 s
  PASS  lvs          7 of 7 items passed, 375 s
  PASS  electrical   13 of 13 items passed, 578 s
  PASS  parasitics   3 of 3 items passed, 580 s
  PASS  corners      11 of 11 items passed, 582 s
  PASS  slack        48 of 48 items passed, 584 s
  PASS  power        6 of 6 items passed, 911 s
  PASS  bench        18 of 18 items passed, 1096 s
  PASS  coverage     3 of 3 items passed, 1165 s
  PASS  macros       11 of 11 items passed, 1271 s
  PASS  rtl          6 of 6 items passed, 1438 s
  PASS  ir           2 of 2 items passed, 1508 s
  PASS  routing      6 of 6 items passed, 1966 s
  PASS  gatesim      24 of 24 items passed, 2053 s
  PASS  exceptions   3 of 3 items passed, 2092 s
  PASS  clocks       16 of 16 items passed, 2092 s
  PASS  constrained  19 of 19 items passed, 2092 s
  PASS  sdc          23 of 23 items passed, 2093 s
  PASS  mutants      2 of 2 items passed, 2666 s
  PASS  drc          3 of 3 items passed, 2668 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       30 of 30 items passed, 0 s
  SIGNOFF PASS pws_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  ...
  targets: every target met or pending, and every damaged case missed
  views-check: the views agree with the block at ss ff
  bench-misses: 4 listed runs still fail
  signoff: failed: bench-misses

The scan shift simulation passed on all 18 chains of the routed netlist, and
the equivalence proof of the routed netlist passed. The target fails only on
the four runs kept as listed misses.

Run 19
------

Run 19 carries the engine's header fix (record Channel reconfiguration with
traffic in flight), which adds 89 registers and changes synthesis all over
the flat netlist (76,445 cells against 76,602), and one flow change: the
ECO stage repairs hold against 6 ps more hold uncertainty than the SDC's.
Flat timing of a chip can read hold inside a block 4 to 6 ps worse than the
block alone, and run 18 left 3.9 ps at FF inside the block. On run 18's
routed layout the reserve cost 247 buffers and no setup, and FF hold went
from 3.9 to 5.8 ps. A positive ``-hold_margin`` was tried first on the same
layout and not kept. The layout tool then also pads every end that it judges
narrow, which added 4,282 buffers, took hold buffers to 2.75% of cell area
and left setup at -9.1 ps.

The first layout of the new netlist (run 19a) missed insertion delay:

::

  TARGET core_clk_insertion 395.89 ps (at most 380) MISSED
  latest u_egress.egress_valid$_DFF_PN0_/CLK, 422.1 ps with the late derate

The tree builder had given the ungated register tree no single first buffer,
so the delay cell that the tree stage puts at the head of every register
tree drove the tree's two halves itself, across the die:

::

  Fanout    Cap   Slew  Delay   Time   Description
       1   14.5   16.1   20.5  226.5 ^ core_clk_free_buffer/Y (BUFx16f_ASAP7_75t_SL)
       2   13.3  106.4   88.1  314.6 ^ core_clk_free_delay_0/Y (BUFx2_ASAP7_75t_R)
       1    1.2   17.3   43.1  357.7 ^ clkbuf_1_1_0_core_clk_free/Y (BUFx8_ASAP7_75t_SL)

On run 18 the same cell drove one BUFx12f beside it in 48 ps. The other nine
register trees of run 19a have a single first buffer, as before. Where a
tree has several, the tree stage now puts a BUFx12f at the centre of them
behind the delay cell, which gives the ungated tree the shape that it had
on run 18. Run 19 routed with insertion at 361.4 ps, and every target script
met its limit: skew 38.4 ps, offsets up to 76.7 ps, Gray bus 99.4 and
50.8 ps, hold buffers 1.59%, SLVT 1.76% and idle power 4.15%.

Gate simulation in scan mode
----------------------------

The clean-checkout ``make signoff`` of commit 901a3cf rebuilt run 19 and
passed 27 of sign-off's 28 checks. Gate simulation of the final netlist
failed ``host_meet`` with every seed:

::

  FAIL  gatesim      23 of 24 items passed, 2317 s
  BENCH ERROR 655.0 ns: write of 0x00010 in scan mode got ERROR
  BENCH ERROR 745.0 ns: TS_RATE reads 00000000 in scan mode after a write of ffffffff

The fault was in the testbench. Its step that reads ``TS_NOW`` in scan mode
ran straight after the shift step, with ``scan_en`` still at 1. The RTL has
no scan multiplexers, so there the host port kept working, but the flops of
the routed netlist shift in that state and the port answered from chain
data. The step now powers the slice up and enters capture (``scan_mode`` at
1, ``scan_en`` at 0) before its accesses, and the specification (Test) now
says what capture does. The RTL bench passes, and with the timestamp tree's
clock mux held on ``ts_clk`` the step still fails:

::

  BENCH ERROR 3945.0 ns: TS_NOW advanced by 25 between two reads in scan mode, expected 20 for 20 scan_clk edges (25 ts_clk edges)

On the same routed netlist, ``signoff run --only gatesim`` then passed:

::

  PASS  gatesim      24 of 24 items passed, 696 s

The clean-checkout ``make signoff SIGNOFF_FLAGS=--record`` of commit 5a1321f
then rebuilt the same layout (the same final DEF and database) and passed
every check that applies. Everything but the listed misses of ``make
bench-misses`` passed in the project's part of the target:

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 56 s
  PASS  structure    7 of 7 items passed, 69 s
  PASS  placement    4 of 4 items passed, 70 s
  PASS  design       14 of 14 items passed, 91 s
  PASS  grid         7 of 7 items passed, 120 s
  PASS  equiv        6 of 6 items passed, 169 s
  PASS  crossings    9 of 9 items passed, 289 s
  PASS  lvs          7 of 7 items passed, 493 s
  PASS  coverage     3 of 3 items passed, 663 s
  PASS  bench        18 of 18 items passed, 830 s
  PASS  parasitics   3 of 3 items passed, 832 s
  PASS  electrical   13 of 13 items passed, 833 s
  PASS  corners      11 of 11 items passed, 839 s
  PASS  slack        48 of 48 items passed, 839 s
  PASS  macros       11 of 11 items passed, 885 s
  PASS  power        6 of 6 items passed, 1372 s
  PASS  rtl          6 of 6 items passed, 1668 s
  PASS  ir           2 of 2 items passed, 2394 s
  PASS  exceptions   3 of 3 items passed, 2465 s
  PASS  constrained  19 of 19 items passed, 2465 s
  PASS  clocks       16 of 16 items passed, 2466 s
  PASS  sdc          23 of 23 items passed, 2471 s
  PASS  routing      6 of 6 items passed, 2515 s
  PASS  gatesim      24 of 24 items passed, 2631 s
  PASS  mutants      2 of 2 items passed, 3232 s
  PASS  drc          3 of 3 items passed, 3272 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS pws_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  check-route: routed_overflow 0
  PASS  check-route: routed_drc 0
  PASS  check-route: routed_unrouted 0
  PASS  check-route: routed_setup_ss 10.9
  PASS  check-route: routed_hold_ss 30.2
  PASS  check-route: routed_setup_ff 159.8
  PASS  check-route: routed_hold_ff 6.4
  targets: every target met or pending, and every damaged case missed
  views-check: the views agree with the block at ss ff
  bench-misses: 4 listed runs still fail

A second clean-checkout ``make signoff`` of commit 6cd545a, which adds only
documents and the record, rebuilt the same final DEF and passed 29 checks,
the record check among them:

::

  PASS  record       30 of 30 items passed, 0 s
  SIGNOFF PASS pws_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
