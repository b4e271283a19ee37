Scan-in paths, hold delay cells and tree buffers at the memories (full15 to full19)
==================================================================================

Five runs and one trial after run full14 (``runs/signoff_06.rst``). Each was made in a
fresh clone of the repository with its own build folder; the ECO runs
started from a copy of full14's build, whose stamps were unchanged up to the
stage named.

Run full15: hold delay cells judged in every mode
--------------------------------------------------

Commit ``f636ea2``, ``make signoff NUM_CORES=8`` from the func hold session
of full14's build. ``flow/setup_slack.tcl`` gives the hold session, in a
session of its own per mode, the slow corner's setup slack at each pin that
it would delay, and a pin gets a delay cell only with 2 ns to spare in every
mode. The shift session then left chain 7's scan input (``edge_data[7]`` to
``u_core/u_dose_port/stream_clear_addr[3]`` SCD, hold -0.008 ns, func setup
+1.02 ns) to ``repair_timing``, which met it with a
``sg13g2_dlygate4sd3_1`` (1.14 ns at the slow corner) on the pad's net. The
sign-off command ended::

    SIGNOFF FAIL briar_vrc (not signed off): 25 passed; failed: slack, clocks;
    open: routing, record

Hold passed in every mode at every corner (worst +0.050 ns, func fast), and
no clock pin exceeded its slew limit, so the pending rows for shift hold and
clock slew no longer matched a miss and failed as stale. The one real miss
was func setup at the slow corner, -0.205 ns on the same scan input path.
DRC (0 markers) and LVS passed on a GDS streamed from the final database.
``final_clock_report`` read a clk_core skew of 0.619 ns, as in full14.

The func-mode path into a scan data pin is false: ``scan_en`` is held low in
func, and no flop then takes SCD, but the Liberty's SCD checks carry no
condition on SCE. Commit ``bc2ecf3`` cuts the eight scan-in ports' paths to
scan data pins in ``constraints/func.sdc``, with that reason. Read on
full15's final database with sign-off's slow-corner SPEF in OpenSTA, func
setup then had a worst slack of +0.372 ns.

Run full16: tree buffers moved off the memories (stopped)
---------------------------------------------------------

The skew of full14 and full15 came from the channel between u_seg_hi and
u_seg_lo, where u_intersect's record registers lie. No signal crosses a
memory upright: the SRAMs block Metal1 to Metal4, and their Metal5 supply
straps run across them. The tree builder placed the last-level buffers of
those registers over u_seg_hi, legalization moved them to its south side,
and each leaf net ran about 1.3 mm round the memory (one of them, read from
full14's final DEF: 507 um of Metal3, 444 um of Metal5, 264 um of Metal4,
96 um of Metal2). The ECO then gave the slow sinks a buffer of their own,
which added a stage behind that wire: the two latest sinks of full14 arrived
at 3.266 ns, 0.11 ns after the next.

Run full16 (commit ``f636ea2`` with the change of ``caa93dc`` to
``flow/cts.tcl``, from the clock tree stage) moved 48 tree buffers whose
straight line to their loads crossed a memory or its halo to the centre of
their loads. Global routing then kept one track of vertical overflow in
three cells beside the clk_core trunk (x 475 to 497 um), where usage had
stood at capacity before; a Metal2 adjustment of 0.6 in place of 0.65
routed it clean. Read on its detailed route with sign-off's extraction of
that database, before any ECO, clk_core spread from 2.653 to 3.113 ns (late
arrivals, slow corner), and two last-level buffers that have loads on both
sides of u_seg_hi still drove record registers in the channel at 0.30 ns of
slew. The run was stopped in its first ECO session to free the cores for the
next runs.

Run full17: small buffers where setup is tight (stopped)
--------------------------------------------------------

Commit ``d6f84f8`` from full15's func hold session: a pin without 2 ns of
setup slack in another mode gets ``sg13g2_buf_1`` cells one at a time. Chain
7's scan input reached +0.018 ns with two, and a row_b scan input +0.009 ns
with three, both under the 0.05 ns margin, so ``repair_timing`` would still
have acted on them. The run was stopped once the func exception above made
the first of them unconstrained in func.

Run full19: tree buffers split at the memories (not kept)
---------------------------------------------------------

A trial change to ``flow/cts.tcl``, from the clock tree stage of full18's
build, also split each tree buffer whose registers lay on both sides of a
memory, giving the far ones a twin at their centre (nine buffers). After
the repair at global route, the incremental routing kept an overflow of one
track in five cells of the 7 um column between the core
ring and u_seg_hi's west edge (x 374 to 382 um, y 1850 to 1980 um), through
which every net from the south into the channel's west end passes. The stage
stopped there, as it should, and the change was not kept: u_seg_hi stands
flush with the core's west edge, and more nets round it need a wider column
in the floorplan.

Run full18: from an empty build folder
--------------------------------------

Commit ``caa93dc`` (the hold ECO of ``d6f84f8``, the func exception of
``bc2ecf3`` and the tree buffer move with the Metal2 adjustment of 0.6),
``make signoff NUM_CORES=8`` in a fresh clone with an empty build folder.
The flow ran through to the GDS without a stop. The sign-off command,
signoff 1.6d, ended::

    SIGNOFF FAIL briar_vrc (not signed off): 23 passed; failed: crossings, slack,
    clocks, constrained, record; open: routing

