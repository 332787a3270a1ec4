Shkhara-PWS integration notes
=============================

The slice is handed to the chip as one hardened block, ``pws_slice``, placed
four times, once for each 400G pipeline. Each copy sits between its
pipeline's parser on the west and its traffic manager on the east, and
answers the host on the south. The copies are identical and exchange no
signals with each other.

Figures that follow the layout are marked with the run that made them, and
each names the command that gives it again. They are those of releases 1.0
and 1.1 (runs 20 and 24). Release 1.2 is a new layout (run 28) in the same
outline, with the same pins in the same places and the macro row unchanged,
so the floorplan and the pin table hold for it. Its clock arrivals, port
timing, scan chains and IR drop are not yet taken into these notes, and run
24's commands (``make eco``, ``make eco-views``) run at commit d0a2f01. The block's own figures come from
run 20 of the run table (``runs/README.rst``), the routed layout in
``build/pws_slice/final.odb``. The sign-off figures (IR drop, sign-off's mean
clock arrival and the least hold slacks) are of run 20 too. They come from
the whole sign-off run that ``make signoff SIGNOFF_FLAGS=--record`` made from
a clean checkout of commit 895804f, which rebuilt the same layout, and its
reports are in ``build/pws_slice/signoff_full/``. Release 1.0 hands off this
layout. Its release run, a clean-checkout ``make signoff`` of commit 2bc623e,
rebuilt the same final DEF and gave the same sign-off figures.

