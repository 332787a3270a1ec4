Whole sign-off run on the routed layout
=======================================

This record is of the first whole run, on run 7. The run on run 11 from a
clean checkout, which passed, is in `Closure of the routed layout
<closure.rst>`_.

The first whole ``signoff run signoff/pws_slice.toml`` was made on run 7 of
the run table (commit c9438b0's flow, RTL of commit e19b699), in both modes
and at SS, TT and FF, and took 55 minutes on 6 workers. Its verdict was
SIGNOFF FAIL, with 21 checks passed:

::

  PASS  lvs          7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  clocks       16 of 16 items passed
  PASS  sdc          23 of 23 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  FAIL  slack        45 of 48 items passed
        fail hold/func/FF: -0.003099 ns, in_data[299] to u_ingress.s0_data[299]; 2 of 59374 endpoints miss
        fail hold/shift/TT: -0.004714 ns, u_host_port.ts_rate_req to u_timestamp.u_rate_req_sync.first_stage; 16 endpoints
        fail hold/shift/FF: -0.013118 ns, the same path; 91 endpoints miss
  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 19 pins over; worst u_clocking.busy_buffer_q/SE 0.3498 ns (at most 0.32)
  FAIL  gatesim      12 of 24 items passed
        fail final/test=workload: BENCH ERROR 48.0 ns: scan_out is 132bd in functional operation
  ERROR power, ir    the workload fails on the final netlist (the same scan_out check)
  FAIL  structure    17 unread inputs not listed
  FAIL  crossings    277 crossings with no [[crossing]] entry
  ERROR record       no runs/signoff.csv

Main figures: setup slack +20.5 ps (func, SS), hold -13.1 ps (shift, FF),
core_clk skew 41 ps and latency 349 ps, clock slew 30 ps, 107,643 placed
cells, 65.8% utilization, zero DRC markers beyond the stock ones, 1.06 m of
signal wire on M2 to M7.

Three failures came from the project's files rather than the layout. The
testbench checked that ``scan_out`` stays 0 in function, which holds in the
RTL but not once the chains are stitched; the interface document promised
it too. Both were corrected, so gate simulation of the final netlist, power
and IR could not be judged in this run. The unread inputs and the crossings
were missing from the configuration and have been added since. None of the
three has been rerun.

What remains in the layout is hold in the shift mode on the crossing paths,
where both ends run on ``scan_clk`` and the flow does not repair hold,
3 ps of hold at FF on two ingress inputs, and slew on the scan-enable tree.
Not run: a second whole run after these corrections, and ``--record``.
