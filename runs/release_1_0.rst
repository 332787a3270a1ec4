Release 1.0
===========

This record keeps the history of release 1.0 that the README gave before
release 1.1: the layout of run 20, its clean-checkout sign-off runs, the
RTL changes made after the freeze, and the listed misses with their
attempts. The figures of release 1.0 are also in the README's table of
targets.

The sign-off command gives **SIGNOFF PASS** for ``pws_slice`` on run 20: a
whole run in both modes at SS, TT and FF, made by ``make signoff
SIGNOFF_FLAGS=--record`` from a clean checkout of commit 895804f, passed all
27 checks that apply, with no open item, and recorded ``runs/signoff.csv``.
That checkout had no locked copy of the limits beside it, so the lock check
had nothing to compare there. A second ``make signoff`` from a clean
checkout of commit 6f30c46, which changes only documents and the record, had
the locked copy beside it, rebuilt the same layout (the same final DEF) and
passed all 29 checks, the lock check and the record check against
``runs/signoff.csv`` included. Continuous integration passed on the same
commit. Every target script of the project met its
limit on that layout, the scan shift simulation passed on all 18 chains, the
routed netlist proved equal to the RTL, and the hand-off views passed their
check at SS and FF. The clean sign-off of commit 2c717c8 before it (run 20a)
failed sign-off's equivalence check and was stopped: the flow's scan chain
reordering had moved a buffer that also fed functional logic. The
reordering was corrected (``runs/slot_decision.rst``).

The release run is a third ``make signoff`` from a clean checkout, of commit
2bc623e, which changes only documents and the record after 6f30c46. It had
the locked copy beside it, rebuilt the same final DEF, passed all 29 checks
and every project script but ``make bench-misses``. The sign-off command's
release bars (``signoff run --release``, in which sign-off's extra bench
counts for neither coverage nor mutants and nothing may be open) then gave
SIGNOFF PASS on that layout with all 29 checks, with 99.4% of lines, 98.0%
of branches and 28 of 30 mutants (19 of 20 in the control draw) by the
design's own bench. Continuous integration passed on commit 84684e3, the first
with the two misses listed in ``signoff/pending``.

Run 20 carries five RTL changes made after the freeze, each for a failing
test or report: an engine read queue of four entries, so that an engine
keeps 8 bytes a cycle at 128 and 256-byte payloads while its ring is
refilled (``runs/engine_rate.rst``); a fix in the TDM buffer's admission,
which had dropped a packet with room left in its ring
(``runs/buffer_admission.rst``); one kit cell for each scan clock mux, which
brought ``core_clk`` insertion back under its limit
(``runs/corrected_rtl.rst``); header values that the engine takes when a
fill ends, after reconfiguring a channel with traffic in flight had let an
old packet leave under the new label (``runs/reconfiguration.rst``); and a
slot decision that also counts the egress stall at its own edge, straight
from ``out_ready``, after a plain packet had left at 14 cycles just after
backpressure (``runs/latency.rst``). The ECO stage repairs hold against 6 ps
more hold uncertainty than the SDC's, which keeps about 6 ps of hold at FF
for flat timing of the chip, and the tree stage puts a strong first buffer
behind the delay cell where a register tree had no single one. The RTL gives
76,715 synthesized cells with ``REPACK_ENGINES`` = 1, and the outline stays
fixed in the floorplan script at a core of 350.406 by 250.290 um (a die of
89,005 um2).

**Release 1.0 is declared from the release run of commit 2bc623e, and it is
not signed off.** Its database is the layout of run 20, from which ``make
views`` builds the hand-off views. ``make signoff`` also runs the testbench
runs that are kept as listed misses (``make bench-misses``), and all three
still fail, so ``make signoff`` fails. Each miss has had three different
attempts that did not meet it, and it stays listed in ``signoff/pending``
with its best figure and cause:

* ``engine_small``: an engine moves 1.49 payload bytes a cycle at the
  smallest outgoing payload (8 bytes), against the 8 bytes a cycle that each
  engine must move. Every one-beat packet needs a gap of its own, and only
  three packets are in flight against a 16-cycle loop. Three attempts were
  made and none was taken. Several packets behind one gap reached 6.53 over
  a long run, because the scheduler charges every incoming packet its egress
  beats. One-beat packets sent in free egress cycles without a gap reached
  7.71 in the run (7.95 over 960 packets), held back by the buffer's read
  port while the ring is first filled, for 4,658 cells and more plain
  packets at cycle 13. Beat slots with a gap for each packet reached 3.71,
  the bound of one start slot every two cycles, and 8.0 from 64-byte
  payloads for about 1,900 cells. The last two are kept as patches, and beat
  slots are the candidate for the next RTL revision
  (``runs/engine_rate.rst``, section Three attempts).