Release 1.1 changes the repacketizer engine by a functional ECO on that
layout (run 24, ``build/pws_eco/final.odb``, ``make eco``). It keeps the
outline, the pins and their order, the macros and their clock branches, so
the floorplan and the pin table below hold for both. The engine's rate and
the scheduler's order change at the ports as the interface document
describes (section Latency and rate). Release 1.1 is declared from the
clean-checkout release run of commit d0a2f01 (see the README's status).

Where a figure of run 24 differs from run 20 it is given beside it. Run 24's
figures come from ``make eco-views``, which cuts its views and checks them,
from the project's target scripts on its database (``make eco-targets``) and
from sign-off's groups slack, electrical, equiv and frozen on run 24
(``signoff run signoff/pws_eco.toml --only slack,electrical,equiv,frozen``).
The clean-checkout ``make signoff SIGNOFF_FLAGS=--record`` of commit d0a2f01
rebuilt run 20 and run 24 with the same final DEFs and gave SIGNOFF PASS on
both (28 and 29 checks), and run 24's IR drop comes from that run (``build/signoff_eco/``).

Views
-----

``make views`` cuts the views from the routed database named by
``VIEWS_DB`` (``build/pws_slice/final.odb`` by default) and the GDS beside
it, and writes them to ``build/pws_slice/views/``. It does not rebuild the
layout, so run ``make route gds`` first. For release 1.1, ``make eco-views``
runs ``make views views-check`` with ``BUILD=build/pws_eco``, which cuts the
views of run 24 into ``build/pws_eco/views/``. Both releases write the
check's reports to ``build/views_check/``, so the reports there are those of
the release checked last.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - file
     - contents
   * - ``pws_slice.gds``
     - the routed block, merged with the standard cells. The SRAM macros
       are empty cells, since the platform has no layout for them.
   * - ``pws_slice.lef``
     - abstract with the outline, the signal pins, the VDD and VSS straps on
       M8 and M9 as supply pins, and obstructions over the whole die on M1
       to M9
   * - ``pws_slice_ss.lib``, ``pws_slice_ff.lib``
     - timing views of the functional mode at SS (0.63 V, 100 C) and FF
       (0.77 V, 0 C)
   * - ``pws_slice.v``
     - routed netlist, without fill and decap cells
   * - ``pws_slice_ss.spef``, ``pws_slice_ff.spef``
     - extracted parasitics, with the platform's via resistances as in
       sign-off. ASAP7 has one set of RC rules, so the two files hold the
       same parasitics.
   * - ``pws_slice_func.sdc``, ``pws_slice_shift.sdc``
     - the block's constraints of the two modes

Each timing view is written in a session with only its own corner loaded,
because with both corners loaded the fast view took the slow corner's
clock-to-output and would hide hold misses at the top. The views are written
from the functional SDC less its ``set_driving_cell`` lines, since a driver
on the clock port is counted into every arc. There is no view of the shift
mode and none at TT.

A timing view holds the port timing alone. Its setup and hold values already
include the block's 5% derates, while its clock-to-output arcs take the top's
own derate, as in the block's SDC. A top that derates the block by another
amount changes only the outputs, and should time the block flat. Before
tape-out the chip should be timed flat in any case, with each copy's netlist
and SPEF.

``make views-check`` tests the timing views against the layout at SS and FF.
It times the routed block with its SPEF, and a small top that holds the block
as a macro by its LEF and Liberty alone, both with the same clocks and port
delays, and compares every port. It fails on a difference over 10 ps, on a
port missing from either view, and on a report that it cannot read.
``make views-check-bad`` shows that it fails on a view with one slowed arc, on
an abstract without one pin and on a garbled report. On run 20 every ``in_*``,
``out_*``, ``ahb_*``, ``ts_sync`` and scan port agreed within 1.4 ps at SS and
0.6 ps at FF. The views of run 24 passed ``make eco-views`` at both corners
with much the same agreement, 1.5 ps at SS (``ahb_hrdata[10]``) and 0.6 ps at FF,
and ``make views-check-bad BUILD=build/pws_eco`` rejected the slowed arc, the
missing pin and the garbled report on them. The resets are the exception.
The block bounds them by one period from the pin without clock latency, and
the views turn that bound into a check against the clock pin, which credits
the clock tree. The views therefore give the resets 300 ps (SS) and 192 ps
(FF) more slack than the block has on run 20, and 301 ps and 193 ps on run
24. The top should treat the resets as asynchronous, as described below, and
not rely on those arcs.

Outline and pins
----------------

The outline was fixed at RTL freeze. The core has 927 rows of 6489 sites of
0.054 x 0.27 um, which is 350.406 x 250.290 um. A margin of 1.08 um on every
side gives a die of 352.566 x 252.450 um, or 89,005 um2. The copies may be
placed in orientation R0 or MX. MX moves the south-edge pins to the north
edge, and MY or R180 would put the ingress bus on the east edge.

Every signal pin sits on the die edge:

* ``in_*`` on the west edge and ``out_*`` on the east edge, on M4 and M6,
  each bus spread over the full height (587 pins an edge, about 0.43 um
  apart),
* the host port, ``hclk`` and ``hresetn`` at the west end of the south edge,
  on M5 and M7, followed by the timing-card pins,
* ``core_clk`` at the middle of the south edge, with ``core_rst_n``,
  ``scan_clk``, ``scan_mode`` and ``scan_en`` beside it,
* each core scan chain's pins on the south edge below the strip of the die
  that the chain covers.

The positions of every port and of every strap are in the generated
`pin table <integration_pins.rst>`_, which ``make views-pins`` writes from
the LEF abstract. The abstract of run 24, which ``make eco-views`` writes to
``build/pws_eco/views/pws_slice.lef``, has the same SHA-256 as run 20's
(``d1c3767927e5``), so the table holds for both releases. No signal uses M8
or M9, but the abstract blocks every layer over the whole die, so the top
routes nothing across a copy.

Power
-----

The supply pins are the block's own mesh. VDD and VSS straps 1.6 um wide
run horizontally on M8 and vertically on M9, with a strap of each rail every
10.8 um on each layer and VSS 2.6 um below or left of VDD. Under them the
grid has M7 straps on the same 10.8 um pitch, M5 and M6 straps every 5.4 um,
and rails on M1 and M2. A copy placed at an offset of a whole number of
10.8 um pitches from another keeps its straps on the same tracks.

The IR analysis of sign-off is static, at TT (0.70 V), with the cell power of
the sustained workload and 4 mW for each 2048x39 macro and 6 mW for each
256x128 macro (64 mW along the north row). It feeds each rail over all 33 of
its M9 straps, because the configuration names no feed points, so its figure
is the block's own drop from its pins to the cells. The clean-checkout
sign-off of run 20 read 4.81 mV (0.69%) on VDD and 4.31 mV (0.62%) on VSS
(``ir/VDD.log``, ``ir/VSS.log``). The clean-checkout sign-off of run 24 read
4.64 mV (0.66%) on VDD and 4.49 mV (0.64%) on VSS at the same two cells. In
both runs the worst drops are at the
south edge, near the middle of the core. On VDD it is at the clock-tree buffer
``clkbuf_4_1__f_core_clk_root`` (172.26, 4.05 um). On VSS it is right beside
that, at ``u_context.u_mutable[0].u_macro_clock_buffer_0``, a buffer of the
clock branch to that SRAM (172.26, 3.78 um). The specification plans bumps
50 um apart on the mesh, and that pitch has not been analysed.

The drops of the two levels add. The specification allows 3% of the supply on
each rail from the bump to the cells, and planned 2% of it for the block and
1% for the top. On run 20 the block takes 0.69% on VDD and 0.62% on VSS, so
the top has 2.31% and 2.38% for its drop between a bump and the block's M9
straps. On run 24 it takes 0.66% and 0.64%, which leaves 2.34% and 2.36%. A
bump plan that feeds a copy from fewer points than its M9 straps, or feeds two
copies from one bump, adds drop inside the block as well, which needs a new
analysis of the block with the bump sites as feed points.

Clocks
------

``core_clk`` enters at the middle of the south edge, passes a scan clock mux
and the root clock gates placed beside the pin, and reaches the registers
through trunks on M6 and M7. ``hclk`` and ``ts_clk`` are asynchronous to it
and feed small trees near their pins. ``scan_clk`` is used only in shift.

.. list-table:: Register clock arrival from an ideal edge at the pin, run 20
   :header-rows: 1
   :widths: 14 10 14 12 14 12 24

   * - clock
     - corner
     - earliest, ps
     - mean, ps
     - latest, ps
     - skew, ps
     - timing view, ps
   * - ``core_clk``
     - SS
     - 310.1
     - 326.7
     - 348.2
     - 38.1
     - 250.2 to 356.8
   * - ``core_clk``
     - FF
     - 199.2
     - 212.9
     - 231.0
     - 31.8
     - 171.0 to 235.4
   * - ``hclk``
     - SS
     - 316.2
     - 318.4
     - 319.7
     - 3.5
     - 310.8 to 325.4
   * - ``hclk``
     - FF
     - 203.8
     - 205.6
     - 207.3
     - 3.5
     - 201.0 to 210.1
   * - ``ts_clk``
     - SS
     - 331.1
     - 332.3
     - 333.7
     - 2.6
     - 325.1 to 339.4
   * - ``ts_clk``
     - FF
     - 207.1
     - 208.5
     - 210.1
     - 3.0
     - 204.4 to 212.7

.. list-table:: Register clock arrival from an ideal edge at the pin, run 24
   :header-rows: 1
   :widths: 14 10 14 12 14 12 24

   * - clock
     - corner
     - earliest, ps
     - mean, ps
     - latest, ps
     - skew, ps
     - timing view, ps
   * - ``core_clk``
     - SS
     - 310.8
     - 333.3
     - 366.5
     - 55.7
     - 250.2 to 378.6
   * - ``core_clk``
     - FF
     - 199.6
     - 216.8
     - 241.8
     - 42.2
     - 171.0 to 249.5
   * - ``hclk``
     - SS
     - 317.7
     - 319.6
     - 321.0
     - 3.3
     - 312.3 to 326.7
   * - ``hclk``
     - FF
     - 204.5
     - 206.5
     - 208.4
     - 3.9
     - 201.7 to 211.2
   * - ``ts_clk``
     - SS
     - 331.5
     - 332.6
     - 334.0
     - 2.5
     - 325.4 to 339.7
   * - ``ts_clk``
     - FF
     - 207.4
     - 208.8
     - 210.4
     - 3.0
     - 204.7 to 213.0

The arrivals are those of the registers, from ``make views-check`` on run 20
and ``make eco-views`` on run 24 (``build/views_check/block_*_clocks.tsv``).
The ECO hangs its 3,607 new flops on the existing tree through 200 added
buffers, and the registers' mean arrival is 6.6 ps later at SS and 3.9 ps
later at FF than on run 20. The last column is the timing views' rising ``min_clock_tree_path`` and
``max_clock_tree_path`` at zero input slew. These include the SRAM macros,
which the tree clocks early on purpose. On run 20 every macro is clocked 33.9
to 70.6 ps before the registers' mean at SS (``make clock-offsets``). The
`offset table <clock_offsets.rst>`_ gives each macro's offset at SS and FF and
what it buys. At FF every macro is early as well, from 6.6 ps
(``u_lookup.u_way[0]``) to 38.7 ps, and every macro keeps at least 10.2 ps of
hold slack as built. Run 24 keeps the macros' branches, so its offsets grow
with the registers' mean. They are 40.6 to 77.2 ps at SS against the limit of
100 ps (``make clock-offsets`` in ``make eco-targets``) and 8.8 ps
(``u_lookup.u_way[0]``) to 42.5 ps at FF, and every macro keeps at least 10.9
ps of hold slack as built (the `offset table of release 1.1
<clock_offsets_eco.rst>`_, from ``make eco-offset-table``).

The ``BUFx4`` driver that the block's SDC puts on the pin adds 8.7 to 10.0 ps
to each arrival at SS and 4.0 to 4.6 ps at FF on run 20, and 8.8 to 10.0 ps
and 4.0 to 4.6 ps on run 24. With it the
flow's final report (``build/pws_slice/reports/final_summary.txt``, and
``build/pws_eco/reports/final_summary.txt`` from ``make eco``) reads these
register arrivals:

