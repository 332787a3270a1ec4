Shkhara-PWS integration notes
=============================

The slice is handed to the chip as one hardened block, ``pws_slice``, placed
four times, once for each 400G pipeline. Each copy sits between its
pipeline's parser on the west and its traffic manager on the east, and
answers the host on the south. The copies are identical and exchange no
signals with each other.

The figures in these notes are those of release 1.4, run 33, the routed
layout in ``build/pws_slice/final.odb``, and each names the command that
gives it again. Run 33 lays out the current RTL from synthesis in the
outline fixed at RTL freeze. A clean-checkout ``make signoff
SIGNOFF_FLAGS=--record`` of commit d976c14 built it and gave SIGNOFF PASS,
with 28 checks passed and six not applicable (frozen, antenna, rebuilt,
levels, faults and record). The same run cut the views, checked them and ran
the project's target scripts, and sign-off's reports are in
``build/pws_slice/signoff_full/``. The figures of the earlier releases are
kept in the run records Release 1.0, Release 1.1, Release 1.2 and Release 1.3.

Views
-----

``make views`` cuts the views from the routed database named by
``VIEWS_DB`` (``build/pws_slice/final.odb`` by default) and the GDS beside
it, and writes them to ``build/pws_slice/views/``. It does not rebuild the
layout, so run ``make route gds`` first. ``make views-check`` writes its
reports to ``build/views_check/``.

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
``make views-check-bad`` feeds it a view with one slowed arc, an abstract
without one pin and a garbled report, and passes only if the check fails on
each. On run 33 all ``in_*``, ``out_*``, ``ahb_*``, ``ts_sync`` and scan port agreed
within 1.0 ps at SS (``ahb_hrdata[22]``) and 0.6 ps at FF. The resets are the
exception. The block bounds them by one period from the pin without clock
latency, and the views turn that bound into a check against the clock pin,
which credits the clock tree. The views therefore give the resets 300.7 ps
(SS) and 193.4 ps (FF) more slack than the block has. The top should treat
the resets as asynchronous, as described below, and not rely on those arcs.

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

The positions of all ports and straps are in the generated table pws_slice
pins, which ``make views-pins`` writes from the
LEF abstract. The abstract of run 33 has the SHA-256 that the table was made
from (``d1c3767927e5``), so the table holds for release 1.4. No signal uses
M8 or M9, but the abstract blocks every layer over the whole die, so the top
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
256x128 macro (64 mW in all). It feeds each rail over all 33 of its M9
straps, because the configuration names no feed points, so its figure is the
block's own drop from its pins to the cells. On run 33 it reads 4.76 mV
(0.68%) on VDD and 4.57 mV (0.65%) on VSS (``ir/VDD.log``, ``ir/VSS.log``).
Both worst drops are at the north edge, in the 10 um channel between the
SRAMs ``u_lookup.u_way[2]`` and ``u_lookup.u_way[3]``, and both are at
``u_lookup.u_way[2].u_macro_clock_buffer``, a buffer of the clock branch to
that SRAM (100.98, 247.59 um on VDD and 100.98, 247.86 um on VSS). The
specification plans bumps 50 um apart on the mesh, and that pitch has not
been analysed.

The drops of the two levels add. The specification allows 3% of the supply on
each rail from the bump to the cells, and planned 2% of it for the block and
1% for the top. With the block's drop above, the top has 2.32% on VDD and
2.35% on VSS for its drop between a bump and the block's M9 straps. A bump
plan that feeds a copy from fewer points than its M9 straps, or feeds two
copies from one bump, adds drop inside the block as well, which needs a new
analysis of the block with the bump sites as feed points.

Clocks
------

``core_clk`` enters at the middle of the south edge, passes a scan clock mux
and the root clock gates placed beside the pin, and reaches the registers
through trunks on M6 and M7. ``hclk`` and ``ts_clk`` are asynchronous to it
and feed small trees near their pins. ``scan_clk`` is used only in shift.

.. list-table:: Register clock arrival from an ideal edge at the pin, run 33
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
     - 308.6
     - 324.2
     - 349.8
     - 41.2
     - 242.5 to 358.3
   * - ``core_clk``
     - FF
     - 198.4
     - 211.0
     - 231.0
     - 32.6
     - 166.7 to 236.5
   * - ``hclk``
     - SS
     - 321.4
     - 323.9
     - 328.9
     - 7.5
     - 316.0 to 333.9
   * - ``hclk``
     - FF
     - 204.4
     - 206.8
     - 211.5
     - 7.1
     - 201.6 to 213.9
   * - ``ts_clk``
     - SS
     - 330.5
     - 331.0
     - 331.5
     - 1.0
     - 324.7 to 336.8
   * - ``ts_clk``
     - FF
     - 207.8
     - 208.8
     - 209.6
     - 1.8
     - 205.1 to 212.2

