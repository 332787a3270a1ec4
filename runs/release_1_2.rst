Release 1.2: a full run of the current RTL
==========================================

Release 1.1 was a functional ECO on the routed database of release 1.0. Its
RTL and testbench changes were patches, and its layout took three repair
rounds and threshold swaps to reach +2.6 ps of setup slack at sign-off.
Release 1.2 folds the patches into ``rtl/`` and ``tb/``, mends two faults
of the RTL and lays the block out again from synthesis with the release's
own flow. The ECO's scripts stay in the tree and run at commit d0a2f01.

A full run of the folded RTL
----------------------------

Run 25 took the RTL of release 1.1 as it stood, before any mend, through
the whole flow. It was a trial and was not kept. Synthesis gave 77,886
cells, the same count as the ECO's patched copy. Placement met the clock at
SS, and the clock tree came out with +9.7 ps of setup slack at SS and +4.7 ps
of hold slack at FF. The route had no overflow and no markers. The routed
repair stage found one setup end at -1.1 ps and one hold end at -0.5 ps, and
left the layout at:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run 24 (ECO of release 1.1)
     - run 25 (full run)
   * - setup slack, SS (flow)
     - +8.1 ps after threshold swaps
     - +7.3 ps
   * - setup slack, SS (sign-off)
     - +2.6 ps
     - +7.3 ps
   * - hold slack at FF (sign-off)
     - +7.5 ps
     - +7.3 ps
   * - standard cells after routing
     - 101,373
     - 93,647
   * - hold buffers
     - 7,098 (2.56% of cell area)
     - 3,643 (1.42%)

