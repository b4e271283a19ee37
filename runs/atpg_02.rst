Stuck-at test with the usual classes: development runs
======================================================

Release 1.3 reached 96.79% test coverage with two classes kinder than usual
practice. Reset pins stuck at their inactive value counted as blocked,
only because capture holds rst_n high, and 41,600 classes counted as
detected by a rule found by tracing the netlist. The 180 classes of the
clock gates' test enables stuck-at 0 were left not detected, though the
netlist simulation shows each of them in the first flush. The runs below
were made on release 1.3's final netlist (run full31's build), whose layout
release 1.5 keeps. The release run's own figures are in
``runs/signoff_16.rst``.

Classes under the corrected rules
---------------------------------

Blocked and tied now come only from test_mode and the design's ties. A fault
that only a held pin blocks is AU, and the 255 scan flops whose reset is
tied high have that pin TI when stuck at 1. The memory enables were checked
by constant propagation: test_mode holds A_MEN of every memory and B_MEN of
the two-port ones at 0, so a fault seen only at memory inputs is BL. The
``--replay`` option fault-simulates release 1.3's patterns under these
rules without new patterns. Run cls15 (two jobs) gave the rule change alone:

.. table:: Collapsed classes, release 1.3's patterns

   =======  ==========================  =============================
   class    release 1.3 (full31)        replay, corrected classes
   =======  ==========================  =============================
   BL       4,624                       4,024
   AU       4,598                       6,172
   ND       180                         0
   TI       1,371                       1,627
   UU       5,570                       4,518
   test     96.79%                      95.89% (DI still by the rule)
   =======  ==========================  =============================

About 4,420 classes held by rst_n moved from BL to AU, 3,814 classes at the
memory inputs moved from AU to BL, and the 180 test-enable classes became
AU, held by scan_en in capture. With DI from the flush simulation below, the
replay gives 95.17% (run int15).

Reset patterns
--------------

A reset pattern loads each flop opposite its reset value where needed,
pulses rst_n for 40 ns with the clocks held, strobes the outputs 11 ns after
the release and unloads. Two of them detect 5,203 classes that no other
pattern does. Removing the rst_n pulse from the vectors made pattern 3 fail
with 4,517 mismatches, and a flipped bit at the reset strobe failed, so the
bench does test the pulse.

Flush simulation
----------------

``atpg/seqsim.py`` and ``atpg/seqsim.c`` simulate the whole netlist cycle by
cycle in three values, one fault per bit, through the tester cycles of the
two flush patterns (7,109 cycles). The good machine gave 0 mismatches in
9,324 compared values of the flush and 44,740 of patterns 0 to 9, and one
expected bit flipped on purpose failed at its line. Of the 41,600 classes
that the tracing rule lists, the simulation detects 40,297, and it detects
all 180 test-enable classes. The rule's other classes:

.. table:: Classes of the tracing rule that the flush simulation does not detect

   =====  =============================================================  =====
   count  cause                                                          class
   =====  =============================================================  =====
   512    CLK of a scan flop that test_setup does not clear              PD
   256    SCE of the memory read-data flops, which have no reset         PD
   176    clock buffers (sg13g2_buf_16)                                   PD
   157    clock gate CLK stuck-at 1, the latch never opens               PD
   73     SCE of flops that test_setup clears, unknown D cone            PD
   72     scan_en buffers feeding the read-data flops                    PD
   50     SCE stuck-at 0 where D equals SCD (proved by SAT)              RE
   4      group 1 gate and its enable, delay cells on the clock          PD
   1      SCE stuck-at 0 of u_divider/shift_q[21], D equal to SCD        ND
          through the flush only
   =====  =============================================================  =====

In each PD class the faulty machine holds an unknown power-up value where
the good one is known. With every power-up state forced to 0 and then to 1
(a diagnostic, no coverage credit), 1,186 of the 1,251 PD classes are
detected both ways. 63 clock buffers stuck-at 1 and one GCLK stuck-at 1
stay unknown both ways; the cause was not found.

Injected one at a time into the netlist simulation of all patterns, 3 of
the 50 RE scan-enable faults showed no mismatch, and the ND fault on
shift_q[21] mismatched at pattern 13, after the flush. It stays ND, since DI
means the flush alone.

Memory model
------------

``atpg/memory.py`` models each macro by its function (enables, bit mask,
read latency, held output, both ports, a read and a write of one address
in one edge), and the simulator carries the same model. ``make atpg_cases``
drives the kit's models in Icarus and both models with 3,000 random steps
on eight addresses. Every known bit is equal, 1,056,000 in all, and the
two-port macro's model gives X where both ports touch one word in one edge
(the kit's result then depends on event order). A model with its bit mask
inverted (``--break-mask``) fails. No pattern can pass through a memory, so
the model decides only that the memory inputs are not observed.

Integrated run
--------------

Run int15 is ``python3 -m atpg.run --jobs 4`` at the release code on
full31's netlist, 337 s, of which the flush simulation takes 159 s::

    DI decided by: sequential flush simulation (2 flush patterns, 7109 tester cycles, 40477 of 41780 classes detected, 159 s on 4 jobs)
    test coverage (collapsed):   98.64 %  (DS+DI 148025 of 150066, all minus UU TI BL RE)
    patterns: 2 flush, 1738 capture, 2 reset

The pattern simulation of its STIL gave 0 mismatches in 4,139,774 cycles,
and the timing simulation of patterns 0 to 11 (2 flush, 2 reset, 8 capture)
on full31's database and SPEF passed at both corners, with rst_n low for
40 ns and the first clk_core edge 25 ns after the release at the ports.

Fault injection
---------------

Run fc15 is ``scripts/fault_inject.py`` with seed 2024 and four jobs on
int15's fault list and patterns, which equal the release run full33's byte
for byte. Each fault is injected alone into the Verilator simulation of
every pattern, and a detected fault stops at its first mismatch. It took
3 h 2 min::

    DS by reset patterns: 50 injected, 50 mismatched
    DS by capture patterns: 100 injected, 100 mismatched
    DI by flush patterns: 50 injected, 50 mismatched
    AU: 5 injected, 0 mismatched
    UU: 34 injected, 0 mismatched
    TI: 13 injected, 0 mismatched
    BL: 39 injected, 0 mismatched
    RE: 9 injected, 0 mismatched
    no fault is drawn as detected through an SRAM: test_mode holds every memory enable at 0, so no capture passes through a memory
    FAULT INJECTION PASS
