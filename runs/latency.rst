Latency behind engine packets and after backpressure
=====================================================

The first testbench run on the integrated RTL passed 5 of 12 runs. Every
failure was the plain-packet latency check, not data:

::

  BENCH ERROR: plain packet tag 1547 left 13 cycles after it entered, with out_ready high since
  BENCH ERROR: plain packet tag 902 left 19 cycles after it entered, out_ready high since but low 6 cycles before

Three causes were found in the traces. An engine marker was charged exactly
its beat count, which used up the one beat of slack that the debt rule keeps
for a packet that grows. The repacketizer raised its first beat one cycle
after the egress asked for it. And the debt kept falling while ``out_ready``
held the egress, so after backpressure new packets were admitted behind a
backlog still in the FIFO.

The fixes charge a marker its beats plus one, present the engine packet's
first beat as soon as its marker reaches the FIFO exit, and stop the debt
falling in cycles in which the egress register is stalled (a new
``egress_stall`` signal from the egress to the scheduler). A repacketized
packet also stopped advancing its segment's ``tx_next``, which the interface
document asks for.

======================= ====================== ======================
run                     before                 after
======================= ====================== ======================
workload                FAIL, latency to 13    pass, 11
mixed                   FAIL, latency to 21    pass
random (two seeds)      FAIL, latency to 21    pass
reset_traffic           FAIL, latency to 13    pass
reset_sweep             FAIL, latency to 13    pass
line_rate               pass                   pass, 0.5 and 0.333
======================= ====================== ======================

The same commit moved the egress ports straight onto a register at the east
edge and added registers on the context parity, the buffer admission, the gap
request, the counters and the engine configuration read. The synthesis
estimate at one engine went from -163 ps to +3 ps, and placed setup (run 4)
from -26.6 ps to 0.

The repacketized rate in the workload fell from 4.73 to 4.56 bytes a cycle,
because engine packets no longer overlap the next plain packet. Not proven:
the scheduler cannot see a stall in the two cycles before a slot, and all
seeded runs pass, which is evidence and not proof.

Latency just after backpressure
-------------------------------

The gap that the last paragraph left open shows up once more seeds of the
``random`` run are tried: on 13 of seeds 1 to 400 (64, 115, 120, 128, 132,
155, 191, 216, 274, 289, 314, 323 and 399) and on 112 of seeds 401 to 3000, a
plain packet that enters as a spell of backpressure ends leaves at 13 or 14
cycles, against the interface's 11 to 12. The requirement's limit of 14
holds. Seed 132, packet 0x526, traced cycle by cycle: the scheduler decided
its slot with the debt at 0, the next packet charging 2 beats and the stall
register set, which sums to 3 and opens the slot, while ``out_ready`` was
also low at the two following edges, which no register could show yet. The
packet entered one edge later with a real debt of 6 behind it and reached the
egress three cycles late. The decision is registered into ``in_ready`` and
sees the stall register a cycle late, so it cannot know whether the egress
waits at the edge that grants the slot or at the edge that takes the first
beat.

An attempt at the cause was made in a copy and not taken. The egress
registered ``out_ready`` alone, and while it was low at the last edge the
scheduler opened a slot only at zero debt after a slot that started nothing.
Seeds 1 to 3000 then passed, every bench run gave the same figures, and
synthesis gave 75,498 cells. An independent review of the change found that
it narrows the gap without closing it: a dip of ``out_ready`` that begins
exactly at the edge that grants the slot or at the edge that takes the first
beat is still unseen. With spells of 1 to 4 cycles drawn in place of the
bench's 1 to 60, 118 of 1,604 ``random`` runs had a packet at 13 or 14
cycles, and with one-edge dips every ``line_rate`` run had 7 to 23; none went
over 14. Closing the gap would mean withholding slots at a debt of one, which
costs the 125 to 128-byte line rate, or taking ``out_ready`` straight into
the ``in_ready`` register across the die. The frozen RTL is therefore kept,
and seeds 115 and 132 stay in ``make bench-misses`` as listed misses. A
layout of the attempt also showed that the chain re-stitching had to follow
links through inverter pairs, which the flow now does.

Why the slot rule cannot close it
---------------------------------

The slot decision is registered into ``in_ready`` at the edge before the
first beat transfers, and it reads the debt and the stall register of the
cycle before that edge. A stall of the egress at that edge, or at the edge
that takes the first beat, is therefore in neither. When the egress is fully
used, each such stall is one beat of backlog in front of the new packet. The
debt may be one beat at the slot, so the packet meets at most 1 + 2 beats of
backlog and leaves at 11 + 3 = 14 cycles, which is the limit and also the
worst figure that any seed or spell length has shown.

To keep the interface's 12 cycles, the debt at the slot would have to be low
enough to absorb both unseen stalls. A threshold of zero absorbs one of them,
and the arithmetic in the specification (section Start-of-packet scheduler
and egress debt) shows that it drops 125 to 128-byte packets to one every four
cycles, 337.5 Mpps against the 344.8 Mpps of the line. Absorbing two would
leave an egress beat unused behind every slot. The remaining ways lie outside
the slot rule. ``out_ready`` could reach the ``in_ready`` register through
logic across the die (about 350 um from the east edge to the west edge, a
port-to-port path inside one cycle), or the egress could take a ready latency
of two cycles, which changes the handshake that the interface document
defines for the traffic manager. Neither is a change to the frozen RTL alone,
so neither was made, and the runs stay listed misses.

The stall at the slot's own edge (run 20)
-----------------------------------------

