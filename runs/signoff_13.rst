Release 1.2: runs full28 and full30 and the release bars
========================================================

Release 1.2 carries three changes to the layout and its flow, on the RTL of
release 1.1:

* spare cell groups for metal-only fixes (the Spare cells section of the
  specification), listed among the hand-off views,
* the shift scan-in window at 10 to 20 ns after the group's clk_core edge,
  which removes the chain heads' hold problem at its cause,
* an ECO that never works from a partial extraction: plain line ends on the
  rule wires before every reroute (``runs/eco_03.rst``), an extract stage
  that stops when sign-off's parasitics check fails, and a legalization that
  moves only the cells that the ECO adds or changes (``runs/eco_04.rst``).

Commits after ``5ec9cf5`` (``runs/signoff_12.rst``):

=========  ==================================================================
commit     change
=========  ==================================================================
c93110b    spare groups 50 um or more from every memory, on 160 um tiles;
           ECO legalization holds unchanged cells in place
1b670a1    sign-off configuration: the scan-in port budget in shift is 10 to
           20 ns, as the SDC and the specification's tester set-up
4cad8c9    record renewed from full28's build; chain order of the new
           placement; the last open-item row removed (release commit)
=========  ==================================================================

Run full28
----------

``make signoff NUM_CORES=7`` in a fresh clone of ``c93110b`` with an empty
build folder, from 20:30 to 22:12.

The placement stage kept the groups out of every memory channel::

    detail place: tile 0 10 has no logic cell clear of the memories, no spare group at 460 2061
    ...
    detail place: added 67 spare groups of 11 cells, 737 spares and 134 tie cells

The routing stage needed two antenna rounds (30 nets, then 2, then none).
Both ECO rounds converged, and each extraction passed before the next round
read it::

    eco: legalized with 40057 unchanged cells held in place
    eco: antenna round 1, 28 nets: ...
    eco: antenna round 2, 2 nets: ...
    eco: 0 violations, 0 antenna nets
    PASS  parasitics   3 of 3 items passed, 58 s
    eco2: legalized with 40241 unchanged cells held in place
    eco2: 0 violations, 0 antenna nets
    PASS  parasitics   3 of 3 items passed, 60 s

The second round needed no antenna round, where t12's stopped after six
(``runs/eco_04.rst``). Its legalization moved no cell by more than 56.4 um.

Sign-off failed on two checks::

    FAIL  sdc          33 of 34 items passed, 236 s
            fail input_delay/shift: edge_data[0], edge_data[1], edge_data[2] and 5 more: [10, 20] ns against the pin edge at slow_1p08V_125C (min at most 0, max at least 8)
    FAIL  record       15 of 17 items passed, 0 s
            fail cell_area_um2: 6.6562e+05, recorded as 6.5192e+05 (within 1.3e+04)
            fail excepted_endpoints: 18658, recorded as 18654 (within 0.02)
    SIGNOFF FAIL briar_vrc (not signed off): 27 passed; failed: sdc, record; not applicable: lock, frozen, rebuilt, levels, faults

* sdc: the sign-off configuration still budgeted the scan inputs in shift
  at 0 to 8 ns after the edge, while ``constraints/shift.sdc`` and the
  specification's tester set-up put them at 10 to 20 ns. Commit
  ``1b670a1`` sets the budget to 10 to 20 ns; ``signoff run --only sdc`` on
  full28's build with it passed 34 of 34 items.
* record: the spare cells add 2.1% of cell area, above the record's 2%,
  and 18,658 endpoints sit under exceptions against 18,654 recorded. The
  exceptions table of the specification, regenerated on full28, shows the
  change row by row: the antenna diodes and scan data pins that the
  exceptions reach moved with the new diodes and chain order.
  ``signoff run --record`` with the corrected configuration on full28's
  build ended ``SIGNOFF PASS briar_vrc: 28 passed; not applicable:
  lock, frozen, rebuilt, levels, faults, record`` and wrote
  ``runs/signoff.csv`` (commit ``4cad8c9``).

Run full29, started at ``1b670a1`` before the record's failure was known,
was stopped after 11 minutes.

Run full30, release 1.2
-----------------------

``make signoff NUM_CORES=7`` in a fresh clone of the release commit
``4cad8c9`` with ``build/`` linked to an empty folder. Synthesis began at
22:57; the routed database was written at 23:36, the final database at
00:10 and the GDS at 00:17, and the verdict came at 00:47; the project
scripts after it ended at 00:52. CI ran beside it for its first 12
minutes, a probe of four threads (below) for about 25 minutes, and the
release bars during its sign-off. The locked limits were compared in the project's
checkout by ``signoff lock`` (LOCK PASS); in a clone outside the project's
work area the lock check is not applicable.

The run repeated full28: its routed DEF (MD5 ``85a25338...``), final DEF
(``eeda333b...``) and final netlist (``9d5a6037...``) are full28's byte for
byte, so its figures are full28's. The GDS differs only in its header's
date. Every project script passed::

    check: 49 passed, 0 failed
    check chains: chain lengths 575 to 591, 2.78% apart
    check chains: pass
    hold area: 12169.2 um2 of hold cells in 665621.7 um2 of standard cells, 1.83%
    ROUTE LAYERS PASS
    SHIFT PASS
    shift ir: VDD worst drop 1.56 mV, 0.145% of 1.08 V, at 1.25 times the shift power (1.25 mV at 1.0)
    shift ir: VSS worst drop 1.30 mV, 0.120% of 1.08 V, at 1.25 times the shift power (1.04 mV at 1.0)
    handoff spares: 67 groups, 737 spare gates and flops, 134 tie cells, 13858.4 um2, gates and flops 1.88% of the 39153 other standard cells
    handoff spares: pass
    clock report: func mode within limits
    clock report: shift mode within limits