.. list-table:: Register clock arrival with the SDC's driver on the pin, run 20
   :header-rows: 1
   :widths: 14 10 14 12 14 12 24

   * - clock
     - corner
     - earliest, ps
     - mean, ps
     - latest, ps
     - skew, ps
     - sign-off mean, ps
   * - ``core_clk``
     - SS
     - 320.1
     - 336.7
     - 358.2
     - 38.0
     - 337.0
   * - ``core_clk``
     - FF
     - 203.8
     - 217.5
     - 235.6
     - 31.9
     - 217.6
   * - ``hclk``
     - SS
     - 325.7
     - 327.9
     - 329.2
     - 3.5
     - 328.0
   * - ``hclk``
     - FF
     - 208.1
     - 209.9
     - 211.6
     - 3.5
     - 210.0
   * - ``ts_clk``
     - SS
     - 339.9
     - 341.0
     - 342.4
     - 2.5
     - 341.4
   * - ``ts_clk``
     - FF
     - 211.2
     - 212.5
     - 214.1
     - 2.9
     - 212.7

.. list-table:: Register clock arrival with the SDC's driver on the pin, run 24
   :header-rows: 1
   :widths: 14 10 14 12 14 12 24

   * - clock
     - corner
     - earliest, ps
     - mean, ps
     - latest, ps
     - skew, ps
     - sign-off mean, ps
   * - ``core_clk``
     - SS
     - 320.8
     - 343.3
     - 376.5
     - 55.7
     - 343.6
   * - ``core_clk``
     - FF
     - 204.2
     - 221.3
     - 246.3
     - 42.1
     - 221.4
   * - ``hclk``
     - SS
     - 327.2
     - 329.1
     - 330.5
     - 3.3
     - 329.2
   * - ``hclk``
     - FF
     - 208.8
     - 210.9
     - 212.8
     - 4.0
     - 210.9
   * - ``ts_clk``
     - SS
     - 340.3
     - 341.4
     - 342.8
     - 2.5
     - 341.7
   * - ``ts_clk``
     - FF
     - 211.5
     - 212.8
     - 214.4
     - 2.9
     - 213.0