A second attempt takes the stall at the edge that loads ``in_ready`` into the
slot decision. ``egress_stall_now`` is ``out_valid & ~out_ready`` straight
from the ports, and ``debt_high`` adds it to the debt, the charge and the
registered stall. It only withholds slots, so beats, FIFO room and the rates
without backpressure are unchanged, and every bench run gave the same
figures as before. In sign-off's timing of run 20 at SS, the paths from
``out_ready`` at the east edge into the scheduler's registers have 40.5 ps
of slack (into ``host_slot``), about as much as its older paths into the
egress register (40.3 ps).

This leaves one stall unseen, the one at the edge that takes the first
beat, which the testbench counts as before entry. A packet can then meet one
beat of backlog beyond the debt rule's and leave at cycle 13, never at 14.
Seeing that stall too would take ``out_ready`` into ``in_ready`` within one
cycle, port to port, with about 90 ps left of the two 330 and 300 ps budgets
for some 350 um across the die. That is not built.

Runs of the testbench on the RTL of run 19 and on this one, with the same
seeds (``+test=random``, with ``+spell_max=4`` for spells of 1 to 4 cycles,
and ``+test=line_rate +dip_percent=20 +spell_max=1`` for one-cycle dips at
line rate). A late packet is a plain packet that left at 13 or 14 cycles
with ``out_ready`` high since it entered:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - runs
     - run 19 RTL
     - run 20 RTL
   * - random, seeds 1 to 3,000: runs with a late packet
     - 125
     - 19
   * - random, spells of 1 to 4, seeds 1 to 1,600: runs with a late
       packet, late packets of about 1,060,000, runs with one at 14
     - 588, 729, 57
     - 77, 78, 0
   * - line rate with one-cycle dips, seeds 1 to 50: runs with a late
       packet, late packets of about 5,800, runs with one at 14
     - 50, 247, 17
     - 45, 128, 0

Every late packet of the run 20 RTL left at 13 cycles. The testbench
prints up to four of them a run, and all 218 printed had ``out_ready`` low
at the edge that took the first beat. The line-rate runs with dips also
report rates under one packet every two cycles, which the dips cause and
which are not a fault.

Seeds 115 and 132 and seed 7 with spells of 1 to 4 cycles, the listed misses
of run 19, now pass. They moved into sign-off's extra bench, where they catch
a mutant that drops the new term, and ``make bench-misses`` now lists random
seed 73 with spells of 1 to 4 and line-rate seed 1 with one-cycle dips, which
still have a packet at 13. The interface document's cycle 12 therefore stays
missed in this one case, and the requirement's 14 holds with a cycle to
spare.

A ready withdrawn at the first beat's edge (run 21, not taken)
--------------------------------------------------------------

The third attempt sees the last stall too. A new register, ``slot_tight``,
records that the slot was granted with no beat to spare (the sum that the
slot rule compares with 3 was exactly 3), and ``in_ready`` drops at an edge
where that slot's first beat would transfer while the egress waits:

::

  assign in_ready = ready & ~(expect_first & slot_tight & egress_stall_now);

The packet then enters at a later slot, whose decision has counted the
stall. A first version withdrew every first beat at a stalled edge, and the
short insert-mode packets of ``line_rate`` with one-cycle dips fell to
0.4783 packets a cycle, so the withdrawal is kept to tight slots. The
latency closes in simulation. All twelve bench runs pass with the same
figures, both latency runs of ``make bench-misses`` pass, and no sweep has a
packet after cycle 12:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - runs
     - run 20 RTL
     - ready withdrawn
   * - random, seeds 1 to 3,000: runs with a late packet
     - 19
     - 0
   * - random, spells of 1 to 4, seeds 1 to 1,600: runs with a late packet
     - 77
     - 0
   * - line rate with one-cycle dips, seeds 1 to 50: runs with a late
       packet, runs with short insert-mode packets under 0.4999 a cycle
       (mean rate)
     - 45, 6 (0.4998)
     - 0, 30 (0.4983)

The cost in simulation is a slot lost at each tight stall, which the dips
make visible as a rate a little under one packet every two cycles. The
testbench's rate checks run without backpressure and pass.

The layout does not close. ``in_ready`` sits at the south end of the west
edge and ``out_ready`` at the south end of the east edge, 352.5 um apart,
and the port budgets leave 740.7 - 330 - 300 - 22 = 88.7 ps from one port to
the other. Synthesis gave 76,355 cells and estimated the clock missed by
35 ps. After placement and setup repair (``make place`` in a copy) the path
is the only failing one, at -202.1 ps, with the next at +24.1 ps:

::

  330.0  336.6 v out_ready (in)
         365.3 v input632/Y (BUFx12f_ASAP7_75t_L)
         426.4 v rebuffer3072/Y (INVx8_ASAP7_75t_L)      two inverters
         478.5 v _08829_/Y (OR2x6_ASAP7_75t_L)           egress_stall_now
         524.3 v rebuffer13612/Y (INVx6_ASAP7_75t_L)     two inverters
         572.4 v remap16929/Y (OA21x2_ASAP7_75t_L)       the withdrawal
         605.7 v output670/Y (BUFx6f_ASAP7_75t_L)
         620.8 v in_ready (out)
  data required 418.7, slack -202.1

The port buffers alone take 77 ps of the 88.7, before any wire across the
die. No placement of these two ports can shorten the crossing, because the
floorplan puts the ingress on the west edge and the egress on the east, so
the withdrawal is not taken. With the three attempts above, a plain packet
whose first beat transfers at an edge where ``out_ready`` is low stays a
listed miss at cycle 13, under the requirement's 14. The one way left is a
ready latency on the egress, which changes the handshake that the interface
document defines for the traffic manager.
