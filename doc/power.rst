Power
=====

The slice's power is taken at the typical corner (TT, 0.7 V, 25 C) from gate-level activity of the
sustained workload (``+test=workload``) on the routed netlist, with parasitics extracted from the
routing. The SRAM macros have typical views only, and their power comes from those views' own
tables, so every figure that includes the macros is an estimate and is marked as one. The
standard-cell figures use the kit's Liberty, and take from the SRAM views only the slew of the read
data that the cells receive.

Run and sources
---------------

The figures here are those of release 1.3, run 31, the routed layout in
``build/pws_slice/final.odb`` (SHA-256 ``56f9e873f427``). Run 31 lays out the current RTL from
synthesis. A clean-checkout ``make signoff SIGNOFF_FLAGS=--record`` of commit d1b4ed3 built it, ran
the whole sign-off on it with SIGNOFF PASS and then ran the project's target scripts on the same
database. The figures of the earlier releases are kept in the run records Release 1.0,
Release 1.1 and Release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - source
     - figures
   * - whole sign-off run ``build/pws_slice/signoff_full`` (``report.json``, check ``power``)
     - power of the whole workload run, each instance's power in ``power/instances.tsv``, and the
       split into sequential, combinational and clock by the groups in ``power/clocks.log``
   * - ``make idle-power``, with the flow's extraction (``final.spef``)
     - standard-cell power in the full-load and idle windows
   * - ``make slvt-cells``
     - SLVT share of cells
   * - ``make hold-buffers``
     - hold-buffer area, by the stage that added the cells

Sustained workload
------------------

Sign-off simulates the whole workload run on the final netlist (9,139 ns), from reset through table
set-up, full load and the idle window, and averages the power over all of it (1,020 nJ over the
run). To the macros' own power from their views it adds the allowance of the locked limits, 4 mW for
each 2048x39 macro and 6 mW for each 256x128 macro, which the IR analysis uses. The
activity comes from a simulation without cell delays, so glitch power is left out.

.. list-table:: Sustained workload, run 31
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - mW
     - internal
     - switching
     - leakage
     - total
   * - standard cells
     - 15.79
     - 8.94
     - 0.13
     - 24.86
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
     - 111.60

The rows are split by instance from ``power/instances.tsv``. Their sums are the figures of
``report.json``, which gives 36.54 mW internal, 9.12 mW switching and 1.93 mW leakage, and 86.74 mW
for the macros with their allowance (estimate). Of the standard cells' 24.86 mW, 12.57 mW is
sequential, 5.83 mW combinational and 6.46 mW in the clock trees.

Full load and idle
------------------

The testbench prints the bounds of two windows of the workload. Full load runs from the first
offered packet (one-beat plain packets in every cycle, then plain packets with TDM packets for every
engine) until the last one is sent, from 1,372.3 to 5,588.9 ns. Idle starts 200 cycles after the
slice has drained and lasts 2,700 cycles, from 5,806.4 to 7,804.4 ns, with the tables programmed
and no traffic. ``make idle-power`` simulates each window on the routed netlist and takes its power,
with the routed parasitics that the flow extracted (``final.spef``, as sign-off extracts them).
Only the standard cells count towards the idle limit.

.. list-table:: Full load and idle, run 31
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - window
     - sequential (mW)
     - combinational (mW)
     - clock (mW)
     - standard cells (mW)
   * - full load
     - 24.919
     - 12.325
     - 12.484
     - 49.728
   * - idle
     - 0.848
     - 0.425
     - 0.758
     - 2.031

Idle standard-cell power is 4.08% of full load, against a limit of 15%. At idle the root gates stop
every group, and only the ungated branch, the trunk up to the root gates and the small ``hclk`` and
``ts_clk`` domains are clocked. The macros draw 45.1 mW at full load and 1.8 mW at idle (estimates),
which is their leakage.

Leakage and threshold voltage
-----------------------------

Leakage is taken from each instance's power in the sign-off run (``power/instances.tsv``), with the
threshold voltage given by the suffix of the cell name. Taps, fill and decap cells leak nothing in
the kit's views and are left out, and the tie cells are counted.

.. list-table:: Leakage by threshold voltage, run 31
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - threshold voltage
     - cells
     - share of cells
     - leakage (uW)
     - share of leakage
   * - RVT
     - 80,025
     - 83.7%
     - 13.6
     - 10.5%
   * - LVT
     - 13,662
     - 14.3%
     - 16.1
     - 12.4%
   * - SLVT
     - 1,948
     - 2.04%
     - 100.1
     - 77.2%
   * - standard cells
     - 95,635
     -
     - 129.7
     -
   * - macros (estimate)
     - 14
     -
     - 1,804.6
     -

``make slvt-cells`` leaves out the 65 tie cells and reads the same 2.04% (of 95,570 cells), against
a limit of 25%. Nearly all SLVT cells are buffers of the clock trees and the macro branches
(1,755 of them drive a clock net of ``final.def``). The others are 138 rebuffers from repair and 55
further buffers and gates. The SLVT cells carry about three quarters of the standard-cell leakage,
and the standard cells' leakage is about 6% of their idle power.

Hold buffers
------------

Every stage marks the cells that its hold repair adds with the stage's name. The layout tool's setup
repair also adds hold buffers where it finds hold misses, and the stage marks those too. On run 31
the marked cells take 294.6 um2, which is 1.67% of the 17,623.3 um2 of standard cells, against
a limit of under 7%. All of them carry the names that hold repair gives its buffers (``hold<N>``).

.. list-table:: Hold buffers by stage, run 31
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - stage
     - hold repair
     - hold repair, shift mode
     - setup repair
     - cells
   * - clock tree
     - 2,112
     - 1,192
     - 54
     - 3,358
   * - route
     - 1,111
     - 0
     - 0
     - 1,111
   * - routed repair
     - 75
     - 0
     - 0
     - 75
   * - all
     - 3,298
     - 1,192
     - 54
     - 4,544

The routed repair stage repairs hold against 14 ps of hold uncertainty in place of the SDC's 8 ps,
to keep a reserve for flat timing of the chip. Hold repair can also size cells down into slow
drivers, so the stage then gives each cell that it resized, and whose output slew is over three
quarters of the limit, its former size back and repairs hold again with buffers. On run 31 no cell
was over that mark after hold repair (the stage's log), so none went back and hold was not repaired
a second time. Most hold buffers are the smallest delay cells (3,307 of the ``hold<N>`` cells in
``final.def`` are ``HB1xp67``). The hold buffers draw 0.13 mW of the sustained workload's power
(the ``hold<N>`` instances in sign-off's ``power/instances.tsv``).
