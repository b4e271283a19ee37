Release 1.1: run full26 and the release bars under the corrected routing limit
===============================================================================

The specification's routing limit no longer sets a top signal layer.
Sign-off's routing check counts a net's ports with its wires, and the chip's
ports are its 47 signal bond pads on TopMetal2, so that limit failed on
every padded layout (``runs/signoff_10.rst``). The limit now sets only the
supply layer, TopMetal2. The rule that signals route on Metal1 to Metal5 is
held by the project's route layer check, which now also fails on a DEF that
it cannot read to its end, and ``make signoff`` stops when it fails. The
routing row left ``signoff/pending``, which holds no row. Nothing in
``rtl/``, ``constraints/`` or ``flow/`` changed, so the layout is release
1.0's.

Run full26 is release 1.1. It is ``make signoff NUM_CORES=7`` in a fresh
clone of commit ``29fe581`` with ``build/`` linked to an empty folder. The
locked limits were compared in the project's checkout by ``signoff lock``
(LOCK PASS). In a clone outside the project's work area the lock check is not
applicable.

Run full26
----------

Synthesis started at 14:22 and the routed database was written at 15:04.
The final database and GDS followed at 16:28 and the verdict at 17:07. The
machine ran a trial of the next release and CI beside it, so the run took
2 h 45 min, against full25's 2 h 25 min.

The run repeated release 1.0 byte for byte:

* Its routed DEF has the MD5 ``9c8e58c2...`` of full22, tw22, full24 and
  full25.
* Its final DEF (``acb40927...``) and final netlist (``4bed9eec...``) are
  full25's.
* The logs of the clock report in both modes, the hold area, the route
  layers and the shift IR read the same as full25's.

As in full24 and full25, the first ECO round left clock_trunk_1 partly
unrouted, and the second round rerouted it::

    FAIL  parasitics   0 of 3 items passed, 58 s
    make[1]: [Makefile:103: build/signoff/briar_vrc.8_eco/parasitics/fast_1p32V_m40C.spef] Error 1 (ignored)
    eco2: 8_eco.odb has 1 open nets clock_trunk_1

Every project script passed: four-state, the floorplan and scan targets
(49 of 49), chains, hold area, route layers, the shift simulation (8 of 8),
shift IR, the hand-off views (34 views) and the clock report in func and in
every shift group. The route layer check read::

    route layers: port pin shapes by layer (not signal wiring): TopMetal2 68
    route layers: every signal wire and via lies on Metal1 to Metal5
    ROUTE LAYERS PASS

The sign-off command ended::

    PASS  routing      5 of 5 items passed, 484 s
    PASS  drc          3 of 3 items passed, 1953 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... setup_slack_ns=0.20721 hold_slack_ns=0.02111 timed_endpoints=42199
    exceptions=35 excepted_endpoints=18654 ...
    SIGNOFF PASS briar_vrc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    make signoff: the project's scripts passed; the sign-off verdict follows

DRC ran the kit's extra rules and found no marker. The record check passed
against the committed ``runs/signoff.csv``, so no new record was written.

The route layer check stops make signoff
----------------------------------------

On a bad input, full26's final DEF cut short by its last three lines (with
its date kept, so that no stage ran again), ``make signoff NUM_CORES=3`` in
full26's clone ran four-state, the target check, chains and hold area, and
stopped at the route layer check before the sign-off command::

    route layers: the DEF does not end in END DESIGN: it was not read to its end
    ROUTE LAYERS FAIL
    make[1]: *** [Makefile:216: route_layers] Error 1
    make: *** [Makefile:292: signoff] Error 2

The final DEF was put back afterwards (same MD5). ``make ci`` runs the check
on its good case and its six bad cases.

The release bars
----------------

``signoff run signoff/briar_vrc.toml --release`` was run with its own
``--out`` in a second clone at ``29fe581``, on full26's build folder, at
seven threads, from 16:28 to 16:49::

    PASS  routing      5 of 5 items passed, 408 s
    PASS  drc          3 of 3 items passed, 1041 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  lvs          26 of 26 items passed, 1222 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS briar_vrc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Figures
-------

Every figure is release 1.0's:

==========================================  ===========================
figure                                      full26 (29fe581)
==========================================  ===========================
setup, func, slow / typical / fast          +0.207 / +1.744 / +2.605 ns
setup, shift and capture, slow              +0.746 ns
hold, func, slow / typical / fast           +0.211 / +0.127 / +0.060 ns
hold, shift / capture, fast                 +0.021 / +0.053 ns
clk_core insertion, skew (func, slow)       3.350, 0.468 ns
spi_sclk, edge_clk skew                     0.539, 0.230 ns
shift groups 0 to 3, skew                   0.251, 0.468, 0.227, 0.323 ns
shift groups 0 to 3, insertion              3.184, 3.350, 3.271, 3.300 ns
hold cells                                  795, 1.94%
cell area, utilization                      651,923 um2, 53.7%
power, IR drop (functional)                 24.94 mW, 0.127%
shift IR at 1.25 x power                    0.182% VDD / 0.121% VSS (30.34 mW)
chains, group shares                        575 to 591 flops, 24.69 to 25.35%
DRC, LVS                                    0 markers, pass
==========================================  ===========================

Still listed: shift hold at chain 7's head (+0.021 ns), spi_sclk's skew
(0.539 ns), the trunks on Metal2 and Metal3, the surviving mutants, the
open trunk net after the ECO's first round, the absence of spare cells and
of any memory test, and the output pads' IOVDD current (README and the
integration notes).
