Memories inside the core, supplies and open nets (full13)
=========================================================

Run full13: ``make signoff NUM_CORES=8`` in a fresh clone at commit
``89119c6`` with an empty build folder, then resumed from the first ECO
session at commit ``e381dbb``. It is the first run of the flow in which
u_ael_b lies inside the core (``runs/flow_checks_01.rst``), detailed
placement connects the supplies of its repair buffers, and every stage from
the power grid on stops on a supply pin without a net.

First attempt
-------------

The flow ran through the second ECO round. The func hold session at the fast
corner then stopped in its reroute::

    Error: spi_clock_trunk_0 1 pin not visited #guides = 11
    [ERROR DRT-0206] checkConnectivity error.

Sign-off's extraction of ``8_eco2.odb``, which the flow makes for the next
session, had already found the net partly open (``1 of 38706 loaded nets
have no or partial parasitics (unrouted or open?): spi_clock_trunk_0``),
while the second round's router had reported 0 violations. Between
``8_eco.odb`` and ``8_eco2.odb`` legalization after antenna repair had moved
cells under the trunk's wire near (470 to 540, 1765) um, and the router had
dropped the piece from the wire to u_spi_clock_trunk_1's input.

Commit ``e381dbb`` lists open nets with an extraction of each saved stage in
a process of its own (``flow/list_opens.tcl``; ``extract_parasitics``
rewrites the wires in memory, and the router then rejects them with
DRT-1010), destroys those nets' wires inside the next ECO session's
incremental global route, and stops the final stage on any open net. On
``8_eco2.odb`` it listed ``spi_clock_trunk_0``. Rerouted in a trial session,
the database had no open net.

Resumed run
-----------

The stamps of every stage up to ``8_route.odb`` were unchanged, so the
resumed run started at the first ECO session. The func hold session found
and rerouted the open net::

    eco func fast: 8_eco2.odb has 1 open nets spi_clock_trunk_0
    eco func fast: 0 violations, 0 antenna nets

The sign-off command, signoff 1.6d, ended::

    SIGNOFF FAIL briar_vrc (not signed off): 25 passed; failed: slack, clocks, record;
    open: routing

=====================================  ===========================  ===========================
figure                                 full12 (35dfab2)             full13 (e381dbb)
=====================================  ===========================  ===========================
setup, func, slow / typical / fast     +0.532 / +1.992 / +2.756 ns  +0.048 / +1.962 / +2.738 ns
hold, func, slow / typical / fast      +0.158 / +0.103 / +0.051 ns  +0.150 / +0.093 / +0.050 ns
hold, shift / capture, fast            +0.027 / +0.027 ns           -0.0017 / +0.052 ns
setup, shift and capture, slow         +1.143 ns                    +0.710 ns
clock-pin slew, typical                135 ps                       232.5 ps
clk_core insertion, skew (func, slow)  3.186, 0.506 ns              3.499, 0.852 ns
cell area, utilization                 646,690 um2, 53.5%           646,930 um2, 53.5%
wire length                            2,076,196 um                 2,075,375 um
DRC, LVS                               0, pass                      0, pass
functional power, IR drop              24.9 mW, 0.162%              24.9 mW, 0.180%
shift IR, extracted, 1.25 x power      0.158% / 0.142%              0.144% / 0.120% (30.25 mW)
hold cells                             727, 1.79%                   728, 1.79%
group shares, chain lengths            24.69 to 25.35%, 575 to 591  the same
line interval, coverage                2,048; 98.76% / 97.92%       the same
mutants                                29 of 30, 19 of 20           the same
=====================================  ===========================  ===========================

``shift_sim`` passed on all eight chains and ``route_layers`` on the final
DEF. ``final_clock_report`` stopped the make target on the func skew, so the
hand-off views of this run were not written.

Misses
------

Three of the misses come from one sink. The second ECO round found three
slow clock pins on one net and gave them one ``sg13g2_buf_8`` at their
centre. Two sinks lie in the channel between u_seg_lo and u_seg_hi, the
third, ``u_core/u_intersect/record_arc_q[7]``, 330 um away below u_seg_hi.
The centre fell inside u_seg_hi, and legalization put the buffer in the
channel, so the far sink got 330 um of wire: 232.5 ps of slew at the
typical corner, and the latest arrival of clk_core (3.499 ns), which makes
the func skew 0.852 ns. Commit ``b41efaa`` lets sinks share a buffer only
within 50 um of their group's first sink.

The shift hold miss, -0.0017 ns at the scan input of chain 7
(``edge_data[7]`` to ``u_core/u_dose_port/stream_clear_addr[3]`` SCD), was
in the shift session's list before repair, at -0.002 ns. Repeated on the
session's input, ``repair_timing -hold`` inserted one buffer, after which
the pad's seven-load net read 127 fF on its placement estimate instead of
the extracted 87 fF, and that alone made the endpoint meet hold by
0.075 ns. After the
reroute the extraction gave the old figure back. Commit ``b41efaa`` puts a
delay cell ahead of each endpoint under the margin while every wire is
still extracted, and leaves only the rest to ``repair_timing``. In a trial
on this run's ``8_eco_func.odb`` the endpoint went to +0.23 ns.

Setup in func mode is met at +0.048 ns. Its worst path runs from
``u_core/u_intersect/ingest_slot_q`` through a chain of ``sg13g2_buf_1``
fanout buffers, each driving 60 to 210 fF; the record check fails on it
because full12 recorded +0.532 ns. That path was not examined further in
this run. The misses stand in ``signoff/pending`` with these figures.

Run full14
----------

Run full14 resumed full13's build at commit ``b41efaa`` from the first ECO
session. The ECO changes did what they were meant to: the clocks check
passed (no clock pin over 150 ps at the typical corner), and the shift hold
session put a delay cell ahead of chain 7's scan input. Three new faults
showed, and the run is not a sign-off run:

* The delay cell made the func-mode path from ``edge_data[7]`` to the same
  SCD pin miss setup at the slow corner by 0.490 ns. The shift session
  judged setup in shift mode only. The cell needs a check of the other
  modes' setup, or a place after the branch to the functional loads.
* The GDS was not streamed again. ``final.def`` had no recipe of its own, so
  make kept its date from before the final stage rewrote it, and the
  full13 GDS stayed. Sign-off's LVS and DRC on it failed as they should
  (14,462 shapes of the database missing from the GDS). The Makefile now
  names the files that one stage writes as one grouped target (synthesis,
  detailed routing and the final stage), so make reads their dates after
  the stage has run. That change has not been through a run.
* ``final_clock_report`` found a clk_core skew of 0.619 ns (limit 0.6),
  insertion 3.266 ns.

Run full13 therefore stays the run of record, with its misses in
``signoff/pending``.
