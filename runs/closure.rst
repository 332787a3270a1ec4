Closure of the routed layout
============================

The first whole sign-off run on the layout of run 7 failed on shift-mode
hold, on FF hold at two ingress inputs, on scan-enable slew and on the share
of hold buffers, and left gate simulation, power, IR drop, structure and
crossings unjudged. This record takes each class in turn: the report lines,
the cause, the fix and the figures before and after. Runs 8 to 10 are flow
runs on the frozen RTL and outline; run 10 is the layout that the sign-off
runs below judge.

Hold-buffer area
----------------

At run 7 hold repair had added 20,421 cells, 1,267.2 um2 or 7.09% of the
cell area, against the limit of under 7%. We traced each hold buffer forward
through the buffers after it to the pins it feeds:

=================== ======= ========= ===================================
pin fed             cells   um2       share of hold-buffer area
=================== ======= ========= ===================================
scan SI             16,130  994.3     78%
functional D        2,451   160.2     13%
D and SI            792     46.6      4%
SRAM inputs         572     35.7      3%
other logic         425     27.3      2%
chain not followed  51      3.2
=================== ======= ========= ===================================

The SI pins took most of them, and the cause was the chain order. The chains
were stitched by placement before the clock tree existed. On the tree before
repair (the database 4_1_tree of run 7), 17,010 of the 28,572 steps from one
chain flop to the next crossed from one leaf of the tree to another. At FF
about 1,725 of those SI pins missed hold, by up to 30 ps, and about 7,600
more lay under the 10 ps margin that repair then aimed at. The 11,562 steps
between flops of one leaf all had 10 ps or more.