The last column is sign-off's mean register arrival (``clock_arrival_*`` in
``report.json``, the mean of the register sinks in
``timing/func/SS/sta.tsv`` and ``timing/func/FF/sta.tsv``). On run 24 it is
the mean of the same sinks in the timing reports of sign-off's slack group,
whose partial report gives no ``clock_arrival_*``. It lies up to 0.4 ps over
the flow's figures on run 20 and up to 0.3 ps on run 24. ``make clock-skew`` reads the same
``core_clk`` skew, 38.0 ps at SS against its limit of 60 ps. ``make
insertion-delay`` puts the latest register at 358.2 ps at SS against its
limit of 380 ps (385.7 ps with the late derate). On run 24 (``make
eco-targets``) the two read 55.7 ps and 376.5 ps (408.7 ps with the late
derate), so both are met with little room. Its latest register is
``u_repack.u_engine[0].ch_label[14]``, one of the engine's channel registers.

The block's port budgets count from the mean register arrival, so the
insertion delay cancels when the neighbours' registers are clocked together
with the slice's. The chip's tree should therefore deliver ``core_clk`` to
each copy's pin earlier than to the parser's and traffic manager's
registers by the mean insertion delay, 327 ps at SS and 213 ps at FF on run 20
and 333 ps and 217 ps on run 24. A top whose tree was balanced for release
1.0 therefore sees release 1.1's registers 6.6 ps later at SS and 3.9 ps
later at FF, which the port budgets must absorb. A tree that is balanced at
SS and scales differently to FF moves the neighbours' edges against the
slice's by the difference.

