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

The figures here are those of release 1.4, run 33, the routed layout in
``build/pws_slice/final.odb`` (SHA-256 ``dbf8ad8d0986``). Run 33 lays out the current RTL from
synthesis. A clean-checkout ``make signoff SIGNOFF_FLAGS=--record`` of commit d976c14 built it, ran
the whole sign-off on it with SIGNOFF PASS and then ran the project's target scripts on the same
database. The figures of the earlier releases are kept in the run records Release 1.0,
Release 1.1, Release 1.2 and Release 1.3.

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
set-up, full load and the idle window, and averages the power over all of it (1,021 nJ over the
run). To the macros' own power from their views it adds the allowance of the locked limits, 4 mW for
each 2048x39 macro and 6 mW for each 256x128 macro, which the IR analysis uses. The
activity comes from a simulation without cell delays, so glitch power is left out.

.. list-table:: Sustained workload, run 33
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - mW
     - internal
     - switching
     - leakage
     - total
   * - standard cells
     - 15.94
     - 8.86
     - 0.12
     - 24.92
   * - macros, from their views (estimate)
     - 20.75
     - 0.20
     - 1.80
     - 22.76
   * - macro allowance (estimate)
     -
     -
     -
     - 64.00
   * - all (estimate)
     -
     -
     -
     - 111.67

The rows are split by instance from ``power/instances.tsv``. Their sums are the figures of
``report.json``, which gives 36.69 mW internal, 9.06 mW switching and 1.93 mW leakage, and 86.76 mW
for the macros with their allowance (estimate). Of the standard cells' 24.92 mW, 12.57 mW is
sequential, 5.70 mW combinational and 6.64 mW in the clock trees.

Full load and idle
------------------

The testbench prints the bounds of two windows of the workload. Full load runs from the first
offered packet (one-beat plain packets in every cycle, then plain packets with TDM packets for every
engine) until the last one is sent, from 1,372.3 to 5,588.9 ns. Idle starts 200 cycles after the
slice has drained and lasts 2,700 cycles, from 5,806.4 to 7,804.4 ns, with the tables programmed
and no traffic. ``make idle-power`` simulates each window on the routed netlist and takes its power,
with the routed parasitics that the flow extracted (``final.spef``, as sign-off extracts them).
Only the standard cells count towards the idle limit.

.. list-table:: Full load and idle, run 33
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - window
     - sequential (mW)
     - combinational (mW)
     - clock (mW)
     - standard cells (mW)
   * - full load
     - 24.927
     - 12.108
     - 12.752
     - 49.788
   * - idle
     - 0.849
     - 0.322
     - 0.858
     - 2.028

Idle standard-cell power is 4.07% of full load, against a limit of 15%. At idle the root gates stop
every group, and only the ungated branch, the trunk up to the root gates and the small ``hclk`` and
``ts_clk`` domains are clocked. The macros draw 45.2 mW at full load and 1.8 mW at idle (estimates),
which is their leakage.

Leakage and threshold voltage
-----------------------------

Leakage is taken from each instance's power in the sign-off run (``power/instances.tsv``), with the
threshold voltage given by the suffix of the cell name. Taps, fill and decap cells leak nothing in
the kit's views and are left out, and the tie cells are counted.

.. list-table:: Leakage by threshold voltage, run 33
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - threshold voltage
     - cells
     - share of cells
     - leakage (uW)
     - share of leakage
   * - RVT
     - 76,996
     - 81.5%
     - 13.3
     - 10.8%
   * - LVT
     - 15,818
     - 16.7%
     - 18.7
     - 15.2%
   * - SLVT
     - 1,698
     - 1.80%
     - 91.5
     - 74.1%
   * - standard cells
     - 94,512
     -
     - 123.5
     -
   * - macros (estimate)
     - 14
     -
     - 1,804.6
     -

``make slvt-cells`` leaves out the 68 tie cells and reads the same 1.80% (of 94,444 cells), against
a limit of 25%. Nearly all SLVT cells are buffers of the clock trees and the macro branches
(1,626 of them drive a clock net of ``final.def``). The others are 61 rebuffers from repair and 11
further buffers and gates. The SLVT cells carry about three quarters of the standard-cell leakage,
and the standard cells' leakage is about 6% of their idle power.

Hold buffers
------------

Every stage marks the cells that its hold repair adds with the stage's name. The layout tool's setup
repair also adds hold buffers where it finds hold misses, and the stage marks those too. On run 33
the marked cells take 237.2 um2, which is 1.35% of the 17,557.0 um2 of standard cells, against
a limit of under 7%. All of them carry the names that hold repair gives its buffers (``hold<N>``).

.. list-table:: Hold buffers by stage, run 33
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - stage
     - hold repair
     - hold repair, shift mode
     - setup repair
     - cells
   * - clock tree
     - 1,488
     - 1,010
     - 49
     - 2,547
   * - route
     - 1,067
     - 0
     - 21
     - 1,088
   * - routed repair
     - 23
     - 26
     - 0
     - 49
   * - all
     - 2,578
     - 1,036
     - 70
     - 3,684

The routed repair stage repairs hold against 14 ps of hold uncertainty in place of the SDC's 8 ps,
to keep a reserve for flat timing of the chip. Hold repair can also size cells down into slow
drivers, so the stage then gives each cell that it resized, and whose output slew is over three
quarters of the limit, its former size back and repairs hold again with buffers. On run 33 no cell
was over that mark after hold repair (the stage's log), so none went back and hold was not repaired
a second time. Most hold buffers are the smallest delay cells (2,726 of the ``hold<N>`` cells in
``final.def`` are ``HB1xp67``). The hold buffers draw 0.10 mW of the sustained workload's power
(the ``hold<N>`` instances in sign-off's ``power/instances.tsv``).