=====================================  ===========================  ===========================
figure                                 full13 (e381dbb)             full18 (caa93dc)
=====================================  ===========================  ===========================
setup, func, slow / typical / fast     +0.048 / +1.962 / +2.738 ns  +0.285 / +3.398 / +4.072 ns
hold, func, slow / typical / fast      +0.150 / +0.093 / +0.050 ns  +0.144 / +0.090 / +0.052 ns
hold, shift / capture, fast            -0.0017 / +0.052 ns          +0.052 / +0.052 ns
setup, shift and capture, slow         +0.710 ns                    +0.643 ns
worst clock-pin slew, typical          232.5 ps                     112.8 ps
clk_core insertion, skew (func, slow)  3.499, 0.852 ns              3.262, 0.612 ns
cell area, utilization                 646,930 um2, 53.5%           646,828 um2, 53.5%
wire length                            2,075,375 um                 2,071,063 um
DRC, LVS                               0, pass                      0, pass
functional power, IR drop              24.9 mW, 0.180%              24.7 mW, 0.124%
shift IR, extracted, 1.25 x power      0.144% / 0.120%              0.143% / 0.120% (30.17 mW)
hold cells                             728, 1.79%                   741, 1.82%
group shares, chain lengths            24.69 to 25.35%, 575 to 591  the same
line interval, coverage                2,048; 98.76% / 97.92%       the same
mutants                                29 of 30, 19 of 20           the same
=====================================  ===========================  ===========================

``shift_sim`` passed on all eight chains, ``route_layers`` on the final DEF,
``chains`` and ``hold_area`` within their limits.

What failed:

* ``crossings`` and ``constrained``: the func exception of ``bc2ecf3``. With a
  false path from the scan-in ports, the crossing check reads edge_data as
  asynchronous (eight unlisted crossings into ``edge_data_q``), and the
  constrained check finds the edge-to-core paths to six chain heads without
  a bound. A bound of two core periods in its place, tried with
  ``signoff run --only constrained,slack,sdc,exceptions`` on this run's
  database, fails the specification's cap of 8.695 ns on ``set_max_delay``,
  and brings back a func hold check at chain 1's head (``edge_data[1]`` to an
  edge-port FIFO flop, -0.018 ns at the fast corner). Commit ``2e2c8ed``
  reverts the exception.
* ``slack`` and ``clocks``: only the pending rows for shift hold, func setup
  and clock slew, which no longer matched a miss. Every mode met setup and
  hold at every corner.
* ``record``: setup slack +0.285 ns against the +0.532 ns recorded, and the
  exception count and excepted endpoints that the func exception changed.
* ``final_clock_report``: clk_core skew 0.612 ns (limit 0.6). The two latest
  sinks still sit on an ECO clock buffer in the channel behind a last-level
  tree buffer that has loads on both sides of u_seg_hi, which the move does
  not cover (full16), and the earliest are u_ael_b's read flops at 2.65 ns.

The routing layer check failed again on the 47 bond pads' TopMetal2 pins
alone (tool row, retried with signoff 1.6d).

Trial20: the chain heads held from repair_timing
------------------------------------------------

Without the func exception the chain heads' scan-in paths are timed in func
against the edge-to-core bound again, so the hold session must meet shift
hold there with cells that func setup can pay for. The small buffers of
``d6f84f8`` bring such a pin to zero or more, but short of the 0.05 ns
margin, and ``repair_timing`` then used a 1.14 ns delay cell (full15). The
change after ``2e2c8ed`` keeps a pin that the small buffers brought to zero
or more away from ``repair_timing`` in that session only.

Trial20 ran the three hold sessions of that change by hand (``openroad`` with
the Makefile's settings, not through make) on full18's ``8_eco2.odb`` and its
sign-off extraction, with the reverted func constraints, and then
``signoff run --only constrained,slack,sdc,clocks -D stage=8_eco_capture``
with its own output folder. It is not a full run: the final stage, the GDS
and the other checks were not run on it.

The func session met every hold endpoint with the dose-output delay cells
and three delay cells at u_seg_lo data inputs. In the shift session the row_b
chain head (``u_core/u_row_b/read_data[0]`` SCD, -0.080 ns, func setup
+1.47 ns at the slow corner) reached +0.016 ns with three small buffers and
was held out of ``repair_timing``; the chain 7 head met hold before repair.
The shift session also found ``spi_clock_trunk_0`` open in the func
session's output, as in full13, and routed it again; the capture session
found no open net in the shift session's output.
The checks run ended::

    SIGNOFF FAIL briar_vrc (not signed off): 2 passed; failed: slack, clocks

========================================  =========================
figure                                    trial20 (8_eco_capture)
========================================  =========================
setup, func, slow / typical / fast        +0.285 / +1.962 / +2.739 ns
hold, func, slow / typical / fast         +0.144 / +0.090 / +0.052 ns
setup, shift and capture, slow            +0.643 ns
hold, shift / capture, fast               +0.038 / +0.052 ns
constrained, sdc                          pass
========================================  =========================

The failed items of slack and clocks were only the three pending rows for
shift hold, func setup and clock slew, which no longer matched a miss and
are removed. The worst shift hold endpoint is the row_b head itself
(``edge_data[6]`` to its SCD, +0.038 ns on sign-off's extraction of this
database against +0.016 ns in the session, whose buffers' short nets stood
at pin load). It is a chain head like the one that full13 missed by 1.7 ps,
and a full run, with the final stage and the GDS, has to confirm it.