The timing card launches ``ts_sync`` with ``ts_clk``, so its budget counts
from the ``ts_clk`` pin and the two must be routed together. ``hclk`` needs
no alignment with ``core_clk``. Its budgets count from the mean arrival of
the ``hclk`` registers, so the fabric's registers should be clocked that much
after the slice's ``hclk`` pin, 318 ps at SS (320 ps on run 24).

Port timing
-----------

The neighbours are close to the slice, so every input is taken as driven by
a ``BUFx4_ASAP7_75t_R`` and every output as loaded with 4 fF. That is about
20 um of M4 wire and one gate, so the neighbour's first or last cell must sit
at the slice's edge. The budgets below are those of ``constraints/func.sdc``,
from the mean register arrival of the named clock, with a minimum of 0 ps
everywhere.

.. list-table::
   :header-rows: 1
   :widths: 20 30 14 36

   * - neighbour
     - ports
     - budget, ps
     - what the slice assumes
   * - parser
     - ``in_*`` inputs on ``core_clk``
     - 330 in
     - its clock-to-output and wire take at most 330 ps after the common
       edge, and the data does not change before that edge
   * - parser
     - ``in_ready`` output
     - 300 out
     - it takes ``in_ready`` within 300 ps of wire, setup and skew
   * - traffic manager
     - ``out_*`` outputs
     - 300 out
     - as for ``in_ready``
   * - traffic manager
     - ``out_ready`` input
     - 330 in
     - as for the ``in_*`` inputs
   * - AHB-Lite fabric
     - ``ahb_*`` on ``hclk``
     - 1,250 in and out
     - half an ``hclk`` period each way, ``ahb_irq`` included
   * - timing card
     - ``ts_sync``
     - 4,400 in
     - counted from the ``ts_clk`` pin, not from the registers
   * - tester, in function
     - ``scan_in``, ``scan_out``
     - 370, 1,250, 4,000
     - half a period of the chain's clock (``core_clk``, ``hclk`` or
       ``ts_clk``). The ports carry no meaning in function.

