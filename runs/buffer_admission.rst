Buffer admission on a run of one channel's packets
===================================================

A copy of the testbench with short dips of ``out_ready`` in ``reset_traffic``
once showed an engine packet whose RTP timestamp seemed to differ from the
model's (bytes 14 and 15). The timestamp was right. The model stores zeros in
the four timestamp bytes and the packet compare skips them, but the line that
names the first differing byte did not, so it pointed at the timestamp. The
packet differed in its whole payload, which was the channel's filler pattern.

Cause
-----

The TDM buffer decides each admission from a count of free ring slots. The
count is either sampled from ``ring_used`` when the packet is taken, or
forwarded from the packet ahead of it on the same channel. Neither path
counted a slot that the engine handed back while the packet was being taken
or stood in stage 1. On a run of one channel's packets, one every second
cycle, every packet forwards the count of the one ahead, so no release during
the run was ever counted. The buffer then saw a full ring while a slot was
free, dropped the packet and counted it in ``drop_repack``, and the channel's
sequence tracking turned the lost payload into filler. The interface document
admits a packet when d + 1 slots are free, so the drop broke its rule.

Traced on ``reset_traffic +seed=333``, with dips of 1 to 2 cycles on 20% of
the spells, engine 0 channel 0 (8 slots, 64 bytes in, 128 out):

===== =================================================================
cycle event
===== =================================================================
6400  the engine releases a slot, in the take cycle of the next packet
6403  that packet samples 6 slots used where 5 are, so 2 free for 3
6405  the next packet forwards 1 free
6407  the next forwards 0 free and is dropped, with ``ring_used`` at 7
6545  the engine packet carries 64 bytes of filler (``d5``) in place of
      the dropped payload
===== =================================================================

Dips of ``out_ready`` only shift the ingress so that such a run of one
channel's packets occurs. About 1 in 6,000 runs with short dips showed it,
and none of the bench's runs did.

Fix
---

Releases in the take cycle and in the stage-1 cycle are added to the free
count that goes to stage 2, and a stage-1 release is also added on the path
that forwards the count of the packet decided one cycle ahead. That path may
be unreachable, since packets start only every second cycle, and the credit
is kept there so that both paths count alike.

The ``buffer`` run gained a last step: a run of the ring's slot count plus
two packets on one channel, one every second cycle, while the engine frees
slots. Every packet fits only if each admission counts the slots freed since
the packet ahead of it was decided.

The same sweep found a testbench error. After a host reset the testbench
stopped its own timestamp count when ``hresetn`` fell, while the slice keeps
the old rate until the host port sends the zero rate after the reset, as
the interface document says. The testbench now stops its count when
``hresetn`` rises. The dips only moved the phase at which the host reset
fell, so that the count was up to two ahead of the testbench's.

====================================================== ============ ===========
run                                                    before       after
====================================================== ============ ===========
``buffer``, new step, seeds 1 to 100, no dips          0 of 100     100 of 100
``buffer``, seeds 1 to 200, dips on 30%, spells 1-4    0 of 200     200 of 200
``reset_traffic``, 500 seeds at each of dips 20, 50,   one engine   none
and 70% and spells 1 to 4 (6,000 runs)                 difference
====================================================== ============ ===========

The sweeps used ``+dip_percent``, which turns the steady ``out_ready`` of a
run into spells with that share low. In the sweeps after the fix, the only
failures left were the listed latency misses after backpressure. The
``engine_rate``, ``mixed``, ``random`` and ``filler`` runs, 200 seeds each with
dips, showed no engine packet difference. Under dips, ``engine_rate`` fails
its own rate check, with more than 8 bytes a cycle over its window. The run
times an engine packet by the cycle in which the egress takes its first beat,
and a dip that holds the first packet of a window shortens the window (seed
9: fills every 32 cycles, a span of 189 cycles for 192, 8.13 bytes a cycle).
Timed by fill end or by the cycle a packet is first offered, every window
reads 8.0000. Without dips each packet leaves a fixed 12 cycles after its
fill ends, so the bench's check is sound as the bench runs it.

Not checked: the new step ran with the one-engine build only.

Ring size on a shared engine
----------------------------

A step that reconfigured channel 0 and sent traffic after it made the next
step of the ``buffer`` run fail (``drop_repack`` 7 against 1, filler 14
against 8), with the fix above and without it. No channel state survives the
reconfiguration, in the RTL or in the model, as the interface document asks.
What changed was how full channel 0 was when the next step began. That step
puts seven more channels on engine 0, all of which reach a whole outgoing
packet in the same round, and the engine starts fills in turn. Channel 0's
fill waited behind five others, 82 cycles, while more of its payloads arrived
into a ring of 9 slots, the documented minimum for 32 to 256 bytes, and the
ring overflowed. The model builds a packet as soon as its bytes are there, so
it never shows the wait.

Without any reconfiguration, the same step failed or passed with what earlier
steps had left in channel 0's ring:

================================= ================ ================
packets sent to channel 0 before  payloads left    step
================================= ================ ================
none (the run as it was)          3                pass
4                                 7                fail
5                                 0                fail
7 to 11                           2 to 6           pass
================================= ================ ================

The RTL breaks no rule here. The documented minimum assumed that the engine
starts a channel's fill at once, so the interface document and the
specification now add a slot for every payload that can arrive while a
channel waits for up to seven other fills. The testbench used the minimum in
a case that breaks that assumption and passed by phase. Channel 0 now starts
that step empty in 16 slots, a sweep of leftovers and arrival patterns having
needed 12 at most, and the other rings move up to make room. A new step
reconfigures channel 0 to 64 and 128-byte payloads in 16 slots and back,
with traffic and a status check after each.

========================================= ============== ============
``buffer`` run                            before         after
========================================= ============== ============
with the new step, seed 1                 FAIL           pass
seeds 1 to 40                             0 of 40        40 of 40
========================================= ============== ============

Not checked: reconfiguration while traffic for the channel is in flight, and
builds with more than one engine.
