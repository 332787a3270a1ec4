Shkhara-PWS design review
=========================

The plan of the slice was reviewed twice before design work began, each time
independently of its authors and with only the specification's limits and
the plan as input. Every finding comes with a concrete failing case.
DR-01 to DR-20 come from the first review and DR-21 to DR-25 from the
second, which was made after the first round of fixes. DR-26 was found by
measurement, DR-27 by a testbench step after the RTL was written and DR-28
by random runs with short spells of backpressure. The fix of DR-28 changes
the scheduler, so it was reviewed in the same way before its layout was
signed off. That review found the plan's latency paragraph still claiming
one late cycle at most, and its description of where the new path runs
wrong. Both are corrected in the specification. The engine of release 1.1
(specification, section Engine rate) was reviewed the same way, with the
requirements, the specification and the change as input, by working small
and mixed payloads, reconfiguration, dips of ``out_ready``, resets and full
rings through it. DR-29 to DR-33 are its findings. DR-34 was not found by the
review but by a probe run, a copy of the testbench's ``random`` run with
8-byte outgoing payloads, at seed 48. DR-35 and DR-36 were found against the
interface document after release 1.1. DR-37 to DR-40 are the review of a
change to the scheduler and the FIFO exit for four engines, made before its
RTL by working the four-engine case and backpressure through it, with the
cases that its trial RTL found. DR-41 was found against the requirements
after release 1.3, by runs of long incoming payloads back to back and of
three engines side by side. The fix column gives
the design as it now stands in the specification, so a later finding can
change the fix of an earlier one.

Severity is serious where the block would lose packets, corrupt state, miss
line rate or miss timing by far, moderate where a case is wrong or slow but
bounded, and minor where the plan was unclear or a rare case misbehaves.

