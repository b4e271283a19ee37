Full sign-off run from an empty build folder (full5)
====================================================

``make signoff NUM_CORES=8`` was run in a fresh clone at commit ``973ff66``
with an empty build folder. It synthesized, placed, stitched the chains, built
the clock tree, routed, extracted, ran the five ECO sessions, streamed the GDS
with seal ring and fill, ran the project's scripts, then the full sign-off
command at 14 jobs and the hand-off views. From the start to the verdict it
took 2 hours 19 minutes, of which the sign-off command took 28 minutes
(DRC being the longest check).

Its verdict::

    SIGNOFF FAIL briar_vrc (not signed off): 27 passed; failed: record; open:
    routing; not applicable: lock, frozen, rebuilt, levels, faults

The record check compared the run's main figures with ``runs/signoff.csv``,
which still held the figures of run full3 (setup -0.168 ns, wire length
2.034 m, 18,612 excepted endpoints). Every other check passed, and the
routing layer check failed only on its pending tool row. The sign-off command
was then run again on the same build with ``--record``, at commit ``46b0d7c``,
which changed only the bench (a sweep of the early spi_cs_n write over eight
clock phases), and its figures were written to ``runs/signoff.csv``. That run
(``--out build/signoff/full5r``) passed every check again, the bench with the
new sweep included, and ended::

    SIGNOFF OPEN briar_vrc (not signed off): 27 passed; open: routing; not
    applicable: lock, frozen, rebuilt, levels, faults, record

A run without ``--record`` now compares against these figures.

The lock check reads not applicable in a clone outside the project's working
copy; ``signoff run signoff/briar_vrc.toml --only lock,design,bench`` in the
working copy passed it (2 of 2 items) at the same commit.

Figures
-------

================================== ==========================================
figure                             full5
================================== ==========================================
bench                              12 runs, bench_line_cycles 2,048
coverage                           98.76% of lines, 97.40% of branches
mutants                            27 of 30, control 19 of 20
size                               30,003 logic cells, 31,676 synthesized
setup, func, slow                  +0.533 ns
setup, shift and capture, slow     +1.250 ns
hold, func, slow / typical / fast  +0.155 / +0.105 / +0.050 ns
hold, shift, fast                  +0.027 ns
hold, capture, fast                +0.027 ns
electrical                         28 of 28 items, no slew, load or fanout
                                   over its limit
clocks                             30 of 30 items, worst clock-pin slew
                                   125 ps at typical
power, functional workload         24.9 mW at the slow corner
IR drop, functional workload       0.163% (1.76 mV)
DRC                                0 markers, fill density included
LVS                                26 of 26 items
wire length                        2.078 m, none on TopMetal1 or TopMetal2
core utilization                   53.5%, cell area 646,761 um2
================================== ==========================================

Routing layer check
-------------------

The check fails with 47 nets above Metal5, at the TopMetal2 pins of the bond
pads, which are the chip's ports. The run's own routing figures give 0 um of
wire on TopMetal1 and TopMetal2. The row stays in ``signoff/pending`` as a
fault of the check (signoff 1.6d). ``scripts/check_route_layers.py`` stands in
for it: it reads every wire, patch and via of the final DEF's signal nets and
fails on any above Metal5. On this run's DEF::

    route layers: 38731 nets, wire statements by layer: Metal1 127029, Metal2 319611,
        Metal3 117844, Metal4 21907, Metal5 3283
    route layers: vias used: Via1_XY 51980, Via1_YY 75049, Via2_YX 116785,
        Via3_XY 22812, Via4_YX 4620
    route layers: port pin shapes by layer (not signal wiring): TopMetal2 68
    ROUTE LAYERS PASS

It fails on its three bad cases in ``tests/cases`` (a TopMetal1 wire, a
TopVia1 via and an undefined via), which CI runs.

Project scripts
---------------

============================================= ===================================
script                                        result
============================================= ===================================
four_state                                    FOUR-STATE PASS
check (floorplan and scan targets)            35 passed, 0 failed; core
                                              utilization 52.2% planned, 50.0%
                                              placed
check_chains                                  shares 24.69 to 25.35%, chains 575
                                              to 591 flops (2.78%)
hold_area                                     1.79% of standard-cell area (729
                                              cells)
final_clock_report, func, extracted           clk_core insertion 3.183 ns, skew
                                              0.503 ns; edge_clk 2.509 / 0.247
                                              ns; spi_sclk 2.828 / 0.519 ns
final_clock_report, shift, extracted          insertion at most 3.183 ns, skew
                                              0.190 to 0.503 ns per group
shift_sim (final netlist, 100 MHz pad clock)  SHIFT PASS, 8 of 8 chains
shift_ir (placement parasitics, estimate)     0.143% VDD, 0.119% VSS at 1.25 x
                                              28.84 mW
============================================= ===================================

Clock trunks
------------

``make final_clock_report`` now also measures each trunk on the extracted
parasitics at the slow corner with OCV: the late arrival at each repeater's
output and the rate from the first repeater to the root. On run full5's
database and parasitics (the report rerun after the run, with the script of commit ``f66c7aa``)::

    clock report: clk_core trunk 1442 um from the first repeater to the root, 0.436 ns, 0.30 ns/mm
    clock report: edge_clk trunk 794 um from the first repeater to the root, 0.298 ns, 0.38 ns/mm
    clock report: spi_sclk trunk 1148 um from the first repeater to the root, 0.531 ns, 0.46 ns/mm

The clk_core trunk runs at 0.30 ns/mm against the plan's 0.4 ns/mm, and its
first repeater's output arrives 0.573 ns after the pad's edge (pad and board
driver). The spi_sclk trunk's last segment drives the root's whole fanout, and
its rate is the highest. The trunk nets are routed mostly on Metal2 and
Metal3: the double-width rule is on them, but the router is not held to
Metal4 and Metal5 for them. On the placed database before the tree, which has
no trunk, the report fails as it should.

