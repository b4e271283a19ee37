Release 1.5: run full33 and the release bars
============================================

Release 1.5 brings the stuck-at test to the usual fault classes: blocked and
tied only from test_mode and the design's ties, reset patterns, a
sequential fault simulation of the flush that decides detection by
implication, and the memories modelled by their function. The RTL,
constraints and layout flow do not change. The development runs are in
``runs/atpg_02.rst``.

The release commit is ``6b6aec4``, on release 1.4's ``d0168ce``: the
corrected classes, the reset patterns and their STIL procedure, the flush
simulator in C with its memory model and their cases in ``make ci``, the
tester facts in ``atpg/tester.py``, a stop at the first mismatch in the
tester bench, the fault injection's draw by pattern kind, the timing
simulation of a reset pattern, and one script for the chain lengths.

Run full33
----------

``make signoff NUM_CORES=7`` in a fresh clone of ``6b6aec4`` with an empty
build folder, from 08:50 to 12:16, beside run full32 (release 1.4) on
the same machine.

The flow wrote the same routed DEF, final DEF and final netlist as runs
full30 to full32, byte for byte (sha256). The ATPG read that netlist and
wrote the same patterns, fault list and classes as the development run
int15::

    DI decided by: sequential flush simulation (2 flush patterns, 7109 tester cycles, 40477 of 41780 classes detected, 143 s on 7 jobs)
    test coverage (collapsed):   98.64 %  (DS+DI 148025 of 150066, all minus UU TI BL RE)
    patterns: 2 flush, 1738 capture, 2 reset
    done: 1738 capture and 2 reset patterns, test coverage 98.64 % of collapsed faults

The pattern simulation ran every pattern through the STIL file::

    total: 7 of 7 chunks passed, 0 mismatches, 4146893 cycles in 52.610 s on 7 jobs (78823 cycles/s), 131 s in all
    PATTERN PASS

Sign-off passed every check with the same figures as full31 and full32,
the record at 17 of 17, and DRC with the kit's extra rules found no
marker::

    PASS  lvs          26 of 26 items passed, 1121 s
    PASS  drc          3 of 3 items passed, 2037 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS briar_vrc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The timing simulation ran patterns 0 to 11 (2 flush, 2 reset and 8 capture
patterns) with sign-off's slow and fast delays. The reset procedure held
at the ports as the tester set-up gives it::

    slow chunk0.vec: 2187 s, PATTERN PASS
        reset pulses: 2, rst_n low for 40.000 ns at the shortest, first clk_core rise 25.000 ns after the release at the earliest
    fast chunk0.vec: 2234 s, PATTERN PASS
    TIMING PASS

No pattern passes through a memory, since test_mode holds every memory
enable at 0, so the timing simulation has none to run. Icarus still leaves
out the timing checks, so the recovery of the reset pins rests on the
shift and capture constraints' bound of rst_n's path (+0.646 ns of slack at
the slow corner in sign-off) and the 25 ns to the next edge.

``make io_supply`` wrote the same report as full32 apart from its run and
commit, the hand-off views were written with the new test files, and the
clock report passed in both modes::

    IO SUPPLY PASS
    handoff views: 42 views present and listed in build/handoff/MANIFEST.txt
    make signoff: the project's scripts passed; the sign-off verdict follows
    SIGNOFF PASS briar_vrc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Release bars
------------

``signoff run signoff/briar_vrc.toml --release --out ../rel33-out -j 4`` in
full33's checkout on its build ended::

    SIGNOFF PASS briar_vrc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

.. table:: Release 1.4 and release 1.5

   ============================================  ===================  ======================
   figure                                        full32 (d0168ce)     full33 (6b6aec4)
   ============================================  ===================  ======================
   final DEF, final netlist                      reference            equal byte for byte
   setup, hold slack (sign-off)                  +0.328, +0.040 ns    +0.328, +0.040 ns
   test coverage, collapsed                      96.79%               98.64%
   patterns                                      2 flush, 1,761       2 flush, 1,738
                                                 capture              capture, 2 reset
   test time, data                               41.98 ms,            41.48 ms,
                                                 16,780,809 bits      16,580,996 bits
   mismatches, every pattern on the netlist      0                    0
   timing simulation with SDF                    flush and 8          flush, 2 reset and 8
                                                 capture, pass        capture, pass
   ============================================  ===================  ======================

CI (``.ci/run`` with an empty home in a fresh clone of ``6b6aec4``) passed
in 19 minutes beside the two runs, the flush simulator's and the memory
model's cases among its steps. The fault injection check (``make
fault_check``) runs outside ``make signoff``; run fc15 on the same fault list
and patterns passed (``runs/atpg_02.rst``).