The arrivals are those of the registers, from ``make views-check``
(``build/views_check/block_*_clocks.tsv``), and the skew is the latest less
the earliest. The last column is the timing views' rising
``min_clock_tree_path`` and ``max_clock_tree_path`` at zero input slew.
These include the SRAM macros, which the tree clocks early on purpose. The
macros are clocked 23.2 to 75.6 ps before the registers' mean at SS (``make
clock-offsets``), against a limit of 100 ps. The generated table Scheduled
clock offsets gives each macro's offset at SS and FF and what it buys. At FF
every macro but ``u_lookup.u_way[0].u_macro`` is early as well, by up
to 40.9 ps. That one is clocked 3.8 ps after the registers' mean at FF, and
each macro keeps at least 10.2 ps of hold slack as built.

The ``BUFx4`` driver that the block's SDC puts on the pin adds 8.6 to 10.0 ps
to each arrival at SS and 4.0 to 4.6 ps at FF. With it the flow's final
report (``build/pws_slice/reports/final_summary.txt``) reads these register
arrivals:

.. list-table:: Register clock arrival with the SDC's driver on the pin, run 33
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
     - 318.5
     - 334.2
     - 359.7
     - 41.2
     - 334.4
   * - ``core_clk``
     - FF
     - 203.0
     - 215.5
     - 235.6
     - 32.6
     - 215.6
   * - ``hclk``
     - SS
     - 330.0
     - 332.5
     - 337.6
     - 7.6
     - 333.0
   * - ``hclk``
     - FF
     - 208.4
     - 210.8
     - 215.5
     - 7.1
     - 211.0
   * - ``ts_clk``
     - SS
     - 339.2
     - 339.8
     - 340.3
     - 1.0
     - 340.1
   * - ``ts_clk``
     - FF
     - 211.9
     - 212.8
     - 213.7
     - 1.8
     - 213.0

The last column is sign-off's mean register arrival (``clock_arrival_*`` in
``report.json``, the mean of the register sinks in ``timing/func/SS/sta.tsv``
and ``timing/func/FF/sta.tsv``). It lies up to 0.5 ps over the flow's
figures. ``make clock-skew`` reads the same ``core_clk`` skew at SS, against
its limit of 60 ps. ``make insertion-delay`` takes the same latest register,
``u_lookup.u_way[0].write_data_q[6]``, a write-data register of the first
lookup way's SRAM, against its limit of 380 ps (387.3 ps with the late
derate). Both are met with 19 to 20 ps to spare.

The block's port budgets count from the mean register arrival, so the
insertion delay cancels when the neighbours' registers are clocked together
with the slice's. The chip's tree should therefore deliver ``core_clk`` to
each copy's pin earlier than to the parser's and traffic manager's registers
by the mean insertion delay, 324 ps at SS and 211 ps at FF. A tree that is
balanced at SS and scales differently to FF moves the neighbours' edges
against the slice's by the difference.

The timing card launches ``ts_sync`` with ``ts_clk``, so its budget counts
from the ``ts_clk`` pin and the two must be routed together. ``hclk`` needs
no alignment with ``core_clk``. Its budgets count from the mean arrival of
the ``hclk`` registers, so the fabric's registers should be clocked that much
after the slice's ``hclk`` pin, 324 ps at SS.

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
scheduler's registers ``u_ingress.ready``, ``u_ingress.marker_last`` and
``u_ingress.marker_slot`` within its 330 ps budget. The host slot is served
ahead of markers, so ``out_ready`` does not reach ``u_ingress.host_slot``.
Sign-off's timing report lists the worst path of each register
(``timing/func/SS/sta.tsv``). At SS the worst path into each of the three
scheduler registers comes from ``in_eop``, with 45.0 ps of slack into
``u_ingress.ready``, 34.1 ps into ``u_ingress.marker_last`` and 81.4 ps into
``u_ingress.marker_slot``. Of the paths it lists from ``out_ready``, the
tightest ends at the egress register, with 57.7 ps (``u_egress.egress[196]``),
and the skid register's valid flop (``u_egress.skid_valid``) keeps 61.0 ps.
The earliest arrival of ``out_ready`` is set by the egress register.

The timing views give the same timing counted from the clock edge at the
block pin, which is what a top that uses them sees. The table gives the worst
port of each group from ``make views-check``, with the SDC's uncertainty
included (``build/views_check/top_*.rpt``). An input must arrive by the
latest time and must not change before the earliest. An output changes
between its two clock-to-output times.

.. list-table:: Port timing of the views from the clock pin, run 33
   :header-rows: 1
   :widths: 22 26 26 26

   * - ports
     - figure
     - SS, ps
     - FF, ps
   * - ``in_*`` inputs
     - latest, earliest arrival
     - 727.0, 292.6
     - 759.2, 197.2
   * - ``in_ready``
     - clock to output
     - 499.3 to 576.4
     - 300.9 to 346.2
   * - ``out_*`` outputs
     - clock to output
     - 405.6 to 589.0
     - 251.4 to 351.2
   * - ``out_ready``
     - latest, earliest arrival
     - 748.8, 251.1
     - 761.9, 174.5
   * - ``ahb_*`` inputs
     - latest, earliest arrival
     - 2,019.3, 194.9
     - 2,311.6, 147.8
   * - ``ahb_*`` outputs
     - clock to output
     - 431.2 to 808.0
     - 255.3 to 442.2
   * - ``ts_sync``, from ``ts_clk``
     - latest, earliest arrival
     - 6,826.4, -261.7
     - 7,487.5, -55.2

