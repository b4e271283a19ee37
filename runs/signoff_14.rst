Release 1.3: run full31 and the release bars
============================================

Release 1.3 adds the chip's manufacturing test to release 1.2: stuck-at
patterns for the eight chains in STIL, their coverage by fault class, the
simulation of every pattern on the final netlist, and the flush and the
first capture patterns with sign-off's delays. The RTL, constraints and
layout flow do not change. The ATPG and its checks are described in
``runs/atpg_01.rst``.

Commits after ``4cad8c9`` (release 1.2):

=========  ==================================================================
commit     change
=========  ==================================================================
43548a1    the ATPG: capture model, fault list, classes, random and SAT
           patterns, compaction; its small cases and the SAT check in CI
0e41d8b    STIL writer and expander, tester bench, ``make pattern_sim``;
           ``make atpg`` and ``pattern_sim`` in ``make signoff``; the test
           files among the hand-off views
c46a3f8    redundant faults searched again with the held ports free
022564b    timing simulation with SDF in ``make signoff``;
           ``make fault_check``
fa9165b    ``signoff/pending`` row test_coverage
d39c820    a clock gate's test enable stuck-at 0 is not detected rather than
           blocked
72d94ca    its small case; the pending row at 96.79% (release commit)
=========  ==================================================================

Run full31
----------

``make signoff NUM_CORES=7`` in a fresh clone of ``72d94ca`` with an empty
build folder, from 03:30 to 05:54. An earlier start at ``fa9165b`` was
stopped in the clock tree stage when the clock gates' test enables were
found misclassed (``runs/atpg_01.rst``).

The flow wrote the same routed DEF, final DEF and final netlist as run
full30, byte for byte (``cmp``). The ATPG read that netlist::

    faults: 258148 faults, 161200 after collapsing
    faults: structural classes DI 41600, UU 5570, TI 1371, BL 4624, AU 3814, ND 180
    random: word 8 of 1024 patterns, 706 detected, 1521 patterns kept, 20660 classes left
    sat: 6758 calls, 5059 tests in 16 merged patterns, 915 redundant, 784 X-untestable, 0 aborted, 0 unconfirmed, 2756 patterns, 0 left
    compaction: 2756 patterns to 1761
    done: 1761 capture patterns, test coverage 96.79 % of collapsed faults

and the pattern simulation ran every pattern through the STIL file::

    total: 7 of 7 chunks passed, 0 mismatches, 4196678 cycles in 43.840 s on 7 jobs (95727 cycles/s), 98 s in all
    PATTERN PASS

Sign-off passed every check, the record at 17 of 17, so no figure of the
record moved, and DRC with the kit's extra rules found no marker::

    PASS  lvs          26 of 26 items passed, 843 s
    PASS  drc          3 of 3 items passed, 1742 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... setup_slack_ns=0.32808 hold_slack_ns=0.039959 ...
    SIGNOFF PASS briar_vrc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The timing simulation then wrote SDF from sign-off's slow and fast
extraction and ran the flush and patterns 0 to 9 (the two flush patterns and
eight capture patterns) in Icarus with the kit's cell models::

    slow SDF copy for Icarus: 7 memory cells and 40863 conditional paths left out, timing checks not simulated
    slow flush: SHIFT PASS
    slow chunk0.vec: PATTERN PASS
        scan outputs: 22420 changes in shift, 9.885 to 10.788 ns after their group's clk_core rise
    fast chunk0.vec: PATTERN PASS
        scan outputs: 22426 changes in shift, 3.936 to 4.573 ns after their group's clk_core rise
    TIMING PASS

The scan outputs settle at least 25 ns before their strobe, which the tester
places 36 ns after the group's edge. The hand-off views were written with
the five test files, and the clock report, hold area, shift IR drop and
clock logs equal full30's line for line::

    handoff views: build/atpg/coverage.txt was made from the final netlist
    handoff views: build/atpg/pattern_sim.txt was made from the final netlist
    handoff views: 40 views present and listed in build/handoff/MANIFEST.txt
    make signoff: the project's scripts passed; the sign-off verdict follows
    SIGNOFF PASS briar_vrc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Release bars
------------

``signoff run signoff/briar_vrc.toml --release --out ../rel31-out -j 6`` in
full31's checkout on its build ended::

    SIGNOFF PASS briar_vrc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

As at release 1.2, the release bars leave out the kit's extra DRC rules on a
chip of over 10,000 cells; full31's own sign-off ran them.

.. table:: Release 1.2 and release 1.3

   ============================================  ===================  ===================
   figure                                        full30 (4cad8c9)     full31 (72d94ca)
   ============================================  ===================  ===================
   final DEF, final netlist                      reference            equal byte for byte
   setup, hold slack (sign-off)                  +0.328, +0.040 ns    +0.328, +0.040 ns
   stuck-at faults, full and collapsed           none listed          258,148, 161,200
   test coverage, collapsed                      none                 96.79%
   patterns                                      flush only           2 flush, 1,761
                                                                      capture
   mismatches, every pattern on the netlist      n/a                  0
   flush and 8 patterns with SDF                 n/a                  pass, slow and fast
   ============================================  ===================  ===================

CI (``.ci/run`` with an empty home in a fresh clone of ``72d94ca``, four
cores) passed in about 13 minutes, the ATPG's cases and the SAT check
among its steps.

Not run in full31: the fault injection check (``make fault_check``) takes
about two hours and runs outside ``make signoff``. It ran on run int31's
copy of full30's build at the release commit, whose fault list and patterns
equal full31's byte for byte (``runs/atpg_01.rst``).