.. list-table::
   :header-rows: 1
   :widths: 7 9 32 30 22

   * - id
     - severity
     - failing case
     - fix, or the reason for none
     - covered by
   * - DR-01
     - serious
     - Insert-mode packets of 126 bytes back to back enter in 2 beats and
       leave in 3. The egress falls one beat further behind with every
       packet (the sixth leaves at cycle 15), while ``in_ready`` stays high
       because the FIFO still has room.
     - The scheduler keeps an egress debt and charges the possible extra beat
       at the start of packet, from the metadata length. The threshold is
       set in DR-25.
     - sustained insert-mode traffic of 125 to 128-byte packets, every plain
       packet's latency checked
   * - DR-02
     - serious
     - Two 276-byte repacketized packets ahead of a 64-byte plain one. With
       row writes on only half the cycles, the plain packet leaves 16 cycles
       after it entered.
     - Row writes have first claim on the buffer macros, so a repacketized
       beat leaves the FIFO in every cycle.
     - mixed repacketized and plain traffic, plain latency checked
   * - DR-03
     - serious
     - A 64-byte payload that starts at byte 20 of a stored beat takes five
       16-byte reads, so an engine moves 6.4 bytes a cycle instead of 8.
     - The write path rotates the payload to byte 0 of a row, stores no
       header bytes, and enables only the macros that receive payload.
     - repacketizing workload, engine bytes per busy cycle checked at 8
   * - DR-04
     - serious
     - A 64 to 256-byte conversion receives 100, 101, 103 and 104, with 102
       lost. The outgoing packet carries the four payloads under the next
       sequence number, a silent slip of 64 bytes.
     - Each channel tracks the next incoming number and stores filler for
       every missing or refused packet, in the segment's own sequence space
       (DR-23).
     - one packet dropped in the slice and one lost upstream, filler and
       outgoing rate checked
   * - DR-05
     - moderate
     - Packets with L set and the payload left out never fill a channel, and
       the outgoing stream stops.
     - Such a packet counts as one incoming payload of filler.
     - L-set packets without payload
   * - DR-06
     - serious
     - Root gates opened by the previous stage's valid bit: the egress
       register holds its last beat and ``out_valid`` repeats it, the FIFO
       writes the last ingress beat again, and the lookup group is clocked on
       alternate edges only.
     - A busy register beside each root gate, loaded one cycle ahead with the
       OR of the group's input valid, its internal valid and pending bits,
       and reset-active.
     - end of burst and single packets, each packet seen exactly once, on
       RTL and on the netlist
   * - DR-07
     - serious
     - Power-up with ``in_valid`` low: the ingress gate never opens, so the
       synchronous reset never reaches ``in_ready``, which stays unknown. A
       core reset with the FIFO full leaves stale pointers.
     - Reset-active joins every gate's busy register, ``in_ready`` is forced
       low from it, and each reset's minimum length counts the edges of the
       gated clocks.
     - four-state simulation, no control output unknown after reset; core
       reset with the FIFO full and ``out_ready`` low
   * - DR-08
     - serious
     - 18 channels converting 16-byte to 256-byte payloads take all 256 rows
       with no channel complete, and nothing is ever freed. A five-beat
       packet admitted with one free row has nowhere to go.
     - Each channel owns a ring of rows that no other channel uses, and a
       packet is admitted only when all its rows fit in its ring (DR-21).
     - every ring full at once, each channel still completing packets; a
       packet refused by a full ring becoming filler
   * - DR-09
     - serious
     - A label miss selects context 0, and the read-modify-write advances
       segment 0's sequence state, so a flood of unknown labels pushes
       segment 0's own packets out of window.
     - Hit and parity-good travel with the packet and gate the mutable write
       and the pending-write valid.
     - unknown labels interleaved with segment 0 traffic; an injected parity
       error
   * - DR-10
     - moderate
     - An engine packet placed nine cycles after its withheld slot collides
       with the extra beat of an insert-mode packet ahead of it, or, after
       backpressure, arrives 23 cycles late.
     - A marker in the descriptor queue releases the engine packet when it
       reaches the FIFO exit, and the marker is charged its beats in the
       egress debt.
     - engine packet after an insert-mode packet and after ``out_ready`` low
   * - DR-11
     - moderate
     - A host write whose request has not crossed when ``core_rst_n``
       asserts holds ``ahb_hreadyout`` low for the whole reset.
     - A waiting access ends with an error response when the core enters
       reset, and such a write may or may not have taken effect.
     - core reset during a waiting host write; an access in the first cycle
       after release
   * - DR-12
     - moderate
     - ``ts_rst_n`` alone returns the timestamp rate to its reset value while
       ``TS_RATE`` still reads the programmed rate.
     - The rate handshake runs again after every ``ts_clk`` reset, and the
       timestamp is invalid until it completes.
     - timing reset alone in mid-traffic, rate and validity checked after it
   * - DR-13
     - moderate
     - A host read-modify-write of one field of a mutable word, over four
       crossings, rolls back the sequence numbers of the packets that passed
       meanwhile.
     - The host slot applies a masked write in pipeline order, so only the
       named fields change.
     - host field write to a segment under traffic
   * - DR-14
     - minor
     - The count jumps to 0 at a ``ts_clk`` reset, and the core can take a
       torn Gray sample before it sees the reset.
     - The core accepts only steps of 0 or +1, and otherwise marks the
       timestamp invalid until enough consistent samples have passed.
     - timing reset at each phase of ``core_clk``
   * - DR-15
     - serious
     - S4 carried 240 ps of macro output, a five-level parity tree, the
       select and 340 um of wire to the mutable macros' address pins, about
       600 ps of data path in RVT.
     - Parity moves to S5, and S5 becomes a stage of its own that carries
       the index to the address registers beside the macros. Latency
       becomes 11 cycles.
     - placed timing at SS, label-way and mutable-state paths reported
   * - DR-16
     - moderate
     - The FIFO read mux, the control-word shift and up to 400 um of wire to
       the egress register came to about 650 ps in one stage.
     - Separate stages for the read and merge (S9), the shift (S10) and the
       egress register (S11).
     - placed timing at SS, egress paths reported
   * - DR-17
     - moderate
     - An engine with one staging area waits about 10 cycles for its gap
       after each fill, so 64-byte payloads leave at 3.6 bytes a cycle.
     - Two staging areas, so that the engine fills one while a finished
       packet waits in the other. The gap is requested once the packet is
       complete (DR-24).
     - repacketizing workload, engine rate measured
   * - DR-18
     - moderate
     - The plan said a fifth engine adds no throughput, which set its sizing
       rule against it. At one engine the outline is too narrow for the
       macro row.
     - The engine count sets the number of channels and how close the slice
       comes to the buffer's 32 bytes a cycle. The floorplan check fails
       when the macro row and its edge strips no longer fit the outline.
     - first synthesis count; floorplan check in CI
   * - DR-19
     - minor
     - The free host edges were stated both as odd cycles and as even edges,
       so RTL that followed the first would put host writes on the read
       edge.
     - The read and write edges are stated once for each table.
     - pipeline model; host writes to every table at full traffic
   * - DR-20
     - not a fault
     - The egress output budget was computed with the whole insertion delay
       on the launch side (-75 ps).
     - None. Port budgets count from the mean clock arrival, where the
       insertion delay cancels. The ingress and egress registers stay at
       their edges, inside sign-off's window around the mean arrival.
     - sign-off timing, port budgets and port-register skew
   * - DR-21
     - serious
     - Row quota of one outgoing payload plus one incoming packet, with
       32-byte incoming and 256-byte outgoing payloads: the quota is 4 + 1 =
       5 rows, but each 32-byte payload takes a row of its own. The channel
       holds 160 bytes, never completes a packet, and refuses every later
       one for good.
     - Each channel's ring has slots of ``ceil(in_payload/64)`` rows, and
       the host gives it at least ``ceil(out_payload/in_payload) + 1``
       slots, 9 in this case. There is no free list common to the channels.
     - 32 to 256-byte conversion on a 9-slot ring, sustained over many
       outgoing packets (testbench run ``buffer``)
   * - DR-22
     - serious
     - A core reset asserting asynchronously at the edge on which a host
       commit writes both halves of a static context. The two macros' write
       enables see the reset on either side of the edge, one half is written
       and the other not, and both halves keep good parity, so packets use a
       context that was never written.
     - Asynchronous assertion only refuses transfers at the ports. All logic
       takes a synchronous reset from a register behind the synchronizer, so
       both enables come from one register on one edge.
     - core reset swept across the cycles of a host access (testbench run
       ``reset_sweep``); the reset register's paths are timed by sign-off
       (setup, recovery and removal pass)
   * - DR-23
     - serious
     - A TDM stream numbered 65534, 65535, 0, 1 in the RFC 4385 space. The
       packet numbered 0 counts as unsequenced, so its channel skips its
       payload without filler, a silent slip at every wrap. The engine's own
       numbers skip 0, which a far end using the full space counts as a loss
       at every wrap.
     - ``seq_full`` selects the full circular space for a segment and for a
       channel's outgoing stream: 0 is an ordinary number, 65535 is followed
       by 0, and distances are taken modulo 65536.
     - TDM segment run through the wrap, incoming tracking and outgoing
       numbers checked (testbench run ``engine_rate``)
   * - DR-24
     - serious
     - The engine asked for its gap about 11 cycles before its fill ended,
       but row writes have first claim on the buffer. A burst of
       repacketized beats holds off the engine's reads, the marker reaches
       the FIFO exit with the packet unfinished, and ``out_valid`` would
       have to fall inside the engine packet.
     - The engine asks for its gap only when every buffer read of the packet
       is done, and its second staging area keeps it filling meanwhile.
     - engine packets during a burst of repacketized writes, each sent whole
       with ``out_valid`` held (testbench run ``mixed``)
   * - DR-25
     - serious
     - 125-byte packets are 2 beats and charged 3. With a slot withheld
       while any debt remains, they start every 4 cycles (337.5 Mpps), below
       the 344.8 Mpps of a 400G line, which is one every 3.915 cycles.
     - A slot is withheld only while the debt is over one beat. Such packets
       then start twice every six cycles (450 Mpps), and a plain packet
       leaves one cycle late at most.
     - sustained 125 to 128-byte packets, rate measured and latency checked
       (testbench run ``line_rate``: 0.3333 packets a cycle)
   * - DR-26
     - moderate
     - One channel with 256-byte outgoing payloads, its ring refilled by
       256-byte incoming payloads. Each payload's four row writes hold every
       macro for four cycles, the engine's two-entry read queue fills, and
       the walker loses two cycles at every fill (7.53 bytes a cycle).
     - The read queue has six entries (four at first, which covered a single
       payload's four-cycle block and two payloads back to back; six from
       release 1.1, which cover four). With three entries the pair cost the
       walker two cycles (7.76 bytes a cycle). Longer payloads are DR-40.
     - 128 and 256-byte outgoing payloads while refilled one incoming packet
       at a time and in back-to-back pairs, 8.0 bytes a cycle over 400
       engine packets (testbench run ``engine_rate``)
   * - DR-27
     - moderate
     - A channel is disabled while its engine holds a finished packet that
       waits for its gap, and the host then writes a new label, sizes and
       ``pt`` before enabling it. The packet is sent with the old payload
       under the new label and ``pt``, because the header was built from the
       channel registers when the packet moved to the send area. A fill
       whose last read is out lands two cycles after the disabling write and
       goes out with L and R cleared.
     - Every header value (label, ``pt``, SSRC, the RTP flag, ``next_hop``,
       L and R) is taken when the fill ends. L and R come from registers
       that each admitted payload loads and that a clear leaves, so a fill
       that lands after the clear keeps the old stream's bits.
     - channel 0 disabled and enabled again in nine states of its traffic,
       with and without new settings, beside a running channel (testbench
       run ``buffer``)
   * - DR-28
     - moderate
     - ``out_ready`` is low at the edge that loads ``in_ready`` for a slot
       and at the edge that takes the packet's first beat, with the egress
       fully used and a debt of one beat at the slot. Neither stall is in
       the registers that the slot decision reads, the packet meets three
       beats of backlog and leaves at cycle 14 where the interface document
       promises 11 or 12.
     - The slot decision also adds the stall at its own edge, taken from
       ``out_ready`` at the port across the die (40.5 ps of slack at SS in
       run 20). The stall at the first beat's edge stays unseen, and
       such a packet leaves at cycle 13. Seeing it would take a port to
       port path from ``out_ready`` to ``in_ready`` with about 90 ps for
       350 um, so it is not built, and the case stays a listed miss.
     - random seeds 115 and 132 and seed 7 with spells of 1 to 4 cycles,
       which left at 13 and 14 before (sign-off's extra bench); the
       remaining cycle 13 in ``make bench-misses``
   * - DR-29
     - serious
     - Two channels of one engine, one building 256-byte packets, which take
       all four staging slots, and one building 8-byte packets, which take
       one. Short fills start on the slots of the 256-byte packet that is
       still landing, and when that packet moves to the send area its copy
       clears their slots too. A later fill then starts on a slot that still
       holds a landed 8-byte packet, and that packet leaves with another
       channel's payload.
     - Slots that later fills claim through the entry that moves next stay
       busy when it moves (``through_claimed`` in the engine).
     - ``engine_sizes`` at 8 bytes, step with two channels of different
       widths and step with six channels at 8 to 256 bytes among plain
       traffic (design bench)
   * - DR-30
     - moderate
     - With no ingress traffic, an engine that sends 8-byte packets asks for
       a marker at every slot, and a marker always wins over the host slot.
       A host read of the mutable state waited 526 cycles against 33 idle,
       with the AHB bus held, and up to about 4,000 with a full buffer.
     - The host slot goes ahead of markers, which also keeps ``out_ready``
       out of the host slot's decision. The interface document states that
       a host access never waits for an engine.
     - ``engine_sizes`` at 8 bytes, host read step, which fails if the read
       takes more than 4 cycles over the idle one (34 against 34 cycles)
   * - DR-31
     - moderate
     - The write that disables a channel also changes ``rtp_out`` and the
       filler byte. A packet whose last read is out leaves whole, as the
       interface requires, but its header was taken when its last op landed
       and its filler bytes as each op landed, up to three cycles after the
       write, so it left with the new settings (release 1.0 as well).
     - Header values are taken when the fill's last read is granted, and
       each op carries the filler byte from the walker.
     - ``buffer``, step that disables channel 0 with a write that also
       changes ``rtp_out`` and the filler byte, at offsets 0 to 12 after a
       burst of 8-byte packets
   * - DR-32
     - minor
     - The engine runs failed by egress jitter, not by the engine. A window
       of 104-byte packets was not a whole number of refill rounds, and
       under dips a window that ended at a packet behind a dip came out a
       packet's time long (7.9846 and 7.9876 with the engine's walker never
       held).
     - Windows of whole refill rounds by the least common multiple, and the
       packet that closes a window under dips is counted in
       (specification, section Engine rate).
     - ``make engine-rates``, seeds 1 to 8
   * - DR-33
     - minor
     - The specification still gave the scheduler's order without the new
       rule, described the engine of release 1.0 without saying so, cited a
       section that did not exist and said that the walker never waits for
       the egress. A comment on the descriptor queue's depth still counted
       two markers per engine.
     - Corrected in the specification, and the comment in the patched RTL
       says that nine may be outstanding and that the bound on those that
       wait at the exit is argued, not proved.
     - reading
   * - DR-34
     - serious
     - A long plain packet arrives with holes (``in_valid`` low between
       beats) while an engine holds many finished 8-byte packets. The debt
       pays off its charge one beat a cycle while it is still entering, so
       markers take the slots inside it (six in one packet), and their
       engine packets wait at the FIFO exit behind its tail. The plain
       packet behind them left at cycle 15, over the limit of 14.
     - A cycle inside a packet with ``in_valid`` low is charged one beat,
       and no marker is taken in it. The slot decision adds the last
       cycle's hole, which the debt register holds only a cycle later.
     - ``engine_sizes`` at 8 bytes, step with 700 and 1,500-byte packets
       with a hole after every beat and plain packets behind (design
       bench), which left at up to cycle 21 without the fix
   * - DR-35
     - moderate
     - An engine channel in the RFC 4385 space with a stored ``tx_next`` of
       0, as every channel has after a core reset, sent its first packets
       with sequence numbers 0, 1, 2 and 3 and left ``tx_next`` at 4. The
       segment path read a stored 0 as 1, the engine did not.
     - The engine reads a stored 0 as 1 in the RFC 4385 space, both for the
       number it sends and for the advance, so the channel sends 1, 2, 3, 4
       and holds 5.
     - ``seq_zero`` (``make bench-more``), and ``random`` seed 1
   * - DR-36
     - moderate
     - A plain packet of 16380 to 16383 bytes on an insert segment left with
       16384 to 16387 bytes and a length field of 0 to 3, because the 14-bit
       length wrapped in S10.
     - Such a packet is dropped as ``drop_malformed`` in S7, where the mode
       is known, from a flag of the length registered in S6 (interface
       document, section Drops).
     - ``insert_length`` (``make bench-more``)
   * - DR-37
     - serious
     - Engines 0 to 3 of a slice built with four each convert one channel
       from 1,024-byte incoming payloads with an RTP header (17 beats) to
       256-byte outgoing payloads (five beats). Every incoming packet is
       charged its 17 beats although they never reach the egress, every
       engine packet six, and the debt pays off one beat a cycle, so the
       four share 41 beats per 1,024 bytes. The FIFO exit also passes the
       17 beats and the 20 engine beats one after the other. Each engine
       moves 5.95 bytes a cycle against 8.
     - None taken. A take-back of the charge once the descriptor is known,
       with a second exit lane for repacketized and dropped packets, was
       reviewed before its RTL and tried in three forms (DR-38, DR-39).
       None reached 8 or kept the latency, so the miss is listed and the
       specification states what four engines move.
     - ``four_engines`` on the slice built with four engines (``make
       bench-misses``)
   * - DR-38
     - serious
     - The debt register stops at zero. A short repacketized packet enters
       while the egress is idle, the debt is paid down to zero before its
       descriptor is known, and a marker is charged in between. Taking back
       the whole charge leaves the register below the marker's debt by up to
       the eight cycles between the charge and the take-back, and a plain
       packet granted on it leaves that much late.
     - Take back the charge less eight beats, never below zero. This keeps
       the egress's share safe but leaves up to eight beats per incoming
       packet, which holds four engines below 8 by itself.
     - ``four_engines`` with the first attempt (run record Four engines at
       8 bytes a cycle)
   * - DR-39
     - serious
     - After a spell of backpressure a repacketized packet's beats still
       wait in the FIFO behind the stalled packets, and once its charge is
       taken back the debt no longer counts them. With 1,024-byte incoming
       payloads on one channel of random traffic, 134 plain packets left
       13 to 17 cycles after entering with ``out_ready`` high. Judging
       markers on a second debt without the unknown packets' charges let
       plain packets leave at 13 to 15 cycles on the bench's own seeds.
     - Keeping the guarantees needs a debt of the FIFO exit as well,
       charged at every start and paid off only when the exit moves, and an
       egress debt that stops while an engine packet waits behind the other
       lane. Not built, since the buffer bound (DR-40) leaves little to gain.
     - a copy of ``random`` with 1,024-byte incoming payloads, and the
       latency comparison on ``random`` seeds 1 to 60
   * - DR-40
     - serious
     - One engine of the delivered slice, refilled with 1,024-byte incoming
       payloads whenever its ring of four 16-row slots has room, moved 7.64
       bytes a cycle against 8, and 7.84 from 768-byte payloads. Each
       incoming payload holds every buffer macro for 12 to 16 cycles, the
       walker makes six to eight ops in them and its read queue held six,
       and the walker never made up the cycles it then waited. At four
       engines 32 bytes a cycle also needs every macro in every cycle.
     - The walker counts the cycles that it loses while a channel holds
       data, up to 511, and makes up each with a 16-byte op that has no skip
       cycle after it (DR-41). One engine moves 8.00 from 512 to 1,024-byte
       payloads, two and three 8.00 to 8.09 each, four 6.2 (listed). A read
       queue of sixteen ops also gave one engine 8.00, but its 352 registers
       did not fit the frozen outline (run 27).
     - ``engine_long_payloads`` (``make bench-more``), 7.84, 7.73 and 7.64 at
       768, 896 and 1,024 bytes before the fix
   * - DR-41
     - moderate
     - With release 1.3's walker, which counted only cycles on a full read
       queue and up to 31, one engine refilled by 1,024-byte payloads in
       rounds of two, three and four back to back moved 7.94, 7.92 and 7.73
       bytes a cycle against 8, and 7.73 with the four spread over two or
       four channels. The count stopped at 31, and it left out the cycles
       in which the next fill was held after a fill ended, while the packets
       ahead held the staging slots. Two engines side by side moved 7.76
       and 7.77, three 7.76 each, and three with rings of five slots 7.73.
     - The walker counts every cycle that it loses while a channel holds
       data: on a full read queue, and where a fill could start but is held
       by the staging slots, the packet ring or a stale pick. The count stops
       at 511 and starts again from zero once the walker is idle and no
       channel holds data. Every case above moves 8.00 to 8.09.
     - ``engine_bursts`` (``make bench-more``) and ``make bench-engines``,
       each failing with release 1.3's RTL