Sign-off ended::

    SIGNOFF PASS briar_vrc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The release bars, ``signoff run signoff/briar_vrc.toml --release --out
../rel30-out -j 7`` in a clone of ``4cad8c9`` whose ``build/`` is full30's,
ran from 00:18 to 00:34 and ended::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS briar_vrc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

That run left out the kit's extra DRC rules (``note: the kit's extra rules
were not run: this is a release of over 10,000 cells``); full30's own
sign-off ran them and found no marker. After the release, the release bars
were run once more on full30's build with the project's own open-item row
hold_aim in ``signoff/pending`` (see below), and ended the same way.

Figures
-------

=========================================  ==========================  ==========================
figure                                     release 1.1 (full26)        release 1.2 (full30)
=========================================  ==========================  ==========================
setup, func, slow, typical, fast           +0.207, +1.744, +2.605 ns   +0.328, +3.043, +3.455 ns
setup, shift and capture, slow             +0.746, +0.746 ns           +0.646, +0.646 ns
hold, func, slow, typical, fast            +0.211, +0.127, +0.060 ns   +0.221, +0.117, +0.052 ns
hold, shift, fast                          +0.021 ns (chain 7's head)  +0.040 ns (a chain link)
hold, capture, fast                        +0.053 ns                   +0.040 ns
scan-in paths' hold, shift, fast           +0.021 ns and more          9.381 ns and more
clk_core insertion and skew, func          3.350, 0.468 ns             3.372, 0.452 ns
skew, shift groups 0 to 3                  0.251, 0.468, 0.227, 0.323  0.288, 0.452, 0.194, 0.346
spi_sclk skew                              0.539 ns                    0.540 ns
cell area, standard cells                  651,923 um2                 665,622 um2
utilization, final                         53.7%                       54.3%
hold cells                                 795, 1.94%                  765, 1.83%
spare gates and flops, tie cells           none                        737, 134 (13,858 um2)
IR drop, functional                        0.127% at 24.94 mW          0.138% at 24.92 mW
IR drop, shift, VDD and VSS                0.182%, 0.121%              0.145%, 0.120%
DRC, LVS                                   0 markers, pass             0 markers, pass
=========================================  ==========================  ==========================

The scan-in paths at the fast corner in shift, from sign-off's report::

    slack  min  hold  9.380894   u_core/u_sort_array/gen_block[0].new_entry[13]$_DFF_PN0_/SCD  edge_data[2]
    slack  min  hold  9.440100   u_core/u_dose_port/stream_clear_addr[3]$_DFF_PN0_/SCD         edge_data[7]
    slack  min  hold  10.523755  u_core/u_edge_port/edge_ready$_DFF_PN0_/SCD                   edge_data[0]

Func setup at the typical corner grew by 1.3 ns because its worst paths are
the scan-in pins under the func edge-to-core bound, which in release 1.1
carried the chain heads' delay cells (edge_data[3] to a sort entry,
+1.744 ns) and now carry none (edge_data[7] to stream_clear_addr[3],
+3.043 ns). The fast corner's worst path was not read.

The hold aim in shift and capture
---------------------------------

The worst hold slack at the fast corner is +0.040 ns in shift and capture,
against the aim of +0.05 ns (the limit is 0), on the chain link from
u_core/u_edge_port/edge_data_q[13] to u_core/u_ingest/seg_remaining[1]/SCD
in group 0. Sign-off's shift report at the fast corner::

    0.0355    0.0007    1.2578 v u_core/u_ingest/seg_remaining[1]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)
                                  1.2578   data arrival time
    ...
                                  0.0400   slack (MET)

Cause. The ECO's shift hold session read the same figure on the second
round's extraction and kept the database without repair, because
``flow/eco_hold.tcl`` repairs, to its 0.05 ns margin, only when some
endpoint is below zero::

    eco shift fast: hold wns 0.040 ns before repair
    ...
    eco shift fast: added 0 cells

Probe. On a copy of full28's build, with the session's test changed to
repair whenever the worst endpoint is below the margin, the three hold
sessions and the finish stage were run again (four threads), and sign-off
was run with ``--only parasitics,slack`` on the result::

    eco shift fast: hold wns 0.040 ns before repair
    eco shift fast: hold wns 0.052 ns after repair
    eco shift fast: added 1 cells
    PASS  parasitics   3 of 3 items passed, 83 s
    PASS  slack        57 of 57 items passed, 83 s
    figures: period_ns=8.695 setup_slack_ns=0.32822 hold_slack_ns=0.051656

Hold at the fast corner then read +0.0517 ns in func, +0.0517 ns in shift
and +0.0517 ns in capture, and setup moved by less than a picosecond. The
probe's layout had no DRC, LVS, shift simulation or other check run on it.
The change is not in release 1.2: it changes the layout and with it the
recorded figures, which would have needed a new record and a second full
run that did not fit the session. It is the first change for the next
release.
