Layout of the slot decision change (run 20)
===========================================

The scheduler's slot decision now adds the egress stall at its own edge,
taken from ``out_ready`` at the port (record Latency behind engine packets
and after backpressure, section The stall at the slot's own edge). The flow
is the one of run 19, and the layout was rebuilt from synthesis. Synthesis
gives 76,715 cells, 270 more than run 19, although the RTL adds one term to a
small sum, because the timing-driven mapping came out differently.

First layout (run 20a)
----------------------

Commit 2c717c8 routed with 7.1 ps of setup at SS and 7.8 ps of hold at FF in
the flow's own report. Its clean-checkout ``make signoff`` was stopped after
sign-off's equivalence check failed:

::

  FAIL  equiv        5 of 6 items passed, 605 s
          fail registers: 3 of 29312 registers' next states differ from the synthesised netlist:
          u_clocking.busy_egress_q, u_clocking.busy_table_q, u_table_port.event_tx

The project's own proof of the routed netlist against the RTL ended without an
answer when its 900 s budget ran out, where it had taken 28 s on run 19. The
three registers all read ``u_egress.count_tx``. In the routed netlist their
logic read ``u_context.s7_static_high[25]`` instead, through two inverters
that the clock-tree stage's repair had added:

::

  3_3_place.def  - net14524 ( load_slew14524 Y ) ( u_clocking._079_ A ) ( _06582_ A ) ( scan_out_buffer5 A )
  4_cts.def      - net17933 ( rebuffer18330 Y ) ( load_slew14688 A ) ( scan_out_buffer5 A )
                 - net17932 ( rebuffer18329 Y ) ( rebuffer18330 A )   (rebuffer18329 A: s7_static_high[25] QN)

``count_tx`` ends scan chain 5. On this netlist, placement repair had put one
buffer (``load_slew14524``) behind it that fed both the chain's port buffer
and the two functional readers. The chain reordering in the clock-tree stage
looked for the input that leads to the scan output, found that shared
buffer's input, and moved it to the chain's new last flop, so the functional
readers moved with it. No earlier layout had a shared buffer there.

The reordering now takes the scan output's buffer only where the path from
it to the port carries no other load, and otherwise the input of the next
buffer on the way. A scan output port whose own net has other loads stops
the stage with an error. The proof of the routed netlist then passed in
32 s.

Run 20
------

Commit 895804f routed the same placement with the corrected reordering.

=================================== ============ ============ ============
figure (flow report)                run 19       run 20a      run 20
=================================== ============ ============ ============
setup at SS (ps)                    +10.9        +7.1         +12.7
hold at SS, TT and FF (ps)          30.2, 16.3,  28.5, 17.0,  28.0, 16.4,
                                    6.4          7.8          7.3
core_clk insertion at SS, max (ps)  361.4        359.4        358.2
core_clk skew at SS (ps)            38.4         39.9         38.0
cells after routing                 91,886       91,482       90,678
hold buffers                        4,061        3,489        2,802
equivalence of the routed netlist   proved       failed       proved
=================================== ============ ============ ============

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of 895804f
rebuilt the same final DEF as the working build and gave SIGNOFF PASS, with
27 checks passed and ``runs/signoff.csv`` recorded:

::

  PASS  equiv        6 of 6 items passed, 225 s
  PASS  slack        48 of 48 items passed, 824 s
  PASS  mutants      2 of 2 items passed, 3997 s
  SIGNOFF PASS pws_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Sign-off reads setup at SS as +16.8 ps, 4 ps better than the flow, and hold
as +28.0, +16.3 and +7.3 ps at SS, TT and FF in both modes. The project's
targets, the scan shift simulation on all 18 chains, the proof of the routed
netlist and the check of the hand-off views passed. ``make bench-misses``
failed as listed, and with it the target.

A second clean-checkout ``make signoff``, of 6f30c46 (documents and the
record only), rebuilt the same final DEF and passed all 29 checks, the lock
check and the record check against ``runs/signoff.csv`` included:

::

  PASS  record       30 of 30 items passed, 0 s
  SIGNOFF PASS pws_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