For example, at SS the mean ``core_clk`` arrival is 324.2 ps, so the ingress
data may arrive until 727.0 - 324.2 = 402.8 ps after the common edge
(``in_eop`` binds), which leaves 72.8 ps over the 330 ps budget. On the hold
side the data may change no earlier than 31.6 ps before the common edge at SS
(292.6 - 324.2), and 13.8 ps before it at FF (197.2 - 211.0). The ingress
hold margin is therefore small. A parser whose clock runs ahead of the
slice's registers by more than its own shortest clock-to-output and wire and
that margin breaks hold at the slice. In the same way ``ts_sync`` may
change no earlier than 55.2 ps before the ``ts_clk`` edge at the pins at FF.

Scan
----

There are 18 scan chains, each within one clock tree. In the shift mode
``scan_mode`` routes ``scan_clk`` through the three clock muxes, and all
chains shift together at up to 100 MHz.

.. list-table:: Scan chains, run 33
   :header-rows: 1
   :widths: 14 22 16 48

   * - chains
     - clock in function
     - flops each
     - ports
   * - 0 to 15
     - ``core_clk``
     - 1,882 or 1,883
     - ``scan_in[k]``, ``scan_out[k]``, below the chain's strip of the
       south edge
   * - 16
     - ``hclk``
     - 303
     - among the host pins
   * - 17
     - ``ts_clk``
     - 133
     - among the timing-card pins

The chains hold 30,558 flops, so a load takes 1,883 ``scan_clk`` cycles.
ASAP7's scan flop has only an inverted output, so the data inverts along a
chain. ``flow/scan_stitch.tcl`` builds the chains and prints their lengths.
``make scan-sim`` shifted the routed netlist of run 33 for 2,395 ``scan_clk``
cycles at 10 ns, without cell delays, and every chain passed. In shift,
``scan_in`` and ``scan_out`` are timed at 4,000 ps in and out against the
mean ``scan_clk`` arrival, which is the tester's 40% of the period.

``scan_mode`` and ``scan_en`` are held by case analysis in both modes, so
sign-off does not time their changes and the layout tool's repair sees no
slew on their nets. Sign-off's electrical check still judges that slew, so
the routed repair stage makes each buffer that ``scan_mode`` reaches through
buffers alone at least a ``BUFx8``, and each such buffer of ``scan_en`` at
least a ``BUFx4``. On run 33 it sized up 1 buffer on ``scan_mode`` and 1,003
on ``scan_en``. ``scan_en`` drives every scan flop and every clock gate
through the block's own buffer tree. ``make views-scan-en`` times it in the
shift mode with ``scan_en`` free. On run 33 it
reaches the 30,628 scan-enable pins of the flops and clock gates from 209.3
to 3,190.6 ps after the pin at SS, and from 115.0 to 1,600.8 ps at FF. Against a rising
``scan_clk`` edge at the pins, and with the SDC's uncertainty, a change of
``scan_en`` must come at least 160.7 ps (SS) and 122.6 ps (FF) after one edge,
and at least 2,956.5 ps (SS) and 1,454.1 ps (FF) before the next. Each copy has its own tree, so the
top only has to bring ``scan_en`` to the four copies inside that window,
buffered as a tree of its own. ``scan_mode`` changes only between test and
function.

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
  (``make scan-sim`` runs without them),
* DRC over the whole die, since sign-off's deck ran on 188 of its 936
  windows, and
* antenna values in the abstract, which the platform's rules do not give.

The block keeps a hold reserve for flat timing of the chip, which can read
hold inside a block 4 to 6 ps worse than the block alone. The routed repair
stage repairs hold against 14 ps of hold uncertainty, 6 ps more than the
SDC's 8 ps, so that the ends keep about 6 ps of hold at FF. Sign-off's
least internal hold slack is 7.70 ps at FF in both modes, from
``u_repack.u_engine[0].u_unit[20].unit_data[12]`` to the scan input of
``u_repack.u_engine[0].u_unit[0].unit_data[44]``
(``timing/func/FF/sta.tsv``, ``timing/shift/FF/sta.tsv``). The flow's final
report reads 7.7 ps as its least at FF. Sign-off's least hold slack at a
data input port is 10.5 ps, from ``in_meta[60]`` to ``u_ingress.s0_meta[60]``
in the functional mode at FF, the least of any port. The same path keeps
11.6 ps in the shift mode, the least of any port there. The least at a scan
input is 11.1 ps, on ``scan_in[13]`` at FF in the functional mode, and
12.1 ps in the shift mode. No other corner has less at a port. The ingress
hold margin above and the scan inputs are therefore the ones for the top to
watch.