Note that ``out_ready`` goes further than the egress register. The
start-of-packet scheduler counts the egress stall at the slot's own edge
straight from the port (specification, section Start-of-packet scheduler and
egress debt), so ``out_ready`` also crosses the die from the east edge to the
scheduler's registers (``in_ready``, the marker and host slots) within its
330 ps budget. The latest arrival of ``out_ready`` in the table below is
therefore that of the paths to those registers, which now bind as tightly as
the egress register's. At SS sign-off gives 40.5 ps of slack into
``u_ingress.host_slot`` and 40.3 ps into ``u_egress.egress[71]``
(``timing/func/SS/sta.tsv``). Release 1.1 puts the host slot ahead of
markers, so on run 24 ``out_ready`` no longer reaches ``u_ingress.host_slot``.
It still reaches ``u_ingress.ready``, ``u_ingress.marker_last`` and
``u_ingress.marker_slot``, but at SS each of them has a worse path from
``in_valid`` or ``in_eop`` (5.3 ps of slack into ``u_ingress.ready`` and
2.6 ps into ``u_ingress.marker_last``, the least of the block), and the same
report of sign-off's slack group lists only that path for each register. Of
the paths it lists from ``out_ready``, the tightest are those into the egress
register, with 31.0 ps of slack (``u_egress.egress[200]``). The earliest
arrival is still set by the egress register on both runs.

The timing views give the same timing counted from the clock edge at the
block pin, which is what a top that uses them sees. The table gives the
worst port of each group on run 20 (``make views-check``) and on run 24
(``make eco-views``), with the SDC's uncertainty included. The reports are
``build/views_check/top_*.rpt``. An
input must arrive by the latest time and must not change before the
earliest. An output changes between its two clock-to-output times.

.. list-table:: Port timing of the views from the clock pin, runs 20 and 24
   :header-rows: 1
   :widths: 18 20 15 15 16 16

   * - ports
     - figure
     - run 20, SS, ps
     - run 20, FF, ps
     - run 24, SS, ps
     - run 24, FF, ps
   * - ``in_*`` inputs
     - latest, earliest arrival
     - 745.7, 295.9
     - 766.7, 194.2
     - 706.4, 296.6
     - 753.3, 194.7
   * - ``in_ready``
     - clock to output
     - 520.4 to 605.3
     - 310.9 to 357.4
     - 544.1 to 630.8
     - 322.3 to 371.5
   * - ``out_*`` outputs
     - clock to output
     - 405.3 to 670.5
     - 248.8 to 393.3
     - 406.1 to 667.4
     - 249.4 to 391.7
   * - ``out_ready``
     - latest, earliest arrival
     - 736.1, 230.0
     - 747.1, 161.7
     - 729.0, 232.1
     - 734.3, 159.7
   * - ``ahb_*`` inputs
     - latest, earliest arrival
     - 1,921.3, 237.5
     - 2,272.8, 170.3
     - 1,922.6, 236.1
     - 2,273.8, 169.9
   * - ``ahb_*`` outputs
     - clock to output
     - 470.0 to 862.1
     - 276.4 to 470.1
     - 471.9 to 868.8
     - 277.6 to 473.6
   * - ``ts_sync``, from ``ts_clk``
     - latest, earliest arrival
     - 6,845.6, -190.3
     - 7,495.6, -31.9
     - 6,843.4, -193.0
     - 7,494.7, -32.8

For example, at SS the mean ``core_clk`` arrival is 326.7 ps, so the
ingress data may arrive until 745.7 - 326.7 = 419.0 ps after the common edge,
which leaves 89.0 ps over the 330 ps budget. On the hold side the data may
change no earlier than 30.8 ps before the common edge at SS (295.9 - 326.7),
and 18.7 ps before it at FF (194.2 - 212.9). The ingress hold margin is
therefore small. A parser whose clock runs ahead of the slice's registers by
more than its own shortest clock-to-output and wire and those 18.7 ps breaks
hold at the slice. In the same way ``ts_sync`` may change no earlier than
31.9 ps before the ``ts_clk`` edge at the pins at FF.

