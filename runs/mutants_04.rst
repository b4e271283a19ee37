Second mutant draw
==================

Run ``mutants_seed2``: ``signoff run signoff/briar_vrc.toml --only
lock,design,bench,mutants --seed 2 -j 6`` with its own output folder, on the
RTL of the freeze and the bench of commit ``89119c6``. The sign-off draw
(seed 1) is the one that the bars judge. This second draw of other mutants
was made to see how well the bench holds beyond it.

=========================  =========================  =========================
draw                       all logic (bar 85%)        control logic (bar 70%)
=========================  =========================  =========================
seed 2, bench of 89119c6   26 of 30 (86.7%)           18 of 20 (90%)
seed 2, new bench          27 of 30 (90.0%)           18 of 20 (90%)
=========================  =========================  =========================

Survivor 21 held ``~init_busy`` at 1 in the STATUS flag waiting_for_fence,
so the flag rose during the initialization pass, when F is still "none".
The interface document did not say what the flag reads during the pass, so
no test could tell. It now says that the flag needs the pass to have ended,
which is what the RTL does, and the bench checks STATUS bits 0 and 5
together in the first frames after rst_n and after a core reset. The rerun
(``mutants_seed2b``) caught mutant 21, and every bench run still passes.

The other survivors, with reasons from reading the RTL (none is proved):

=======  ==============================================  ========================================================
mutant   change                                          why the bench passes
=======  ==============================================  ========================================================
14       SPI read address, bit 0 set whenever no read    The core takes the read value within 4 core cycles
         is being latched                                (34.8 ns) of the 8th rising edge, before the 9th edge
                                                         at the fastest legal spi_sclk (40 ns) changes the
                                                         address. Only a faster clock than the interface allows
                                                         would show it.
22       reset synchronizer bypass lost in test mode     Test mode only. The RTL has no scan chains, and the
                                                         interface gives the outputs no meaning in test mode.
23       shift mode decoded from test_mode alone         Test mode only, as 22. Capture would then clock the
                                                         groups in turn instead of together.
95       walk end no longer waits for the last           The last access is already driven from its flop, so it
         segment-store access to leave its flop          still completes. The walk ends one cycle sooner, and
                                                         the east port, which sets the pace, hides that.
109      reset sequencer ignores the edge side's         The same class as mutant 24 of the sign-off draw,
         acknowledge                                     which ``make formal`` proves equivalent in function
                                                         mode when the acknowledge comes within six cycles.
                                                         Not proved for this mutant.
=======  ==============================================  ========================================================

Mutants 22 and 23 stay listed as weaknesses of the test-mode coverage. The
project's gate-level shift simulation only flushes the chains, and it was
not run with either mutant.
