Power
=====

The slice's power is taken at the typical corner (TT, 0.7 V, 25 C) from gate-level activity of the
sustained workload (``+test=workload``) on the routed netlist, with parasitics extracted from the
routing. The SRAM macros have typical views only, and their power comes from those views' own
tables, so every figure that includes the macros is an estimate and is marked as one. The
standard-cell figures use the kit's Liberty, and take from the SRAM views only the slew of the read
data that the cells receive.

Runs
----

The figures here are those of releases 1.0 and 1.1. Release 1.2 is a new
layout (run 28 of the run table) in the same outline, whose power, threshold
mix and hold buffers are not yet taken into this document. Run 24's
commands (``make eco``, ``make eco-targets``) run at commit d0a2f01.

Release 1.0's figures are of run 20 of the run table, the routed layout in
``build/pws_slice/final.odb`` (SHA-256 ``fa8363198c6e``). The figures of sign-off's power report
come from the clean-checkout sign-off of commit ``895804f``, which built the layout again from a
clean checkout (its ``final.odb`` has the same SHA-256) and ran ``make signoff
SIGNOFF_FLAGS=--record`` on it.

Release 1.1 is run 24, the functional ECO of the repacketizer engine on that layout, in
``build/pws_eco/final.odb`` (SHA-256 ``0396ca5b46d8``, ``make eco``). Its figures are given beside
run 20's wherever they differ. Sign-off's power figures of run 24 come from the clean-checkout
``make signoff SIGNOFF_FLAGS=--record`` of commit ``d0a2f01``, which rebuilt run 20 and run 24 with
the same final DEFs and ran the whole sign-off of both (``build/signoff_eco``).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - run
     - figures
   * - whole sign-off run ``build/pws_slice/signoff_full`` (``report.json``, check ``power``)
     - run 20: power of the whole workload run, and each instance's power in
       ``power/instances.tsv``
   * - ``make idle-power``, with the flow's extraction (``final.spef``)
     - run 20: standard-cell power in the full-load and idle windows
   * - ``make slvt-cells``
     - run 20: SLVT share of cells
   * - ``make hold-buffers``
     - run 20: hold-buffer area, by the stage that added the cells
   * - whole sign-off run ``build/signoff_eco`` (``report.json``, ``power/instances.tsv`` and
       ``power/clocks.log``)
     - run 24: power of the whole workload run, and each instance's power
   * - ``make eco-targets``, which runs ``idle-power``, ``slvt-cells`` and ``hold-buffers`` with
       ``TARGET_DB=build/pws_eco/final.odb``
     - run 24: the same figures as the three scripts above

Sustained workload
------------------

Sign-off simulates the whole workload run on the final netlist (9,139 ns), from reset through table
set-up, full load and the idle window, and averages the power over all of it. Its total is 111.3 mW
(1,017 nJ over the run). To the macros' own power from their views it adds the allowance
of the locked limits, 4 mW for each 2048x39 macro and 6 mW for each 256x128 macro (64 mW in all),
which the IR analysis uses. The activity comes from a simulation without cell delays, so glitch
power is left out.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - mW
     - internal
     - switching
     - leakage
     - total
   * - standard cells
     - 15.60
     - 8.82
     - 0.12
     - 24.54
   * - macros, from their views (estimate)
     - 20.75
     - 0.18
     - 1.80
     - 22.74
   * - macro allowance (estimate)
     -
     -
     -
     - 64.00
   * - all (estimate)
     -
     -
     -
     - 111.28

The rows are split by instance from ``power/instances.tsv``. Their sums are the figures of
``report.json``: 36.35 mW internal, 9.01 mW switching and 1.92 mW leakage, and 86.74 mW for the
macros with their allowance (estimate). Of the standard cells' 24.54 mW, 12.43 mW is sequential,
5.64 mW combinational and 6.47 mW in the clock trees.