On run 24 the mean ``core_clk`` arrival is 333.3 ps at SS and 216.8 ps at FF.
The ingress data may arrive until 706.4 - 333.3 = 373.1 ps after the common
edge (``in_valid`` binds on both runs), which leaves 43.1 ps over the 330 ps
budget. On the hold side the ingress data may change no earlier than 36.7 ps
before the common edge at SS and 22.1 ps before it at FF, and ``ts_sync`` no
earlier than 32.8 ps before the ``ts_clk`` edge at FF. The ingress hold margin
stays the one to watch.

Scan
----

There are 18 scan chains, each within one clock tree. In the shift mode
``scan_mode`` routes ``scan_clk`` through the three clock muxes, and all
chains shift together at up to 100 MHz.

.. list-table::
   :header-rows: 1
   :widths: 14 22 16 16 32

   * - chains
     - clock in function
     - flops each, run 20
     - flops each, run 24
     - ports
   * - 0 to 15
     - ``core_clk``
     - 1,803 or 1,804
     - 1,734 to 2,263
     - ``scan_in[k]``, ``scan_out[k]``, below the chain's strip of the
       south edge
   * - 16
     - ``hclk``
     - 303
     - 303
     - among the host pins
   * - 17
     - ``ts_clk``
     - 133
     - 133
     - among the timing-card pins

The chains hold 29,299 flops, so a load takes 1,804 ``scan_clk`` cycles.
ASAP7's scan flop has only an inverted output, so the data inverts along a
chain. ``flow/scan_stitch.tcl`` builds the chains and prints their lengths.
On run 20 ``make scan-sim`` shifted the routed netlist for 2,316 ``scan_clk``
cycles at 10 ns, without cell delays, and every chain passed. The ECO stitches
its 3,607 new flops into the existing chains, which leaves them uneven. On
run 24 the chains of the routed netlist hold 30,476 flops and the longest
(chain 4) has 2,263, so a load takes 2,263 cycles, 25% more than on run 20.
``make eco-scan-sim`` shifted its routed netlist for 2,775 cycles in the same
way, and every chain passed.
In shift, ``scan_in`` and ``scan_out`` are timed at 4,000 ps in and out
against the mean ``scan_clk`` arrival, which is the tester's 40% of the
period.

``scan_mode`` and ``scan_en`` are held by case analysis in both modes, so
sign-off does not time their changes. ``scan_en`` drives every scan flop and
every clock gate through the block's own buffer tree. ``make views-scan-en``
times it in the shift mode with ``scan_en`` free. On run 20 it reaches the
29,358 scan-enable pins of the flops and clock gates from 182.2 to 2,215.8 ps
after the pin at SS, and from 106.7 to 1,117.4 ps at FF. Against a rising
``scan_clk`` edge at the pins, and with the SDC's uncertainty, a change of
``scan_en`` must come at least 194.2 ps (SS) and 137.1 ps (FF) after one edge,
and at least 2,134.1 ps (SS) and 1,120.3 ps (FF) before the next. The ECO
hangs the scan-enable pins of its new flops and clock gates on the existing
tree. On run 24 (``make views-scan-en BUILD=build/pws_eco``) ``scan_en``
reaches 30,546 pins from 174.1 to 2,504.9 ps after the pin at SS and from
101.1 to 1,228.9 ps at FF, so a change must come at least 215.1 ps (SS) and
145.7 ps (FF) after one edge and at least 2,353.6 ps (SS) and 1,200.8 ps (FF)
before the next. Each copy has
its own tree, so the top only has to bring ``scan_en`` to the four copies
inside that window, buffered as a tree of its own. ``scan_mode`` changes only
between test and function.

Resets
------