A whole sign-off run on run 25 (not kept, without the lock check, which
needs the project's locked limits beside the checkout) passed every check
that it reached. The new run has the whole placement to itself, where the ECO
had to fit the engine's new logic around release 1.0's cells, so the flow
and sign-off read the worst path alike.

Mends of the RTL
----------------

Two faults were found against the interface document after release 1.1,
each with a testbench run that failed before its fix (design review, DR-35
and DR-36):

* An engine channel in the RFC 4385 space sent 0 as its first sequence
  number after a core reset. The engine now reads a stored ``tx_next`` of 0
  as 1 for the number it sends and for the advance. ``seq_zero`` saw 0, 1,
  2, 3 and ``tx_next`` 4 before, and sees 1, 2, 3, 4 and 5 now.
* A plain packet of 16380 to 16383 bytes on an insert segment left with a
  length field of 0 to 3. It is now dropped as ``drop_malformed`` in S7.
  ``insert_length`` saw lengths 0 and 3 on packets of 16384 and 16387
  bytes before, and sees both dropped and counted now.

Run 26 lays out the mended RTL. Synthesis gave 79,964 cells. The two mends
add only a zero test for each channel and one register, and the count moved
in every unit, so most of the change is synthesis's own variation.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run 25
     - run 26
   * - synthesized cells
     - 77,886
     - 79,964
   * - clock tree: setup at SS, hold at FF
     - +9.7, +4.7 ps
     - +6.4, +5.5 ps
   * - routed, before repair: setup at SS, hold at FF
     - -1.1, -0.5 ps
     - -24.5, -10.2 ps (6 and 48 ends)
   * - final: setup at SS, hold at FF (flow)
     - +7.3, +6.8 ps
     - +3.6, +5.4 ps
   * - setup and hold at sign-off (slack check alone)
     - +7.3, +7.3 ps
     - +3.4, +6.8 ps
   * - standard cells after routing, area
     - 93,647, 17,527.8 um2
     - 94,301, 17,516.3 um2
   * - hold buffers
     - 3,643 (1.42%)
     - 2,957 (1.15%)

The worst setup path of run 26 runs from the packet FIFO's exit register
into the S9 data register, inside the FIFO exit, and sign-off reads it
within 0.2 ps of the flow.

The read queue of sixteen
-------------------------

A run of the testbench with four engines (run record Four engines at 8 bytes
a cycle) found that one engine of the delivered slice moves 7.64 bytes a
cycle when 1,024-byte incoming payloads refill its ring, because each
payload holds every buffer macro for 16 cycles and the walker's read queue
of six fills in them (design review, DR-40). Run 27 laid out the RTL of run
26 with a read queue of sixteen, which brings that case to 8.00.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run 26
     - run 27
   * - synthesized cells, registers
     - 79,964, 30,559
     - 80,511, 30,911
   * - placed utilization
     - 64.95%
     - 65.05%
   * - clock tree: setup at SS, hold at FF
     - +6.4, +5.5 ps
     - +9.5, +5.5 ps
   * - routed, before repair: setup at SS, hold at FF
     - -24.5, -10.2 ps
     - +9.7, +3.0 ps
   * - final: setup at SS, hold at FF (flow)
     - +3.6, +5.4 ps
     - +9.7, +7.5 ps
   * - standard cells after routing, area
     - 94,301, 17,516.3 um2
     - 95,225, 17,704.2 um2
   * - hold buffers
     - 2,957 (1.15%)
     - 3,310 (1.26%)

The ten more entries of the queue add 352 registers and 188 um2 of
standard-cell area. The route had no overflow, markers or unrouted nets, and
the routed repair stage found no setup or hold miss. Its release run (a
clean-checkout ``make signoff`` of commit 181b5e7, stopped once these two
misses were seen) then showed why it cannot stay:

* The floorplan check read 64.08% utilization at the floorplan, against
  63 +- 1% in the frozen outline (63.75% for run 25's RTL).
* Sign-off's electrical check failed slew at SS in both modes on six pins
  of the scan-enable tree, the worst ``scan_en_tree_2_0/A`` at 0.339 ns
  against 0.32. Slack, coverage, the bench and equivalence had passed.

The queue is not taken, and the one-engine case is listed at 7.64
(``bench_one_engine_long_payloads``). Release 1.2 is the RTL of run 26, and
its release run lays it out again (below).

Release run of run 26, and run 28
---------------------------------

The clean-checkout ``make signoff SIGNOFF_FLAGS=--record`` of commit ffd398f
rebuilt run 26 exactly: the same figures at every stage and 63.89%
utilization at the floorplan, which the floorplan check passes. Sign-off
passed lock, design, size, placement, structure, LVS, grid, crossings,
equivalence, RTL, parasitics, macros, corners, slack (setup +3.4 ps, hold
+6.8 ps), the bench, power and coverage, and failed the electrical check:

::

  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 31 pins over; worst u_clocking.u_mux_host.u_mux/B2 0.3879 ns (at most 0.32), load_slew24779/A 0.353 ns (at most 0.32)

The misses sit on two nets that case analysis holds constant in both modes.
A BUFx2 that placement's repair put on ``scan_mode`` drives 42 fF across the
clocking cells (``scan_mode_buffered1258``, six loads up to 388 ps), and
scan-enable leaves that later repair sized down to BUFx2 drive 23 flops
each (up to 326 ps). The timer of the layout tool reports no slew on such
nets, and its ``repair_design`` on the extracted wires repaired nothing, so
the flow never saw them. Run 25 passed the same check by placement alone.
The run was stopped there, so mutants, DRC, IR and the project's scripts
were not run on run 26.

Run 28 sizes these buffers up in the routed repair stage (``flow/eco.tcl``):
every buffer that ``scan_mode`` or ``scan_en`` reaches through buffers alone
becomes at least BUFx8 or BUFx4, in its own threshold voltage. Two scan_mode
buffers and 1,001 scan-enable leaves were sized up, 1,689 cells were new,
resized or moved in the stage, and the incremental route had no overflow,
markers or unrouted nets. The flow reads +3.5 ps of setup at SS and +5.3 ps
of hold at FF, against +3.6 and +5.4 ps for run 26.

Sign-off's electrical, slack, placement and routing checks on run 28
(``signoff run signoff/pws_slice.toml --only electrical,slack,placement,routing``)
left two pins over, on nets that the sizing does not reach:

::

  FAIL  electrical   11 of 13 items passed, 567 s
        fail slew/func/SS: 2 pins over; worst hold23618/A 0.3457 ns (at most 0.32), input_buffer18124/Y 0.3442 ns (at most 0.32)
  PASS  slack        48 of 48 items passed, 572 s
  PASS  routing      6 of 6 items passed, 1190 s
  figures: ... setup_slack_ns=0.003587 hold_slack_ns=0.006555

The project's targets (``make targets``) all pass on run 28, and every
damaged case is reported as a miss: core_clk skew 49.28 ps, insertion
370.54 ps, offsets 66.87 ps at most with the latest macro 27.93 ps early,
Gray bus skew 119.87 and 58.15 ps, hold buffers 1.15%, SLVT 1.93% and idle
power 4.15%. A clean-checkout release run of commit c9dd1aa was started and
stopped unfinished, so it gave no verdict.

Run 29: slow drivers from hold repair
-------------------------------------

Both pins left on run 28 sit on one net, ``input_buffered17887``, from the
input buffer of ``in_data[448]`` at the west edge to a hold buffer in front
of ``u_ingress.s0_data[448]`` about 100 um away. The routed repair stage's
hold repair had sized that input buffer from BUFx4 down to HB1xp67 to delay
the path at FF. On the route stage's wires the net carried 10.7 fF and the
HB1xp67 gave 254 ps at SS, so the stage saw nothing wrong. The wires of
every net on a resized cell are routed again, and the new route of this one
carried 14.6 fF, which took the slew to 344 ps. Hold at SS on that path was
+137.8 ps, so nothing needed the cell that slow there.

The routed repair stage (``flow/eco.tcl``) now looks at every cell that it
gave another master, after each hold repair. A cell whose output slew is
over three quarters of the limit (240 ps) gets its master from before the
stage back, is kept from resizing, and hold is repaired again, so that the
ends that then miss get buffers. In run 29 six cells went back, all input or
load buffers sized down to HB1xp67 with 244 to 262 ps of output slew, and
the second hold repair added 13 buffers and resized five other cells::

  eco: slew round 1: input_buffer18124 (HB1xp67_ASAP7_75t_R, 256.7 ps) goes back to BUFx4_ASAP7_75t_R
  eco_slew1: hold repair added 13 cells
  eco: resized cells over 240 ps of output slew after hold repair: 0

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run 28
     - run 29
   * - final: setup at SS, hold at FF (flow)
     - +3.5, +5.3 ps
     - +3.5, +5.3 ps
   * - setup and hold at sign-off
     - +3.6, +6.6 ps
     - +4.0, +7.0 ps
   * - pins over the slew limit at sign-off
     - 2 (up to 345.7 ps)
     - 0
   * - standard cells after routing, area
     - 94,299, 17,531.1 um2
     - 94,312, 17,531.9 um2
   * - hold buffers
     - 2,955 (1.15%)
     - 2,968 (1.15%)

The release run
---------------

The clean-checkout ``make signoff SIGNOFF_FLAGS=--record`` of commit
b1e1999 rebuilt run 29 with the same figures at every stage and gave::

  PASS  electrical   13 of 13 items passed, 821 s
  PASS  slack        48 of 48 items passed, 827 s
  PASS  ir           2 of 2 items passed, 1956 s
  PASS  drc          3 of 3 items passed, 3301 s
  PASS  mutants      2 of 2 items passed, 3337 s
  SIGNOFF PASS pws_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +3.98 ps, hold +6.95 ps, 111.79 mW over the workload run, IR
drop of 0.91% on VDD and 0.62% on VSS, line and branch coverage of 99.5%
and 97.9%, and 28 of 30 mutants (17 of 20 in the control draw) caught by
the design's own bench. Sign-off's DRC ran on 188 of the die's 936
windows, as it always does. Every project target passed with its damaged
cases missed (core_clk skew 49.33 ps, insertion 370.59 ps, offsets 66.85 ps
at most with the latest macro 27.90 ps early, Gray bus skew 119.86 and 58.15
ps, hold buffers 1.15%, SLVT 1.93%, idle power 4.15%), and so did the scan
shift simulation of the routed netlist, its equivalence proof, the routed
checks of both modes, the four-state check and the check of the hand-off
views. ``make bench-misses`` fails on the listed misses, as it must.

In the same checkout, ``signoff run signoff/pws_slice.toml --release``
then applied sign-off's release bars to run 29, in which the extra bench
counts for neither coverage nor mutants, and compared its figures with
``runs/signoff.csv``::

  PASS  record       37 of 37 items passed, 0 s
  SIGNOFF PASS pws_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

By the design's own bench, mutants 11 and 21 survive in the whole draw and
93, 97 and 108 in the control draw, all five as described in the record
Proofs on surviving mutants.
