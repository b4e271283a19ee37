Run full35: memory read flops held at their size in the ECO
===========================================================

Run full34 failed sign-off's electrical check on u_seg_lo's A_DOUT[1],
because the first ECO round sized that pin's read flop up and its
legalization moved the wider flop 272 um away (``runs/signoff_17.rst``).
Commit ``0df60ab`` holds every flop whose D a memory output drives at its
size through the ECO's setup repair. Nothing before the ECO changes, so
run full35 took a copy of full34's build and ran ``make signoff
NUM_CORES=7`` in a fresh clone of ``0df60ab``. Make's content stamps
reran the stages from the first ECO round on, the project's scripts, the
ATPG and sign-off. A checkout of ``0df60ab`` built from an empty folder was
not run, so the claim that it gives the same database rests on the flow
repeating at a fixed thread count, as runs full28 to full33 did.

Both ECO rounds logged the hold::

    eco: 256 memory read flops held at their size

After the second round every memory output reaches its read flop within
34 um (u_seg_hi A_DOUT[7]), and every read flop is still sg13g2_sdfrbpq_1.
In full34 u_seg_lo A_DOUT[1] reached 354 um at the same point.

Sign-off
--------

A sign-off run with ``--record`` on full35's build, started beside make's
own, passed every check and failed only on the three pending rows that
full34 had needed::

    FAIL  electrical   28 of 29 items passed, 671 s
            fail pending/capacitance/*: nothing fails under the pending row briar_vrc:electrical:capacitance/*: remove the row
    FAIL  record       0 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1846 s
    PASS  goals        2 of 2 items passed, 0 s

Make's own sign-off run read the same rows and failed the same way.
Commit ``d4964af`` removes the rows and commits the recorded figures. At
that commit, on full35's build, a sign-off run
(``build/signoff/briar_vrc.final``) and the release bars
(``build/signoff/briar_vrc.release``), side by side, both ended::

    PASS  drc          3 of 3 items passed, 1930 s
    SIGNOFF PASS briar_vrc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The timing simulation of the flush, the reset pattern and the first eight
capture patterns passed at both corners (``TIMING PASS``).

.. table:: Runs full34 and full35

   ============================================  ======================  ======================
   figure                                        full34 (032b669)        full35 (0df60ab)
   ============================================  ======================  ======================
   setup, func, slow, typical, fast              +0.099, +3.053,         +0.083, +3.053,
                                                 +3.460 ns               +3.460 ns
   setup, shift and capture, slow                +0.431 ns               +0.338 ns
   hold, func, slow, typical, fast               +0.230, +0.119,         +0.230, +0.119,
                                                 +0.052 ns               +0.052 ns
   hold, shift and capture, fast                 +0.051 ns               +0.052 ns
   worst memory output load                      138.2 fF (64 fF         within its limit
                                                 limit)
   cell area, standard cells                     665,965 um2             666,077 um2
   hold cells                                    738, 1.76%              738, 1.76%
   power, functional workload                    25.11 mW                25.11 mW
   clock-pin slew at typical                     67.2 ps                 48.4 ps
   test coverage, collapsed                      98.65%                  98.65%
   patterns                                      2 flush, 1,791          2 flush, 1,791
                                                 capture, 1 reset        capture, 1 reset
   mismatches, every pattern on the netlist      0 in 4,270,182 cycles   0 in 4,270,182 cycles
   DRC, LVS                                      0 markers, pass         0 markers, pass
   ============================================  ======================  ======================

The worst setup path at the slow corner now runs from
u_intersect/ingest_slot_q into an input of u_seg_lo's macro, +0.083 ns.