* ``random`` with seed 73 and spells of backpressure of 1 to 4 cycles, and
  ``line_rate`` with seed 1 and one-cycle dips of ``out_ready``: a plain
  packet whose first beat transfers at an edge where ``out_ready`` is low
  leaves 13 cycles after it entered, where the interface document promises
  11 or 12 once ``out_ready`` is high. The requirement's limit of 14 cycles
  holds. The slot decision now sees a stall at the edge that grants the
  slot, straight from ``out_ready``, which took the worst case from 14 to 13
  cycles and the random runs with a late packet from 125 to 19 of 3,000.
  The stall at the edge that takes the first beat reaches no register
  ahead of ``in_ready``. A third attempt withdrew ``in_ready`` at that edge
  when the slot had no beat to spare. It removed every late packet in
  4,650 seeded runs, but the path from ``out_ready`` to ``in_ready`` across
  the die missed its 88.7 ps by 202 ps at placement, so it was not taken
  (run 21). After three attempts the case stays listed. The way left is a
  ready latency on the egress, which changes the handshake with the traffic
  manager (``runs/latency.rst``).

Sign-off's own bench keeps the twelve runs that it accepts, because it takes
no more than twelve and a failing run there stops its coverage and mutant
checks; the misses therefore run in the project's target.

Targets of release 1.0
----------------------

All figures are of run 20, from the clean-checkout run of commit 895804f,
and the release run of commit 2bc623e rebuilt the same layout:
sign-off's report where sign-off is named, otherwise the project's target
scripts on the routed, extracted layout, and the testbench.

.. list-table::
   :header-rows: 1
   :widths: 34 18 24 24

   * - target
     - limit
     - measured
     - state
   * - setup slack, func, SS with 5% OCV (sign-off)
     - 0 or more
     - +16.8 ps
     - met
   * - hold slack, func, SS, TT and FF (sign-off)
     - 0 or more
     - +28.0, +16.3 and +7.3 ps
     - met
   * - setup and hold, shift, SS, TT and FF (sign-off)
     - 0 or more
     - setup +4,478 ps, hold +28.0, +16.3 and +7.3 ps
     - met
   * - core_clk skew outside offsets, SS
     - 60 ps
     - 38.0 ps
     - met
   * - scheduled offsets (``doc/clock_offsets.rst``)
     - 100 ps each
     - every macro early, 33.9 to 70.6 ps at SS
     - met
   * - insertion delay, core_clk, SS
     - 380 ps
     - 358.2 ps at most
     - met
   * - hold buffers
     - under 7% of cell area
     - 1.13% (2,802 cells)
     - met
   * - SLVT share
     - 25% of cells
     - 1.77%
     - met
   * - idle against full-load standard-cell power
     - 15%
     - 4.23% (2.06 against 48.8 mW)
     - met
   * - Gray bus skew, SS and FF
     - 740.7 ps
     - 91.4 and 46.4 ps
     - met
   * - slew, capacitance and fanout (sign-off)
     - Liberty's and the SDC's
     - worst slew 269.7 ps against 320 ps
     - met
   * - static IR drop per rail (sign-off)
     - 3%
     - 0.69% on VDD, 0.62% on VSS
     - met
   * - die area (sign-off goal)
     - 89,010 um2 at most
     - 89,005 um2
     - met
   * - packets per cycle, sustained workload (testbench)
     - 0.5 or more
     - 0.5000
     - met
   * - plain-packet latency (testbench)
     - 14 cycles
     - 11, 12 behind a packet that grew; 13 when ``out_ready`` is low at
       the edge that takes the first beat
     - limit met, the interface's 11 to 12 missed in that case
   * - engine rate (testbench)
     - 8 bytes a cycle
     - 8.0 at 128 and 256-byte payloads, drained and refilled; 7.43 at 104
       and 1.49 at 8-byte payloads
     - missed below 128-byte payloads
   * - size
     - about 80,000 cells
     - 76,715 synthesized, 90,678 after routing
     - met
   * - RTL coverage (sign-off)
     - 90% lines and branches
     - 99.4% and 98.0%
     - met
   * - mutants caught (sign-off)
     - 26 of 30, 14 of 20 in control
     - 30 of 30, 19 of 20
     - met