Sign-off's power check passed on run 24 with the same workload run (9,139 ns). Its rows below are
the sums of ``power/instances.tsv``, with the split into sequential, combinational and clock by the
groups in ``power/clocks.log``, and they equal the figures of its ``report.json``.

.. list-table:: Sustained workload, run 24
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - mW
     - internal
     - switching
     - leakage
     - total
   * - standard cells
     - 15.80
     - 8.93
     - 0.18
     - 24.90
   * - macros, from their views (estimate)
     - 20.75
     - 0.18
     - 1.80
     - 22.74
   * - macro allowance (estimate)
     -
     -
     -
     - 64.00
   * - all (estimate)
     -
     -
     -
     - 111.65

The total of run 24 is 111.6 mW (1,020 nJ over the run), 36.55 mW internal, 9.11 mW switching and
1.98 mW leakage. Of the standard cells' 24.90 mW, 12.49 mW is sequential, 5.83 mW combinational and
6.58 mW in the clock trees. Its standard cells draw 0.37 mW (1.5%) more than run 20's, and the
macros' figures do not change.

Full load and idle
------------------

The testbench prints the bounds of two windows of the workload. Full load runs from the first
offered packet (one-beat plain packets in every cycle, then plain packets with TDM packets for every
engine) until the last one is sent, from 1,372.3 to 5,588.9 ns. Idle starts 200 cycles after the
slice has drained and lasts 2,700 cycles, from 5,806.4 to 7,804.4 ns, with the tables programmed
and no traffic. ``make idle-power`` simulates each window on the routed netlist and takes its power,
with the routed parasitics that the flow extracted (``final.spef``, as sign-off extracts them).
Only the standard cells count towards the idle limit.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - window
     - sequential (mW)
     - combinational (mW)
     - clock (mW)
     - standard cells (mW)
   * - full load
     - 24.570
     - 11.785
     - 12.409
     - 48.765
   * - idle
     - 0.845
     - 0.366
     - 0.850
     - 2.061

On run 20 idle standard-cell power is 4.23% of full load, against a limit of 15%. At idle the root
gates stop every group, and only the ungated branch, the trunk up to the root gates and the small
``hclk`` and ``ts_clk`` domains are clocked. The macros draw 45.2 mW at full load and 1.8 mW at idle
(estimates), which is their leakage.

