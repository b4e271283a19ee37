Repeat of the kept flow with the extracted shift IR (full12)
============================================================

Run full12: ``make signoff NUM_CORES=8`` in a fresh clone at commit
``35dfab2`` with an empty build folder, 2 hours 18 minutes from synthesis to
the hand-off views. Its flow inputs are those of ``0caee10``, the flow of runs
full7 and full8; since full8, ``make signoff`` runs ``shift_ir`` after the
sign-off command on its slow-corner SPEF (``runs/signoff_04.rst``), and this
is the first run of the kept flow that does.

The sign-off command, signoff 1.6d, ended::

    SIGNOFF OPEN briar_vrc (not signed off): 28 passed; open: routing;
    not applicable: lock, frozen, rebuilt, levels, faults

The record check passed. The one open item is the routing layer check, which
again counted the TopMetal2 pin shapes of the 47 bond pads as signal nets
above Metal5 (``fail top_layer: 47 nets above Metal5: clk_core on TopMetal2
at 424.000 105.000 um, ...``) while its own figures give 0 um of wire on
TopMetal1 and TopMetal2. The row stays in ``signoff/pending`` as a tool row;
``make route_layers`` passed on full12's final DEF (``ROUTE LAYERS PASS``,
every signal wire and via on Metal1 to Metal5, 68 port pin shapes on
TopMetal2).

Every figure that ``runs/signoff_03.rst`` records for run full7 came out the same:

====================================== ==========================================
figure                                 full12
====================================== ==========================================
setup, func, slow / typical / fast     +0.532 / +1.992 / +2.756 ns
hold, func, slow / typical / fast      +0.158 / +0.103 / +0.051 ns
setup, shift and capture, slow         +1.143 ns
hold, shift / capture, fast            +0.027 / +0.027 ns
cell area, utilization                 646,690 um2, 53.5%
wire length, Metal2 to Metal5          2,076,196 um (0 on TopMetal1 and 2)
DRC, LVS                               0 markers (drc 1,771 s), LVS pass
functional power, IR drop              24.9 mW, 0.162% (1.75 mV)
clock-pin slew, typical                135 ps
bench, coverage, mutants               2,048 cycles a line; 98.76% of lines,
                                       97.92% of branches; 29 of 30 and 19 of 20
====================================== ==========================================

The routed and placed layout pictures (``make runs_pictures`` on full12's
databases) are the same as those committed from full7, pixel for pixel
(ImageMagick ``compare -metric AE`` gives 0 for both).

The project's scripts on full12:

====================================== ==========================================
script                                 result
====================================== ==========================================
``final_clock_report``, func, slow     clk_core insertion 3.186 ns, skew 0.506 ns;
                                       edge_clk 2.511 / 0.247 ns; spi_sclk 2.833 /
                                       0.519 ns; clk_core trunk 1,442 um, 0.436 ns,
                                       0.30 ns/mm
``final_clock_report``, shift, slow    worst group shift_clk_g1: 3.186 ns, skew
                                       0.506 ns
``hold_area``                          727 cells, 11,565 um2, 1.79%
``shift_sim``                          8 of 8 chains, bit for bit (SHIFT PASS)
``shift_ir``, extracted                VDD 0.158%, VSS 0.142% of 1.08 V at 1.25
                                       times 30.23 mW (SHIFT IR PASS)
``four_state``                         FOUR-STATE PASS
====================================== ==========================================

``shift_ir`` read ``build/signoff/briar_vrc/parasitics/slow_1p08V_125C.spef``
from this run. 459 drivers had no parasitics: 412 with no load and the 47
bond-pad nets, which are the only ones the check lets pass. Activity from the
gate-level shift simulation with random scan data covered 125,977 of 128,143
pins (98.3%). The extracted figure replaces the placement estimate of full7
(0.143% VDD and 0.119% VSS at 1.25 times 28.8 mW): the extracted wires add
1.4 mW of shift power and about 0.02 points of drop on each rail.

Record
------

``runs/signoff.csv`` held run full5's figures until this run. The sign-off
command was run again on full12's build, ``signoff run
signoff/briar_vrc.toml --record -j 14`` (with its own output folder), and
wrote full12's figures to ``runs/signoff.csv``: cell area 646,690 um2 (was
646,761), setup slack +0.532 ns (was +0.533), hold slack +0.027 ns, power
24.88 mW (was 24.89), wire length 2,076,196 um (was 2,077,590). That run
ended ``SIGNOFF OPEN briar_vrc (not signed off): 27 passed; open: routing``,
with the record check not applicable while it writes the record.

Routing check rerun
-------------------

The routing layer check was run once more on full12's build, alone,
``signoff run signoff/briar_vrc.toml --only routing -j 4`` with its own
output folder, at signoff 1.6d. It gave the same items as the full run: no
router marker, no open, no short, nothing above TopMetal2, and::

    fail top_layer: 47 nets above Metal5: clk_core on TopMetal2 at 424.000 105.000 um,
    dose_clk on TopMetal2 at 2039.000 1112.000 um, ... and 42 more

The routing figures again give 0 um of signal wire on TopMetal1 and
TopMetal2, so the 47 items are the bond pads' pins, and the tool row stays.
The check's help says that ports count for ``top_layer``. With the ports on
bond pads, as a padded die needs, the limit's ``top_layer = "Metal5"`` cannot
be met as the check applies it, while the specification's rule that signals
route on Metal1 to Metal5 holds.