Two further causes padded ends that met hold. The tree stage aimed 10 ps and
the global-route stage 8 ps past the SDC's 8 ps of hold uncertainty, and the
layout tool also pads hundreds of ends that meet hold narrowly whenever the
margin is zero or more (its log: "636 endpoints meet hold too narrowly for
coupling and variation. They are padded ..."). After global route, only one
end missed hold at FF (-0.2 ps), and repair added 6,010 cells.

The fixes:

* The chains are stitched again once the tree stands (``flow/scan_reorder.tcl``).
  Each chain keeps its flops, ports and length, and visits them leaf by leaf,
  the flops of a leaf nearest first. The next leaf is the one with the
  least wire, plus 10 um for every ps by which it is clocked more than 5 ps
  after the leaf before at FF. At run 10 between 0 and 10 steps of a chain
  go to a leaf clocked more than 5 ps later.
* Hold repair aims just under zero slack (-0.01 ps) at the tree, after
  global route and in the ECO, so that it mends the ends that miss and pads
  no others. The ECO on extracted wires catches what the earlier estimates
  missed.
* Each cell that hold repair adds is marked with its stage (the hold_repair
  property), and the hold-buffer script counts exactly those cells.

Run 8 had the new chain order with margins of 4, 3 and 2 ps and an 8 ps
margin on the core_clk ports (see FF hold on ingress inputs below). Run 9
replaced the port margin by the measured gap. Run 10 aimed just under zero:

=========== ======== ========== =========== =========== ==========
run         cells    um2        share       setup SS    hold FF
=========== ======== ========== =========== =========== ==========
7           20,421   1,267.2    7.09%       +16.6       +4.8
8           11,568   709.9      4.09%       -19.6       +19.3
9           11,085   677.5      3.91%       -22.5       +19.1
10          4,390    290.3      1.71%       +3.7        +6.8
=========== ======== ========== =========== =========== ==========

Setup and hold are the flow's routed figures in the functional mode. The
setup misses of runs 8 and 9 were three ingress inputs (in_data[324] to
u_ingress.s0_data[324], -19.6 ps), on which hold repair had put delay cells
for the port margin. A delay cell that gives 10 ps at FF gives 25 to 110 ps
at SS.

At run 10 the 4,390 hold cells feed these pins, by the stage that added them:

============ ======= ======= ======= ======= =======
stage        D       SI      SRAM    other   total
============ ======= ======= ======= ======= =======
tree         657     582     397     98      1,734
tree, shift  452     239     196     12      899
route        663     336     241     44      1,284
route, shift 310     49      87      27      473
ECO          0       0       0       0       0
============ ======= ======= ======= ======= =======

Hold in the shift mode
----------------------

Sign-off of run 7 reported hold at -4.7 ps at TT on 16 paths and -13.1 ps at
FF on 91 paths in the shift mode. All were crossings of the functional mode
(ts_gray into u_ts_receiver.u_gray_sync.first_stage, ts_rate_req into the
timestamp's synchronizer) on which both ends run on scan_clk in shift. The
flow had repaired hold in the functional mode only, where these paths carry
a false hold path.

Every repair stage now times the shift mode after the functional one in the
same session: the first set_mode of a session takes over the default mode,
drops the functional constraints and reads constraints/shift.sdc for the same
corners, and hold repair runs again. A session with both modes defined at
once was tried first: repair then saw the shift misses but undid every move,
and added nothing. The shift repair added 899 cells at the tree and 473 after
global route (run 10). No false path was added in the shift mode.

FF hold on ingress inputs
-------------------------

Sign-off of run 7 reported -3.1 ps at FF on in_data[299] to
u_ingress.s0_data[299], where the flow had read +4.8 ps. The input delays
count from a register near the mean clock arrival, which the SDC's
at_mean_arrival picks. The flow loads SS and FF in one session, so the
register is picked for both; sign-off times one corner a session and picks
the register nearest the FF mean. The flow's pick, u_context.desc[16],
arrived at 209.9 ps at FF, and sign-off's at 204.4 ps, so the flow saw the
inputs arrive 5.5 ps later. The two timers' models of the port driver
differed by another 1.4 ps on that path (12.6 + 23.0 ps against 5.0 + 32.6
ps through the port and its buffer).

Each repair stage now moves the core_clk ports' minimum delays by the gap
between its own pick and the FF mean, plus 2 ps, before hold repair. The
reports keep the SDC's figures. A fixed 8 ps margin was tried first (run 8):
it put delay cells on the ingress inputs, and setup at SS failed by 19.6 ps.

The ECO stage (``flow/eco.tcl``) is new. It extracts the routed design with
the platform's via resistances, as sign-off does, reads the parasitics for
SS, TT and FF, repairs setup and then hold in both modes, routes the touched
nets again and reports. At run 10 it found one setup miss at SS (-20.8 ps)
and no hold miss, resized 4 cells and routed 8 nets again.

Scan-enable slew
----------------

Sign-off of run 7 reported 19 SE pins at 349.8 ps of slew at SS against
Liberty's 320 ps, at the far end of the clocking group. scan_en had the
port's buffer and whatever timing-driven placement and placement repair had
left behind it, inverter pairs included.

The placement stage now builds the tree by placement clusters
(``flow/scan_enable.tcl``): it removes the buffers and inverter pairs behind
the port's buffer, and drives the 29,220 pins from 1,218 BUFx4 leaves of at
most 24 pins each, cut along the longer side of each cluster, then 153 BUFx8,
20, 3 and 1 BUFx12f. Placement repair then adds repeaters where an upper
level's wire runs long.

Extraction
----------

The first ECO stage extracted in the layout tool, with the platform's via
resistances set on the cut layers as sign-off sets them. Its SPEF turned out
byte for byte the same with and without those resistances, and on run 11 its
nets add up to 200.0 pF where OpenROAD's extraction with the same rules gives
185.1 pF, the figure that sign-off reports. On run 7, core_clk skew read
38.2 ps with the first and 41.1 ps with the second. From run 11, ``flow/extract.tcl`` extracts the routed
DEF in OpenROAD (its SPEF equals sign-off's but for the header), and the ECO,
the final report, the views and the target scripts read that SPEF.

Gate simulation, power, IR drop, structure and crossings
--------------------------------------------------------

The whole sign-off run on run 7 made after the testbench had dropped its
``scan_out`` check judged these for the first time: gate simulation of both
netlists passed every run, power on the sustained workload was 111.5 mW (of
which 64 mW is the macros' allowance of the locked limits, an estimate), and
static IR drop was 0.43% on VDD and 0.39% on VSS against 3%. Structure passed
with the 17 unread reserved inputs listed, and crossings passed with every
scheme listed. Run 10 gave 111.6 mW and 0.47%. IR is taken with the supplies
fed over the 33 M9 pin shapes of each rail, which is how sign-off feeds a
block; the chip's own drop down to those pins comes on top (integration
notes).

Exceptions
----------

Every exception now has a reason beside it. The three ``set_false_path
-hold`` lines from the reset ports matched no path, because the ports have no
input delay and so start no hold or removal check, and they were removed. The
whole run on run 10 failed its exceptions check only because the constraint
comments were being edited while it ran, so that its sessions read different
line numbers. The clean-checkout run below reads one state of the files.

Engine rate and mutants
-----------------------

The engine-rate run at 8-byte payloads and the attempt at its cause are in
``engine_rate.rst``. The run fails at 1.49 bytes a cycle and stays a listed
miss (``make bench-misses``). Mutant 12 is caught by the idle clock-gate run,
an extra bench of the sign-off configuration, and mutant 105 is proved equal
to the extractor while its S1 op is valid (``mutants.rst``).

Correlation of the flow with sign-off
-------------------------------------

The flow's final figures (``reports/final_summary.txt`` and
``final_shift_summary.txt`` of run 11) against the whole sign-off run from a
clean checkout of the same layout, worst slack in ps:

====== ====== ======== ======== ========= ======== ======== =========
mode   corner setup,   setup,   setup,    hold,    hold,    hold,
              flow     sign-off flow less flow     sign-off flow less
                                sign-off                    sign-off
====== ====== ======== ======== ========= ======== ======== =========
func   SS     +9.3     +24.9    -15.6     +11.7    +7.7     +4.0
func   TT     +112.9   +132.7   -19.8     +13.1    +7.5     +5.6
func   FF     +161.8   +180.8   -19.0     +5.5     +5.6     -0.1
shift  SS     +4146.5  +4148.2  -1.7      +2.5     +3.7     -1.2
shift  TT     +4776.4  +4777.6  -1.2      +4.5     +5.2     -0.7
shift  FF     +5117.2  +5119.0  -1.8      +3.0     +4.5     -1.5
====== ====== ======== ======== ========= ======== ======== =========

Both read the same SPEF, and register-to-register paths agree within about
2 ps. The differences in the functional mode lie on port paths (the worst
setup at sign-off is ``in_valid`` to ``u_ingress.ready``, the worst hold at SS
and TT ``in_data`` into ``u_ingress.s0_data``), where the flow's three-corner
session counts the port budgets from another register than sign-off's one
corner a session. The flow reads setup 15 to 20 ps worse than sign-off,
which is margin. It reads hold at SS and TT 4.0 and 5.6 ps better; the
correction of ``port_hold_margin`` covers FF, the corner where hold binds,
and both SS and TT hold keep 7.5 ps or more at sign-off. A layout that the
flow closes with port hold at SS and TT under 6 ps needs that correction at
those corners too.

Results
-------

The whole sign-off run on run 11, made by ``make signoff
SIGNOFF_FLAGS=--record`` from a clean checkout of commit 339fdcf, ended::

  PASS  slack        48 of 48 items passed
  PASS  electrical   13 of 13 items passed
  PASS  power        6 of 6 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS pws_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

======================================= =============== ===============
figure                                  run 7           run 11
======================================= =============== ===============
setup, func, SS (sign-off)              +20.5 ps        +24.9 ps
hold, func, FF (sign-off)               -3.1 ps         +5.6 ps
hold, shift, FF (sign-off)              -13.1 ps        +4.5 ps
hold, shift, TT (sign-off)              -4.7 ps         +5.2 ps
worst slew in the design, SS            349.8 ps (SE)   277.8 ps (SE)
hold buffers (own script)               7.09%           1.75%
cells after routing                     107,592         92,480
standard-cell area after routing        17,864 um2      16,950 um2
IR drop, VDD (sign-off)                 not judged      0.47%
power on the workload (sign-off)        not judged      111.6 mW
======================================= =============== ===============

At run 11 the worst slew of the whole design is on a scan-enable pin, the SE
pin of ``u_packet_fifo.g_row[15].u_row_gate.u_icg``, at 277.8 ps against 320 ps.

Not done: the flow's port correction is made at FF alone, and the scan-enable
tree was not tuned further once it met the limit with 42 ps to spare.
