Stuck-at ATPG and pattern simulation: development runs
======================================================

No ATPG tool is installed, so the project writes its own (``atpg/``). It
builds a capture model of the final netlist with cell functions from the
kit's typical Liberty, lists and collapses the stuck-at faults, classifies
what it can by structure and constant propagation, generates random patterns
with three-valued parallel-pattern fault simulation, then targets each fault
left with SAT on its cone (python-sat, CaDiCaL), and compacts the set by
reverse-order fault simulation. The patterns go to a STIL file, which the
pattern simulation expands back into tester cycles and runs on the netlist
in Verilator. The runs below were made on release 1.2's final netlist (run
full30's build) before the release run of 1.3, whose results are in
``runs/signoff_14.rst``.

ATPG on release 1.2's netlist
-----------------------------

Run int31 is ``make atpg pattern_sim handoff NUM_CORES=7`` at commit
``0e41d8b`` on a copy of full30's build folder, and ``make timing_sim``
at ``fa9165b`` on the same copy. The ATPG took 55 s::

    model: 33426 logic cells, 4731 flops, 158 clock gates, 1709 tie cells, 7 black boxes, 26 input pads, 21 output pads, 90347 cells without function, 259 other cells ignored
    model: 44109 nets, 37390 nodes, 4682 inputs, 322 X sources, 4683 observe points, 1521 black-box observe points
    faults: 258148 faults, 161200 after collapsing
    faults: 41600 classes detected by the flush, 48 of them through 4 group gate enables and the stagger count
    random: word 8 of 1024 patterns, 706 detected, 1521 patterns kept, 20660 classes left
    sat: 6758 calls, 5059 tests in 16 merged patterns, 915 redundant, 784 X-untestable, 0 aborted, 0 unconfirmed, 2756 patterns, 0 left

Random patterns reached 83.62% test coverage of the collapsed faults, and
SAT took every fault left to a test or a proof, none aborted at 20,000
conflicts. Compaction kept 1,761 of 2,756 capture patterns. The 4,731 flops
are the 4,662 on the chains, 67 spare flops and the two stagger counter
flops. The patterns and classes came out the same at 1, 4 and 7 jobs.

The final fault simulation also runs on every class proved undetectable and
stops the run if one is detected. None was. A second SAT search of the 915
redundant classes with test_mode, scan_en, rst_n, edge_clk and spi_sclk free
found no test for any of them, so no test-mode constant blocks them. On 10
classes that constant propagation calls blocked, drawn from its list by a
probe script outside the repository, the same search found tests for 6, so
it does free those ports.

.. table:: Classes, run int31

   =====  ===========  =========  ===========================================================
   class  collapsed    full       proof
   =====  ===========  =========  ===========================================================
   DS     102,342      182,768    fault simulation
   DI     41,600       50,525     chain flush rule
   UU     5,570        8,486      structure (4,833 no path, 737 pins not connected)
   TI     1,371        1,950      constant propagation, tie cells
   BL     4,804        5,029      constant propagation (4,638 at the constant, 166 every path
                                  blocked)
   RE     915          1,633      UNSAT with the SRAM outputs free and their inputs observed
   AU     4,598        7,757      structure (3,814 seen only at SRAM inputs), SAT (784 testable
                                  only with an SRAM output controlled)
   =====  ===========  =========  ===========================================================

Test coverage is 96.90% of the collapsed faults, short of the 98% target,
and 100.00% with the AU classes counted apart. The redundant classes lie
mostly in the sort entries (1,050 of the 1,633 faults) and in ingest (295).
Some are plain structure: where a synchronizer's second stage follows its
first on a chain, its scan data and data inputs carry the same net, so its
scan enable stuck-at 1 changes nothing.

Clock gate test enables
-----------------------

Constant propagation in capture had called 154 classes on the functional
clock gates' test enables (SCE stuck-at 0) and 26 on the scan_en buffers
that feed only them blocked, since scan_en is 0 in capture. In shift, where
scan_en is 1, such a fault stops the gate's flops whenever the gate's enable
is low, so the flush may well see it, and blocked would wrongly call it
undetectable. From commit ``d39c820`` a site that the capture constants hold
at its stuck value counts as blocked only if the shift constants hold it
there too; these 180 classes are now not detected (ND). The patterns did not
change, since these faults were never targeted.