On run 24 (``make idle-power TARGET_DB=build/pws_eco/final.odb``, part of ``make eco-targets``,
with the flow's ``build/pws_eco/final.spef``) the testbench gives the same two windows, and idle
standard-cell power is 4.28% of full load. The macros draw the same 45.2 and 1.8 mW.

.. list-table:: Full load and idle, run 24
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - window
     - sequential (mW)
     - combinational (mW)
     - clock (mW)
     - standard cells (mW)
   * - full load
     - 24.735
     - 12.346
     - 12.643
     - 49.723
   * - idle
     - 0.849
     - 0.417
     - 0.860
     - 2.127

Leakage and threshold voltage
-----------------------------

Leakage is taken from each instance's power in the sign-off run (``power/instances.tsv``), with the
threshold voltage given by the suffix of the cell name. Taps, fill and decap cells leak nothing in
the kit's views and are left out, and the tie cells are counted.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - threshold voltage
     - cells
     - share of cells
     - leakage (uW)
     - share of leakage
   * - RVT
     - 78,097
     - 86.1%
     - 13.1
     - 11.2%
   * - LVT
     - 11,027
     - 12.2%
     - 13.7
     - 11.7%
   * - SLVT
     - 1,605
     - 1.77%
     - 90.1
     - 77.1%
   * - standard cells
     - 90,729
     -
     - 116.8
     -
   * - macros (estimate)
     - 14
     -
     - 1,804.6
     -

On run 20 SLVT cells are 1.77% of cells (1,605 of 90,678 as ``make slvt-cells`` counts them,
without the 51 tie cells), against a limit of 25%. Nearly all are buffers of the clock trees and the
macro branches (1,496 of them drive a clock net of ``final.def``), with 83 rebuffers from repair.
They carry about three quarters of the standard-cell leakage, and standard-cell leakage is 0.12 mW,
about 6% of the idle standard-cell power.

.. list-table:: Leakage by threshold voltage, run 24
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - threshold voltage
     - cells
     - share of cells
     - leakage (uW)
     - share of leakage
   * - RVT
     - 84,971
     - 83.8%
     - 13.7
     - 7.7%
   * - LVT
     - 12,199
     - 12.0%
     - 14.5
     - 8.2%
   * - SLVT
     - 4,255
     - 4.20%
     - 148.8
     - 84.1%
   * - standard cells
     - 101,425
     -
     - 177.1
     -
   * - macros (estimate)
     - 14
     -
     - 1,804.6
     -

On run 24 SLVT cells are 4.20% of cells (4,255 of 101,373, ``make slvt-cells
TARGET_DB=build/pws_eco/final.odb``), against the same limit. Only 1,651 of them drive a clock net
of its ``final.def``. Most of the others were added by repair (1,531 rebuffers, 366 slew buffers and
410 fanout buffers, against 83 rebuffers and 4 slew buffers on run 20), and 252 are cells of the
copied cones. The cell counts of run 24 in the table are counted in its ``final.def``, leaving out
the same cells. On run 24 the SLVT cells carry 84%
of the standard-cell leakage, which grows to 0.18 mW, about 8% of run 24's idle
standard-cell power.

Hold buffers
------------

Every stage marks the cells that its hold repair adds with the stage's name. The layout tool's setup
repair also adds hold buffers where it finds hold misses, and the stage marks those too. On run 20
the 2,802 marked cells take 189.6 um2, which is 1.13% of the 16,828.8 um2 of standard cells, against
a limit of under 7%. All of them carry the names that hold repair gives its buffers (``hold<N>``).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - stage
     - hold repair
     - hold repair, shift mode
     - setup repair
     - cells
   * - clock tree
     - 1,387
     - 853
     - 40
     - 2,280
   * - route
     - 307
     - 0
     - 9
     - 316
   * - ECO
     - 175
     - 31
     - 0
     - 206
   * - all
     - 1,869
     - 884
     - 49
     - 2,802

The ECO stage repairs hold against 14 ps of hold uncertainty in place of the SDC's 8 ps, to keep a
reserve for flat timing of the chip. Most hold buffers are the smallest delay cells (1,723 of the
``hold<N>`` cells in ``final.def`` are ``HB1xp67``). The 2,802 hold buffers draw 0.10 mW of the
sustained workload's power (the ``hold<N>`` instances in sign-off's ``power/instances.tsv``).

On run 24 (``make hold-buffers TARGET_DB=build/pws_eco/final.odb``) the 7,098 marked cells take
460.6 um2, which is 2.56% of the 17,981.9 um2 of standard cells, against the same limit. Release
1.1's three repair rounds mark their cells as the ECO stage, like release 1.0's own ECO stage, and
keep the same 6 ps reserve.

.. list-table:: Hold buffers by stage, run 24
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - stage
     - hold repair
     - hold repair, shift mode
     - setup repair
     - cells
   * - clock tree
     - 1,299
     - 778
     - 40
     - 2,117
   * - route
     - 288
     - 0
     - 9
     - 297
   * - ECO
     - 4,652
     - 30
     - 2
     - 4,684
   * - all
     - 6,239
     - 808
     - 51
     - 7,098

The ECO swept 246 hold buffers with the engine's old logic, so the clock tree and route rows are
smaller than on run 20. Most of the new cells come from release 1.1's first repair round. On the
ECO's first route it found 1,885 hold misses at FF (worst -39.9 ps), and it took the hold buffers
from 2,556 to 6,676 (``build/pws_eco/reports/eco_repair_before.txt`` and ``eco_repair_after.txt``,
which ``make eco`` prints). Of the 7,098, 4,970 are ``HB1xp67``. On run 24 the 7,098 hold buffers
draw 0.11 mW of the sustained workload's power.