The three resets are active low and may assert and release asynchronously.
Each is released through a two-flop synchronizer in its own domain, and the
logic behind it is reset synchronously, so each clock must run while its
reset is held. While ``scan_mode`` is high the resets have no effect. At
power-up each reset must be held for its minimum length once its clock runs.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - reset
     - minimum
     - a reset of this domain alone
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - clears the datapath, counters, the timestamp receiver and every
       engine channel register (each reads 0, so every channel is disabled),
       and keeps the tables. Packets inside are lost, and a packet on the
       egress is cut short. The host port answers core addresses with an
       ERROR response, also just after the release (interface document,
       section Host port). A waiting access gets ERROR too, and such a write
       may or may not have taken effect. Interrupt events on their way to
       ``IRQ_STATUS`` are lost (interface document, section Resets).
   * - ``hresetn``
     - 8 ``hclk`` cycles
     - clears the host port registers. ``TS_RATE`` returns to 0, which stops
       the timestamp counter until it is written. A core access in flight
       completes in the core.
   * - ``ts_rst_n``
     - 8 ``ts_clk`` cycles
     - clears the timestamp counter and its rate. The rate is sent again
       from ``TS_RATE``, and the timestamp stays invalid until the core has
       seen 4 consistent samples.

Each copy's resets may be driven separately. The interface document
(section Resets) gives what the other domains see.

What the four copies share
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - common to the four copies
     - notes
   * - ``core_clk``
     - from the chip PLL, delivered early by each copy's insertion delay
   * - ``hclk`` and the AHB-Lite fabric
     - each copy has its own ``ahb_hsel``, its own 20-bit address window
       and its own ``ahb_irq``
   * - ``ts_clk``, ``ts_sync``
     - from the timing card, and ``ts_rst_n`` may be common too
   * - ``scan_clk``, ``scan_mode``, ``scan_en``
     - ``scan_en`` opens every clock gate in every copy, so the top must
       buffer it as a tree. Each copy has its own 18 chains, 72 in all.
   * - power
     - each copy's M8 and M9 straps on the same 10.8 um tracks

Nothing else is common. Each copy has its own tables, TDM buffer, counters
and timestamp counter. The four timestamp counts are not aligned with each
other, which RTP does not need, because every outgoing stream comes from one
copy.

Not covered
-----------

These were not run on the block, and the top should not take them as
checked:

* flat timing of a top with the copies' netlists and SPEF,
* an IR analysis with bumps as the feed points,
* the shift mode and the TT corner in the timing views,
* the views' reset arcs, which differ from the block as described above,
* a shift simulation of the routed netlist with cell delays
  (``make scan-sim`` runs without them), and
* antenna values in the abstract, which the platform's rules do not give.

Sign-off of run 20 passed all 27 of its checks that apply, and the
clean-checkout sign-off of run 24 all 29 of its own.

The block keeps a hold reserve for flat timing of the chip, which can read
hold inside a block 4 to 6 ps worse than the block alone. The ECO stage
repairs hold against 14 ps of hold uncertainty, 6 ps more than the SDC's
8 ps, so that every end keeps about 6 ps of hold at FF. Sign-off's least
internal hold slack is 7.3 ps at FF in both modes, from
``u_repack.u_engine[0].u_unit[28].unit_data[52]`` to
``u_repack.u_engine[0].send_data[244]``
(``timing/func/FF/hold.rpt``, ``timing/shift/FF/hold.rpt``). Its least hold
slack at an input port is 11.3 ps, from ``in_data[261]`` to
``u_ingress.s0_data[261]`` in the functional mode at FF
(``timing/func/FF/sta.tsv``). The same path keeps 10.7 ps in the shift mode
(``timing/shift/FF/sta.tsv``), the least of any port there. The least at a
scan input is 11.6 ps, on ``scan_in[15]`` at FF in the functional mode, and
11.1 ps in the shift mode. No other corner has less at a port. The ingress
hold margin above is therefore the one for the top to watch.

Release 1.1's repair rounds keep the same reserve. On run 24 sign-off's least
internal hold slack is 7.5 ps at FF in both modes, from
``u_egress.egress[33]`` to the scan input of ``u_egress.skid[33]``. The flow's
final report reads 5.9 ps as its least at FF. Sign-off's least hold slack at
an input port is 14.1 ps, from ``in_data[261]`` to ``u_ingress.s0_data[261]`` in the
functional mode at FF, and 13.5 ps in the shift mode. The least at a scan
input is 17.5 ps, on ``scan_in[6]`` at FF in the functional mode, and 16.9 ps
in the shift mode. No other corner has less at a port on run 24 either.
