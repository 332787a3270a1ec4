Surviving mutant 105 of the header extractor
============================================

Sign-off's mutant check lets mutant 105 survive. In the mutated netlist the
load select of ``u_extract.s1_label_offset`` is ``s0_op != OP_IDLE`` ORed with
the mutant's select bit, so the register loads the label offset of the S0
metadata on every lookup clock instead of only behind a valid op. We had
argued that the S1 fields only matter while ``s1_op`` is valid, so the mutant
would be harmless. This record gives the proofs of that claim and what they
leave open.

The proofs run on ``formal/extract_miter.sv``, which instantiates
``pws_extract`` and a mutated copy with shared inputs. ``make formal`` writes
each mutated copy into ``build/formal/mutants`` with ``formal/mutate.py``,
which replaces one line after checking its text, and never touches
``rtl/``. Reset is held in the first cycle, and after that every input is
free, including further resets. The data registers have no reset, so both
sides start from any state, except in the port case, where both start at zero
so that only the change can make a difference. The solver is SymbiYosys
(``formal/extract.sby``, sby 0.68, Yosys 0.69 with ``read_slang``) in prove
mode, with k-induction in Yices 2.7 and ABC's ``pdr`` running side by side.

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 14 14

   * - case
     - mutant
     - claim
     - result
     - time
   * - fields
     - line 64 forced to ``if (1'b1)``, so every S1 field loads on every
       cycle
     - ``s1_op`` equal at every cycle, the 12 fields equal while
       ``s1_op != OP_IDLE``
     - PASS
     - 2 s
   * - label
     - only ``s1_label_offset`` loads on every cycle, as in sign-off's
       mutant 105
     - as fields
     - PASS
     - 2 s
   * - ports
     - as fields
     - every output port equal at every cycle
     - FAIL at step 1
     - 1 s
   * - stuck
     - ``s1_label_offset`` never loads (line 73 holds its own value)
     - as fields
     - FAIL at step 2
     - 1 s

The whole ``make formal`` took 7 to 12 s. The fields case was proved by
k-induction with a depth of 6, and ``pdr`` alone proved it as well in 1.7 s.
From the logs:

::

  [build/formal/fields] summary: engine_0 (smtbmc yices) returned pass for induction
  [build/formal/fields] summary: successful proof by k-induction.
  [build/formal/fields] DONE (PASS, rc=0)
  [build/formal/stuck] summary:   failed assertion extract_miter.label_offset_equal at extract_miter.sv:107.9-107.85 step 2
  [build/formal/stuck] DONE (FAIL, rc=2)

The claim holds with no input assumption, so no rule of the interface
document is needed. The condition is on the outputs instead. The mutant is
not equivalent at the module's ports, and the port case shows this at once.
While reset is held with an idle op and an all-zero header, the mutant loads
that header, and one cycle later its ``s1_malformed``, ``s1_ttl_expired``,
``s1_short_cw`` and ``s1_short_rtp`` are 1 where the real module still holds
its start value. ``s1_op`` is idle on both sides:

::

  step core_reset s0_op u_real.label_offset u_real.s1_op u_mutant.s1_op u_real.s1_label_offset u_mutant.s1_label_offset u_real.s1_malformed u_mutant.s1_malformed
     0          1     0                   0            0              0                      0                        0                   0                     0
     1          0     0                   0            0              0                      0                        0                   0                     1

In the slice the mutant reloads its fields in every cycle in which the
lookup clock runs while ``s0_op`` is idle. ``s0_meta`` follows ``in_meta`` on
every ingress edge, so the later beats of a packet and the gaps between
packets change it.
The stuck case is the check on the check. A host op with label offset 7
enters at step 1, the real ``s1_label_offset`` is 7 at step 2, and the stuck
copy still holds its start value.

What is proved is therefore that mutant 105 changes ``s1_label_offset`` only
behind an idle op. That nothing reads it there is still only our reading of
the RTL. The offset rides with its op through S2 to S5 in ``pws_lookup`` and
S6 to S8 in ``pws_context`` into ``desc.payload_start``. The packet FIFO
stores a descriptor only under ``desc_valid``, but passes ``desc`` through to
``head_desc`` while it holds no head. The egress copies ``head_desc`` into
``rp_desc`` in every idle cycle whether ``head_valid`` is high or not. The
TDM buffer reads ``rp_desc.payload_start`` at the first beat of a repacked
packet, which comes one cycle after the egress left idle with a valid head,
so it should always see that head's value. A proof of this needs the whole
slice with its gated clocks, or a chain of stage-by-stage proofs with these
qualifiers, and neither was attempted. If it were wrong, the stimulus that
would show it is repacked traffic of single-beat packets with idle gaps in
which the FIFO holds no head, and in which ``in_meta`` carries another label
offset on the gap cycles. The repacked payload would then be shifted wrongly.

The equivalence checker was tried first (``make formal-extract-equiv``, with
its command lines and output in ``tools/formal.mk``). It compares the RTL with
a mapped netlist of the mutant. With registers paired it reported the inputs
of all 104 field registers as different. Compared from reset at every port,
it found the real difference (``s1_key`` in the third frame). On a reference
whose S1 fields are x while the op is idle, which states the fields claim, it
gave no answer after about 90 s on four threads, because it found no relation
between the registers. This is why the open solver stands in for it here.

Mutant 12 (``host_latched`` stuck at 1 in ``busy_lookup``) was not taken up.
It keeps the lookup group's root gate open, so it changes power and not
function. The specification (Clocks and clock gating) asks that only the
ungated branch be clocked at idle, which is a rule about activity and not
about port values.

The draw of run 18
------------------

Sign-off draws its mutants from the RTL, so the numbers moved when the RTL
changed after the freeze. In the sign-off of run 18 (commit c55d190) the same
change, ``s0_op != OP_IDLE`` stuck at 1 at ``rtl/pws_extract.sv`` line 64, is
mutant 106 of the control draw, and it survives the bench as before. The
proofs above cover it unchanged.

That draw also left three new survivors, all in code that changed after the
freeze:

=========== ======= ================================================================
mutant      draw    change
=========== ======= ================================================================
20          all     ``scan_clk`` inverted at pin B1 of the ``hclk`` mux
28          all     ``landing_two`` of the engine's landing check stuck at 0
102         control the core mux's select inverter stuck at 1, so that scan mode
                    ORs ``core_clk`` into ``scan_clk``
=========== ======= ================================================================

The bench never ran scan mode, and no run made two fills land at once. Two
steps were added, each written from the documents. In ``host_meet``, before
the run starts, the slice is put into scan mode with the functional clocks
still running, and for 40 ``scan_clk`` cycles packets and two host reads are
driven one nanosecond after each rising edge. Watchers fail the run if any
output of the core or host ports changes while ``scan_clk`` is low, and if
neither group moved at all. In ``engine_rate``, a last step keeps a channel of
8-byte outgoing payloads refilled, so that one-unit fills start every other
cycle while row writes hold the reads back, and the scoreboard compares
every engine packet. Only the data is checked there, because the rate at this
size is the listed miss of ``engine_small``.

Each mutant was applied by hand to a copy of the RTL and failed its run:

=========== =================================================================================
mutant      first error
=========== =================================================================================
20          an hclk port output moved while scan_clk was low in scan mode (``host_meet``)
102         a core_clk port output moved while scan_clk was low in scan mode (``host_meet``)
28          engine packet of engine 0 channel 0 differs (``engine_rate``)
=========== =================================================================================

With the two steps, ``signoff run --only bench,coverage,mutants`` on that RTL
caught 30 of 30 mutants and 19 of 20 in the control draw, where 106 alone
survives, and coverage stood at 99.4% of lines and 98.0% of branches.

The same change found that ``start_run`` cleared the error count, which let
an error found before it pass. The line was removed, and every run already
calls ``start_run`` first. Not checked: the ``ts_clk`` domain has no port
output, so its scan clocking is not seen, and capture with ``scan_en`` at 0.

The draw of run 19
------------------

The sign-off of run 19 (commit 5a1321f) draws from the RTL with the engine's
header fix. It caught 30 of 30 mutants and 19 of 20 in the control draw, and
coverage stood at 99.4% of lines and 98.4% of branches. The extractor's
change is again mutant 106 of the control draw and survives, and the proofs
above cover it unchanged. Mutant 11, ``host_latched`` stuck at 1 in
``busy_lookup`` (the change that mutant 12 of the frozen draw made), is
caught by sign-off's run that watches the clock gates at idle, not by the
design's bench, so the bench alone catches 29 of 30 (96.7%). The change keeps
the lookup group's root gate open at idle, as described above. The ``ts_clk``
domain's scan clocking, not checked in the run 18 draw, is now seen through
``TS_NOW`` read in capture (specification, section Test).

The draw of run 20
------------------

The sign-off of run 20 (commit 895804f) draws from the RTL with the slot
decision's new term, and one mutant of the draw moved onto it. Mutant 21 is
``out_ready`` stuck at 1 in ``egress_stall_now``, which gives back the RTL of
run 19. The design's bench does not catch it, because none of its twelve runs
has a packet enter just after a dip of ``out_ready``. The random runs that
were listed misses of run 19 (seeds 115 and 132, and seed 7 with spells of 1
to 4 cycles) run in sign-off's extra bench for that reason, and seed 132
catches it. Together with mutant 11, the design's bench alone catches 28 of
30 (93.3%), and with the extra bench 30 of 30. The control draw is
unchanged at 19 of 20, with mutant 106 surviving as before. Coverage stood at
99.4% of lines and 98.0% of branches (686 of 700).

The draw of release 1.2
-----------------------

Sign-off's mutant check on the RTL of release 1.2 (``signoff run
signoff/pws_slice.toml --only mutants`` on commit b1e1999, the same draw as
CI's on commit ffd398f) caught 28 of 30 mutants with the design's bench
alone, and 30 of 30 with the extra bench. In the control draw 17 of 20 were
caught and three survived:

=========== =====================================================================================
mutant      change
=========== =====================================================================================
93          ``send_done`` stuck at 0 in ``send_done || out_skip``, so that ``out_moved`` rises
            only after a skipped entry (``pws_repack_engine``)
97          ``!entry_dead[mark_following]`` stuck at 1 in ``request_next_valid``
            (``pws_repack_engine``)
108         ``s0_op != OP_IDLE`` stuck at 1 as the load condition of ``s1_label_offset``
            (``pws_extract``)
=========== =====================================================================================

Mutant 108 is the change of mutant 105 above, and the proofs of ``make
formal`` cover it unchanged.

Mutant 93 changes the engine's ``packet_valid`` in one cycle only: the cycle
after ``send_done``, where the head registers still hold the entry that just
left. No beat can be loaded in that cycle, so the change never reaches a
port of the repacketizer. ``send_done`` is ``packet_shift && packet_last``,
and ``packet_shift`` is ``load`` for the head engine. At that edge
``pws_repack`` sets ``out_loaded`` and loads ``eng_eop`` from ``head_last``,
which is the engine's ``packet_last``. In the next cycle ``out_loaded`` and
``eng_eop`` are both 1, so ``load``, which needs ``!out_loaded || (take &&
!eng_eop)``, is 0 for every engine whatever ``packet_valid`` reads.
``packet_valid`` is read nowhere else in the engine or the unit top. This is
an argument from the RTL and is not run through a prover. No test can catch
the mutant, because it changes no port of the slice.

Mutant 97 changes ``request_next_valid`` only while the entry behind the
marked one is both assured and dead. ``make formal-engine`` proves that no
entry of the engine is ever both (``formal/engine.sby``, task ``engine``, on
``formal/engine_miter.sv``). A clear of a channel kills that channel's walk
and every op of it waiting in the read queue, an op emitted in the cycle of
the clear cannot belong to the channel, and an op popped in the cycle of a
clear of its channel does not assure its entry. So once an entry is dead,
nothing is left that could assure it. The solver needed some invariants
beside the claim, on the order of the pointers, on the walker, on the queue
and on the tag pipeline, and proves them with it:

::

  [build/formal/engine] summary: engine_0 (smtbmc yices) returned pass for induction
  [build/formal/engine] summary: successful proof by k-induction.
  [build/formal/engine] DONE (PASS, rc=0)

Reset is held in the first cycle and every other input is free, later
resets, clears, grants and ``test_enable`` included, with one assumption
from the unit top: ``packet_shift`` comes only while the engine's
``packet_valid`` is high, because ``pws_repack`` loads a beat only with
``head_valid``, which is the head engine's ``packet_valid``. The eight header
registers sit behind clock gates, which the proof's single clock does not
model, so they are cut into free values. That only widens what the engine
may do, since ``packet_last`` may then take any value.

``make formal-engine-bad`` runs the same claim on a copy of the engine whose
``pop_kept`` no longer excludes a clear of the op's channel in the cycle of
the pop. It fails at step 8, where a fill of channel 3 had its last op
popped at step 7 together with a clear of channel 3, and the trace is
printed. The miter also holds the mutant beside the RTL, and can compare
``request_next_valid`` directly, but that equality is not inductive, since
the two engines start from unrelated values in the registers without a
reset. Neither k-induction nor ABC's ``pdr`` (200 s) gave an answer on it,
so ``make formal`` proves the invariant alone, which is enough, because the
mutant's next-state logic is the RTL's and only that output term differs.
``make formal`` took 27 s with both engine targets.

With these, every survivor of the release 1.2 draw changes no port of the
slice: 97 by proof, 93 by the argument above, and 108 by the proofs above
together with the reading of the RTL that they leave open. No test can catch
any of the three.

The draw of release 1.3
-----------------------

Sign-off's mutant check in the release run of commit d1b4ed3 drew from the
RTL of release 1.3. The walker's new lines moved the engine's survivors to
``rtl/pws_repack_engine.sv`` line 733 (mutant 93) and line 615 (mutant 97),
and ``make formal`` takes its engine mutants from those lines. The design's
bench caught 28 of 30 in the whole draw and 17 of 20 in the control draw,
and the survivors of the control draw are 93, 97 and 108 again. ``make
formal`` holds on that RTL, so the reasoning above stands for all three.

The draw of release 1.4
-----------------------

Sign-off's mutant check in the release run of commit d976c14 drew from the
RTL of release 1.4. The walker's count moved the engine's survivors to
``rtl/pws_repack_engine.sv`` line 740 (mutant 93) and line 622 (mutant 97),
and ``make formal`` takes its engine mutants from those lines. The design's
bench caught 28 of 30 in the whole draw and 17 of 20 in the control draw,
and the survivors of the control draw are 93, 97 and 108 again. ``make
formal`` holds on that RTL, so the reasoning above stands for all three.
