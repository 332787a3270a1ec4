Runs
====

One row for each run of the flow that decided something. Slack is setup at
SS with 5% OCV and the 22 ps uncertainty, in ps, at the stage reached; hold
is the worst hold slack at FF where the stage had a built clock tree. Area
is standard-cell area with taps. The records below the table give the
cause, the fix and the figures before and after.

.. list-table::
   :header-rows: 1
   :widths: 6 12 12 8 10 8 10 8 12 14

   * - run
     - RTL
     - stage
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area um2
     - cells
   * - 1
     - four engines, first integration
     - placement
     - -232
     - -8,900
     - n/a
     - n/a
     - n/a
     - n/a
     - 135,710 synthesized
   * - 2
     - four engines
     - placement
     - -34.3
     - -1,140
     - n/a
     - 2% of the die over 100%
     - n/a
     - 25,817
     - 128,180 synthesized, 144,405 placed
   * - 3
     - one engine, commit cff77ae
     - placement
     - -26.6
     - -1,881
     - n/a
     - 1% of the die over 100%
     - n/a
     - 16,427
     - 74,138 synthesized, 84,793 placed
   * - 4
     - commit e19b699 (latency and path fixes)
     - placement
     - 0.0
     - 0
     - n/a
     - 1% of the die over 100%
     - n/a
     - 16,633
     - 76,053 synthesized, 85,875 placed
   * - 5
     - commit e19b699, first tree (LVT, macros on the nearest leaf)
     - clock tree
     - -85
     - -30,372
     - 0.0
     - n/a
     - n/a
     - 17,941
     - 105,505
   * - 6
     - commit e19b699, SLVT tree with macro branches, one delay cell a register tree
     - routed
     - +15.2
     - 0
     - +3.9 (FF)
     - 0
     - 8
     - 17,826
     - 107,256
   * - 7
     - commit c9438b0, macros 0.5 um apart
     - routed
     - +16.6
     - 0
     - +4.8 (FF)
     - 0
     - 0
     - 17,864
     - 107,592
   * - 8
     - commit e19b699 RTL, chains along the tree, hold margins 4, 3 and 2 ps, 8 ps more on the ports
     - routed
     - -19.6
     - -50
     - +19.3 (FF)
     - 0
     - 0
     - 17,364
     - 99,670
   * - 9
     - as run 8, the port margin measured
     - routed
     - -22.5
     - -25
     - +19.1 (FF)
     - 0
     - 0
     - not kept
     - not kept
   * - 10
     - as run 9, hold repair just under zero slack
     - routed
     - +3.7
     - 0
     - +6.8 (FF)
     - 0
     - 0
     - 16,950
     - 92,480
   * - 11
     - as run 10, routed parasitics from OpenROAD, no hold false path at the reset ports
     - routed
     - +9.3
     - 0
     - +5.5 (FF)
     - 0
     - 0
     - 16,950
     - 92,480
   * - 12
     - frozen RTL with a three-entry engine read queue, flow of run 11
     - routed
     - +21.6
     - 0
     - +3.4 (FF)
     - 0
     - 0
     - 16,941
     - 92,345
   * - 13
     - as run 12, FIFO row gates stacked at the middle of their registers
     - routed
     - +5.8
     - 0
     - +2.0 (FF)
     - 0
     - 0
     - not kept
     - not kept
   * - 14
     - as run 12, SLVT delay cell at the head of every register tree
     - routed
     - +2.6
     - 0
     - +3.4 (FF)
     - 0
     - 0
     - 16,884
     - not kept
   * - 15
     - four-entry read queue, AND-OR clock mux, SLVT delay cell
     - routed
     - -0.3
     - -0.3
     - +2.0 (FF)
     - 0
     - 0
     - 16,770
     - not kept
   * - 16
     - commit 7a07d66 (as run 15, buffer admission fix)
     - routed
     - +10.5
     - 0
     - +0.5 (FF)
     - 0
     - 0
     - 16,771
     - 90,523
   * - 17
     - as run 16, strong select inverter for the clock muxes
     - routed
     - +6.8
     - 0
     - +3.0 (FF)
     - 0
     - 0
     - 16,780
     - 90,539
   * - 18
     - as run 17, RVT delay cell (every macro early again)
     - routed
     - +4.0
     - 0
     - +3.9 (FF)
     - 0
     - 0
     - 16,780
     - 90,481
   * - 19
     - commit 901a3cf (engine header fix, hold reserve, first buffer behind
       the delay cell)
     - routed
     - +10.9
     - 0
     - +6.4 (FF)
     - 0
     - 0
     - 16,946
     - 91,886
   * - 20a
     - commit 2c717c8 (slot decision sees the stall at its own edge)
     - routed
     - +7.1
     - 0
     - +7.8 (FF)
     - 0
     - 0
     - 16,870
     - 91,482, routed netlist not equal to the RTL
   * - 20
     - commit 895804f (as run 20a, scan output buffer kept on its loads)
     - routed
     - +12.7
     - 0
     - +7.3 (FF)
     - 0
     - 0
     - 16,829
     - 90,678
   * - 21
     - copy of commit 2bc623e with ``in_ready`` withdrawn at a tight stall, not taken
     - placement
     - -202.1
     - -202.1
     - n/a
     - 1% of the die over 100%
     - n/a
     - 16,694
     - 76,355 synthesized, 86,437 placed
   * - 22a
     - ECO of ``runs/engine_beat_slots.patch`` on run 20 (one repair round)
     - routed
     - -57.7
     - -282
     - +5.8 (FF)
     - 0
     - 0
     - n/a
     - 12,000 cells added, 10,300 removed or swept
   * - 22b
     - ECO of the engine with its design review's fixes
     - routed
     - -50.2
     - -1,809
     - +0.6 (FF)
     - 0
     - 0
     - 18,065
     - 101,970
   * - 22c
     - as 22b, next channel picked for both outcomes of a start, cleared
       ops marked in the read queue; two repair rounds
     - routed
     - -0.1 (sign-off -12.2)
     - -0.1
     - +5.1 (FF)
     - 0
     - 0
     - 18,039
     - 102,076, two input ports without their buffer
   * - 22d
     - as 22c, host slot ahead of markers, ports read behind their buffers
     - routed
     - +2.5 (sign-off -3.1)
     - 0
     - +4.5 (FF)
     - 0
     - 0
     - 18,038
     - 101,827
   * - 22e
     - commit c987e73, as 22d with 10 ps of setup kept in the second round
     - routed
     - +6.1
     - 0
     - +4.5 (FF)
     - 0
     - 0
     - 18,039
     - 101,827, 22 ends unpatched, 40 names refused by sign-off
   * - 22f
     - commit 7fe4139, buffers renamed, register buses patched whole
     - routed
     - +8.5
     - 0
     - +5.3 (FF)
     - 0
     - 0
     - 18,036
     - 102,172, the host slot's 2 ends unpatched
   * - 22g
     - commit c3ba1a4, patch checked on seven sets of vectors
     - routed
     - +9.9 (sign-off -2.2)
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 18,040
     - 102,012
   * - 22
     - commit a53eebc, out_ready's paths repaired against 15 ps more input
       delay in the second round
     - routed
     - +8.1 (sign-off +8.6)
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 18,040
     - 78,274 synthesized, 102,012 routed
   * - 22, again
     - release run of commit 306fac5 (same final DEF as run 22)
     - routed, sign-off
     - +8.6 (sign-off)
     - 0
     - +7.4
     - 0
     - 0
     - 18,042
     - 78,260 synthesized, 102,064 placed
   * - 23a
     - fix of DR-34 (hole inside a packet charged to the debt)
     - first repair round
     - -79.6
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - stopped after the first round
   * - 23b
     - as 23a, registered terms summed before the stall
     - second repair round
     - -20.6
     - -79.8
     - +4.6 (FF)
     - 0
     - n/a
     - 18,031
     - stopped before the final report
   * - 23c
     - as 23b, slot opening decided for both values of the stall
     - routed
     - -15.1
     - -97.9
     - +3.9 (FF)
     - 0
     - 0
     - 17,993
     - 100,813
   * - 23d
     - as 23c, marker and first-beat decisions for both values
     - routed
     - -21.8
     - -457.0
     - +7.0 (FF)
     - 0
     - 0
     - 17,956
     - 100,030
   * - 23e
     - as 23d, terms ahead of the select kept as nets
     - routed
     - -4.3
     - -10.3
     - +5.8 (FF)
     - 0
     - 0
     - 18,013
     - 101,889
   * - 23f
     - as 23e, marker charge loaded at every asked slot
     - routed
     - -24.5
     - -201.8
     - n/a
     - 0
     - n/a
     - n/a
     - engine path copy_ptr to entry_count
   * - 23g
     - as 23e, ingress inputs 15 ps later in the second round (not kept)
     - second repair round
     - -4.1
     - -13.0
     - n/a
     - n/a
     - n/a
     - n/a
     - repair taken back, as 23e
   * - 24a
     - as 23e, in_valid and in_eop select last, marker size taken at every asked slot
     - routed
     - -5.7 (sign-off -5.4)
     - -20.1
     - +5.5 (FF)
     - 0
     - 0
     - 17,979
     - 101,341, engine select paths
   * - 24b
     - as 24a, a third repair round
     - routed
     - -0.2 (sign-off -0.09)
     - -0.2
     - +5.9 (FF)
     - 0
     - 0
     - 17,982
     - 101,373
   * - 24c
     - as 24b, threshold swaps to 2 ps at SS (one swap)
     - routed
     - +6.6 (sign-off +2.6)
     - 0
     - +5.9 (FF)
     - 0
     - 0
     - 17,982
     - 101,373
   * - 24
     - commit d0a2f01, threshold swaps to 8 ps at SS (five swaps)
     - routed
     - +8.1 (sign-off +2.6)
     - 0
     - +5.9 (FF, sign-off +7.5)
     - 0
     - 0
     - 17,982
     - 101,373
   * - 24, again
     - release run of commit d0a2f01 (same final DEF as run 24)
     - routed, sign-off
     - +2.6 (sign-off)
     - 0
     - +7.5
     - 0
     - 0
     - 17,984
     - 77,872 synthesized (sign-off's count)
   * - 25
     - commit 9618253, release 1.1's RTL folded into the tree, full run
     - routed, sign-off
     - +7.3 (sign-off +7.3)
     - 0
     - +6.8 (FF, sign-off +7.3)
     - 0
     - 0
     - 17,528
     - 77,886 synthesized, 93,647 routed
   * - 26
     - commit 2fd2ee6, engine sequence numbers and over-long inserts mended
     - routed, sign-off slack
     - +3.6 (sign-off +3.4)
     - 0
     - +5.4 (FF, sign-off +6.8)
     - 0
     - 0
     - 17,516
     - 79,964 synthesized, 94,301 routed
   * - 27
     - commit 8ee36eb, the engine's read queue of sixteen (not taken:
       floorplan utilization 64.08%, scan-enable slew 0.339 ns at sign-off)
     - routed, sign-off partial
     - +9.7
     - 0
     - +7.5 (FF)
     - 0
     - 0
     - 17,704
     - 80,511 synthesized, 95,225 routed
   * - 26, again
     - release run of commit ffd398f (the RTL of run 26)
     - routed, sign-off (stopped after electrical failed)
     - +3.6 (sign-off +3.4)
     - 0
     - +5.4 (FF, sign-off +6.8)
     - 0
     - 0
     - 17,516
     - 79,964 synthesized, 94,301 routed
   * - 28
     - commit c9dd1aa, buffers of the constant scan_mode and scan_en nets sized up
     - routed
     - +3.5
     - 0
     - +5.3 (FF)
     - 0
     - 0
     - 17,531
     - 79,964 synthesized, 94,299 routed
   * - 29
     - commit b1e1999, cells that hold repair sized into slow drivers given their size back
     - routed, sign-off
     - +3.5 (sign-off +4.0)
     - 0
     - +5.3 (FF, sign-off +7.0)
     - 0
     - 0
     - 17,532
     - 79,964 synthesized, 94,312 routed
   * - 29, again
     - release run of commit b1e1999 (same final DEF as run 29)
     - routed, sign-off
     - +4.0 (sign-off)
     - 0
     - +7.0
     - 0
     - 0
     - 17,535
     - 79,950 synthesized (sign-off's count)
   * - 30
     - walker's made-up cycles counted to 15 (not committed)
     - routed
     - +16.8
     - 0
     - +5.5 (FF)
     - 0
     - 0
     - 17,476
     - 78,760 synthesized, 93,609 routed
   * - 31
     - commit d1b4ed3, walker's made-up cycles counted to 31
     - routed
     - +6.8
     - 0
     - +6.9 (FF)
     - 0
     - 0
     - 17,623
     - 79,014 synthesized, 95,570 routed
   * - 31, again
     - release run of commit d1b4ed3 (same final DEF as run 31)
     - routed, sign-off
     - +9.3 (sign-off)
     - 0
     - +7.0
     - 0
     - 0
     - 17,626
     - 79,000 synthesized (sign-off's count)
   * - 32
     - commit 8584b2f, walker counts held fill starts too, up to 511
     - routed
     - +1.3
     - 0
     - +7.4 (FF)
     - 0
     - 0
     - 17,486
     - 78,877 synthesized, 93,849 routed
   * - 33
     - commit 2de3059, the count starts again from zero at idle
     - routed
     - +17.9
     - 0
     - +7.7 (FF)
     - 0
     - 0
     - 17,557
     - 79,510 synthesized, 94,444 routed
   * - 33, again
     - release run of commit d976c14 (same final DEF as run 33)
     - routed, sign-off
     - +18.0 (sign-off)
     - 0
     - +7.7
     - 0
     - 0
     - 17,560
     - 79,496 synthesized (sign-off's count)

RTL freeze is declared with the RTL of commit e19b699, routed in run 7:
76,053 synthesized cells, 17,864 um2 of standard cells after routing, and a
core of 350.4 by 250.3 um from 63.0% starting utilization at 1.4:1. Line
and branch coverage are 99.4% and 97.6%, so coverage runs in CI from here.

After the freeze the RTL changed five times, each for a failing test or a
report: the engine's read queue (a refilled engine moved 7.53 bytes a cycle),
the TDM buffer's admission (a packet dropped with room left), the scan clock
muxes (insertion delay 3 ps over its limit in run 12), the engine's
header values (a packet left under a channel's new label after the channel
was reconfigured) and the slot decision (a plain packet left at 14 cycles
just after backpressure). Run 16 routes the first three, 76,616 synthesized
cells, run 19 the first four, 76,445 synthesized cells, and run 20 all five,
76,715 synthesized cells.

Records
-------

* `Size and the engine count <size_and_engines.rst>`_ (runs 1 to 3)
* `Latency behind engine packets and after backpressure <latency.rst>`_ (runs 4, 20 and 21)
* `Clock tree and routing <clock_tree_and_routing.rst>`_ (runs 5 to 7)
* `Whole sign-off run on the routed layout <signoff.rst>`_ (run 7)
* `Closure of the routed layout <closure.rst>`_ (runs 8 to 11)
* `Engine rate at small outgoing payloads <engine_rate.rst>`_
* `Proofs on surviving mutants <mutants.rst>`_
* `Buffer admission on a run of one channel's packets <buffer_admission.rst>`_
* `Layout of the corrected RTL <corrected_rtl.rst>`_ (runs 12 to 19)
* `Channel reconfiguration with traffic in flight <reconfiguration.rst>`_
* `Layout of the slot decision change <slot_decision.rst>`_ (runs 20a and 20)
* `Release 1.0 <release_1_0.rst>`_ (run 20, its sign-off and listed misses)
* `Release 1.1: engine rate at small outgoing payloads <release_1_1.rst>`_ (runs 22a to 22g, 22, 23a to 23g and 24a to 24)
* `Four engines at 8 bytes a cycle <four_engines.rst>`_
* `Release 1.2: a full run of the current RTL <release_1_2.rst>`_ (runs 25 to 29)
* `Release 1.3: one engine at 8 bytes a cycle behind long incoming payloads <release_1_3.rst>`_ (runs 30 and 31)
* `Release 1.4: every lost walker cycle made up <release_1_4.rst>`_ (runs 32 and 33)
