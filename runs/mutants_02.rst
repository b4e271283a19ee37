Mutants after the test-mode clocking check
==========================================

Run ``mutants_02``: ``signoff run signoff/briar_vrc.toml --only
lock,design,bench,coverage,mutants -j 4`` on commit ``d791759``, the RTL of the
freeze with the bench of that commit. The draw is the tool's own and was not
changed; it is the same draw as in ``mutants_01.rst``.

The ``reset_chip`` run now ends with two releases of rst_n in test mode. In
capture, edge_ready may move only at a rising clk_core edge, and in shift only
at a rising edge of stagger slot 0 (the first, fifth, ninth ... edge after the
release, since rst_n clears the stagger counter and bypasses the reset
synchronizers in test mode). In both modes edge_ready must rise. The check
follows the specification's section on clocks and modes: the edge domain runs
on clk_group[0] in test mode, and each group shifts in its own slot.

======= ================================================ =========================================
mutant  change                                           outcome
======= ================================================ =========================================
8       edge clock test mux, group clock input inverted  caught by ``test=reset_chip``: edge_ready
                                                         moves at a falling clk_core edge in capture
14      stagger counter bit 0 stuck at 1                 caught by ``test=reset_chip``: edge_ready
                                                         moves at edge 1030 after the release, which
                                                         is outside slot 0
24      ``reset_ctrl`` acknowledge synchronizer, first   survives, for the reason in
        stage stuck at 1                                 ``mutants_01.rst``: the acknowledge is
                                                         always up within two core cycles, before
                                                         the eight-cycle minimum hold ends
90      active list A enable inverted                    survives, for the reason in
                                                         ``mutants_01.rst``: the walk visits the same
                                                         edges in a rotated order, which the sort
                                                         removes
======= ================================================ =========================================

Before the bench change, the same phase was run outside ``signoff`` on three
copies of the RTL: unchanged (passes), with the edge clock mux input inverted
by hand (fails in capture and in shift), and with the stagger counter's bit 0
forced to 1 by hand (fails in shift). It was also run on run full5's final
netlist with its chains in the gate-level bench of ``signoff``'s gatesim
check, from three random start states: it passes, and edge_ready rises at slot
edge 24, once the ones held on edge_data have shifted to its flop.

================================ ============= ===========
figure                           mutants_01    mutants_02
================================ ============= ===========
mutants caught, all modules      27 of 30      29 of 30
mutants caught, control logic    19 of 20      19 of 20
line coverage                    98.76%        98.76%
branch coverage                  97.40%        97.92%
bench runs, wall time            12 runs       12 runs, 20 s
================================ ============= ===========

Mutants 24 and 90 are still listed as survivors. Neither has a test that
shows it at the chip's ports, and the reasons above come from reading the RTL,
not from a proof.