.. table:: Coverage before and after, same patterns

   ===============================  ==================  ==================
   figure                           int31 (0e41d8b)     d39c820
   ===============================  ==================  ==================
   BL classes                       4,804               4,624
   ND classes                       0                   180
   test coverage, collapsed         96.90%              96.79%
   with AU counted apart            100.00%             99.88%
   ===============================  ==================  ==================

Pattern simulation
------------------

Every one of the 1,763 patterns ran through the STIL file on the final
netlist, 4,196,678 tester cycles in 51 s on 7 jobs, with no mismatch::

    total: 7 of 7 chunks passed, 0 mismatches, 4196678 cycles in 50.759 s on 7 jobs (82678 cycles/s), 110 s in all
    PATTERN PASS

The same run fails on bad inputs (work folders outside the build)::

    flipped expected bit: pattern 1000, chunk1.vec line 983973, edge_ready expected 1 now 0
    total: 2 of 3 chunks passed, 1 mismatches, 4187186 cycles in 100.607 s on 3 jobs (41619 cycles/s), 177 s in all
    PATTERN FAIL

    netlist: build/briar_vrc/final.v, with u_core/u_intersect/u_lane1/_1097_=sg13g2_nor2_1
    total: 0 of 3 chunks passed, 876 mismatches, 4187186 cycles
    PATTERN FAIL

The hand-off check stops on a pattern simulation report whose verdict is
PATTERN FAIL and on a coverage report that names another netlist digest.
The ATPG's own cases (``make atpg_cases``) pass, and one of them holds a
wrong expected class that the checker must report::

    PASS atpg_wrong.expect (0.3 s): mismatch reported as expected: u_and/X stuck-at 0: expected DS, found RE
    check_cases: 5 of 5 cases pass

The SAT engine's check compares its answers with brute force over every
input assignment on 600 random circuits, 300 of them with X sources, and
found no disagreement (``tests/test_sat.py``, 188 checks).

Fault injection
---------------

``make fault_check`` draws 200 faults that the ATPG calls detected and 100
that it does not with seed 2024, switches each on alone by a plusarg in a
rewritten copy of the netlist, and runs the patterns in Verilator. It ran on
int31's build at the release commit ``72d94ca``, whose fault list and
patterns equal full31's byte for byte, in 2 h 45 min on 4 jobs::

    drew 200 detected faults ({'DI': 43, 'DS': 157}) and 100 others ({'BL': 19, 'AU': 31, 'UU': 34, 'ND': 1, 'TI': 8, 'RE': 7}) with seed 2024
    fault-free run passed in 87 s
    DS: 157 injected, 157 mismatched
    DI: 43 injected, 43 mismatched
    ND: 1 injected, 1 mismatched
    AU: 31 injected, 0 mismatched
    UU: 34 injected, 0 mismatched
    TI: 8 injected, 0 mismatched
    BL: 19 injected, 0 mismatched
    RE: 7 injected, 0 mismatched
    FAULT INJECTION PASS

Every detected fault mismatched, and no fault proved undetectable did. The
one ND fault, a clock gate's test enable stuck-at 0, mismatched at pattern
0, the first flush.

An earlier draw from the fault list of ``0e41d8b`` had shown the clock gate
classes wrong: two of its BL faults, both clock gate test enables stuck-at
0, mismatched at pattern 0, which led to commit ``d39c820``. The 206 ND
faults of the release were then injected each alone into the two flush
patterns (``scripts/fault_inject.py --ids`` with ``--vectors`` expanded
from patterns 0 to 1) on full31's build::

    injecting the 206 listed faults
    ND: 206 injected, 206 mismatched
    FAULT INJECTION PASS

Every one mismatched at pattern 0, so the flush does detect them. The ATPG has no check of its
own that shows it, so it leaves them ND; counted as detected they would raise
the test coverage from 96.79% to 96.91% of the collapsed faults.

Not checked
-----------

The chain flush rule (DI, 25.8% of the collapsed classes) rests on tracing
the netlist, apart from the stagger control, which is simulated over the
four counter states. Only the 43 DI faults of the fault injection check it
in simulation, and all 43 mismatched. The capture model takes the clock at zero skew between
groups; the timing simulation with sign-off's delays covers the flush and
the first eight capture patterns only.
