Release 1.2 begun: trial t12 and run full27
===========================================

Commit ``5ec9cf5`` carries three changes to the layout and its flow:

* spare cell groups, placed after global placement (the Spare cells section
  of the specification), with their list among the hand-off views
  (``scripts/handoff_spares.py``),
* the shift scan-in window at 10 to 20 ns after the group's clk_core edge
  instead of 0 to 8 ns, with the shift simulation driving in it,
* plain line ends on rule wires before every reroute and an extract stage
  that stops when sign-off's parasitics check fails (``runs/eco_03.rst``),
  with antenna rounds in the routing stage that escalate as the ECO's do
  (``runs/route_02.rst``).

CI passed on ``5ec9cf5`` (``.ci/run`` in a fresh clone with an empty home,
four threads, 14 minutes).

Trial t12 ran ``make signoff NUM_CORES=7`` on the same flow. It stopped in
the routing stage on the antenna class of ``runs/route_02.rst`` and was run
again from its global route with the fix. Run full27 is ``make signoff
NUM_CORES=7`` in a fresh clone of ``5ec9cf5`` with an empty build folder. It
was stopped in its second ECO round, at 18:57, to give the cores to t12,
because at t12's pace it could not have reached its verdict within the
working session.
Release 1.2 is not made.

Repeat
------

Full27's routed DEF has the same MD5 as t12's (``7cc255dd...``), and its
first ECO round took the same decisions:

    eco: clk_core 4036 sinks, latest 3.272 ns, earliest 2.864 ns, skew 0.408 ns, floor 2.822 ns, ceiling 3.222 ns
    eco: clk_core needs no delay

What the trial shows so far
---------------------------

The figures below rest on t12's databases before its second ECO round, so
the ones after the tree or the route are estimates of the final chip's.

Spare cells. The placement stage wrote::

    detail place: added 53 spare groups of 11 cells, 583 spares and 106 tie cells

``scripts/handoff_spares.py`` on t12's routed database found every group
whole, every input on its group's tie net, every output open and every cell
but the flop dont_touch::

    handoff spares: 53 groups, 583 spare gates and flops, 106 tie cells, 10962.6 um2, gates and flops 1.50% of the 38990 other standard cells
    handoff spares: pass

The 689 spare and tie cells are 2.2% of the 31,587 cells at global
placement, where the groups are sized, and 1.77% of the routed chip's
standard cells without fill, decap and diodes, since repair, the clock tree
and hold repair add about 7,400 cells after them. The same script failed on
a database in which the spare flops' clock pins were left open::

    handoff spares: spare_g19_flop/CLK is not on its group's tie net
    handoff spares: 57 faults in the spare groups
    handoff spares: FAIL

Sign-off's logic checks were run on release 1.0's final database with 57
spare groups added, unrouted. With the flops' clock pins left open,
equivalence, crossings and the RTL check passed, and structure reported 57
undriven pins and constrained 57 unclocked registers. With the clock pins
tied, as the flow now does, structure and constrained passed.
The electrical check on t12's routed database passed its fanout items (the
tie nets are not counted) and failed slews and loads before the ECO, as
every routed database does.

Chains. The chain check on t12's tree database passed, with the same group
shares and lengths as release 1.1 (575 to 591 flops, 24.69 to 25.35%),
because no spare flop is on a chain.

Shift hold at the chain heads. The shift hold repair of the tree stage now
starts from the chain links rather than the heads:

=========================================  =================  =================
tree stage, shift mode                     release 1.1        t12
=========================================  =================  =================
hold before repair, fast                   -0.666 ns          -0.045 ns
hold before repair, slow                   -1.312 ns          +0.141 ns
hold cells added                           34                 22
hold after repair, fast                    +0.051 ns          +0.050 ns
=========================================  =================  =================

On sign-off's extraction of t12's routed database, at the fast corner and
before the ECO, the scan-in paths hold by 9.405 ns (chain 5) to 10.514 ns
(chain 0), and chain 7's head (stream_clear_addr[3]) by 9.517 ns, where
release 1.1 measured +0.021 ns after the ECO. The worst shift hold of that
database is +0.029 ns on a chain link in group 3, which the ECO's hold
sessions repair to their 0.05 ns margin.

ECO. The first round's extraction passed in t12 and in full27, so the trunk
net stays whole::

    PASS  parasitics   3 of 3 items passed, 69 s
    eco2: 8_eco.odb has 0 open nets

The second round did not converge on antennas in t12. Each of its rounds
added diodes, legalized them and rerouted, and each reroute left other nets
of u_intersect and the segment store's read data failing::

    eco2: antenna round 1, 12 nets: ...
    eco2: antenna round 2, 4 nets: net865 at u_core/u_seg_lo/u_macro/A_BIST_BM[1], ...
    eco2: antenna round 3, 3 nets: u_core/seg_wmask\[80\] at u_core/u_seg_hi/wire3063/A, ...
    eco2: antenna round 4, 3 nets: u_core/seg_rdata\[80\] at u_core/u_intersect/_1573_/B_N, ...
    eco2: antenna round 5, 6 nets: u_core/seg_rdata\[78\] at u_core/u_intersect/_1571_/B_N, ...
    eco2: antenna round 6, 4 nets: u_core/ing_seg_wdata\[13\] at u_core/u_intersect/hold6352/A, ...
    eco2: 0 violations, 4 antenna nets
    Error: eco.tcl, 161 eco2: routing or antenna faults remain

The stage stopped there at 20:03, so t12 has no second-round database.

The legalization after the diodes of rounds 2 and 3 moved some cell by up to
512 um (``max displacement 511.7 u``, ``475.3 u``), and the reroutes began at
5,703 and 6,174 markers and took 10 and 12 iterations, 15 to 25 minutes
each. Release 1.1's second round had needed one antenna round.

A diode at a memory pin is created at the memory's origin and left to the
legalizer, so one change was tried on a copy of t12's 8_eco: each diode
created at its pin instead. The round-2 legalization still moved a cell by
490.7 um, the reroute began at 5,678 markers, and round 3 again reported
three nets (seg_rdata[78], two nets of u_intersect). The change was not
kept. The cell that the legalizer moves so far has not been found, and the
cause of the rounds' new failures is open.

Not yet run: the hold sessions, the finish stage, the GDS, sign-off, the
shift simulation and shift IR of the final netlist, and the release bars.

Release 1.2 was made afterwards by runs full28 and full30 (``runs/signoff_13.rst``), with the cause of the second round's antenna rounds found and removed (``runs/eco_04.rst``).
