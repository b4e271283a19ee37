Run full34: the layout of the scan enable gate and the fence wait
=================================================================

The mends of ``runs/bench_01.rst`` change the RTL (one AND cell in
test_ctrl and a few gates in ingest), so the chip was laid out anew with
``make signoff NUM_CORES=7`` in fresh clones with empty build folders.
Three attempts ran under the name full34.

Attempts
--------

At ``2ac0e1b`` the run passed the stitch, and its stitched database served
as the bad input of the chain check (``runs/bench_01.rst``). It was stopped
for a comment-only commit, and again at ``9cdab56`` because CI's early
sign-off failed ``input_delay/func: 1 inputs have no set_input_delay:
scan_en`` once func.sdc no longer set scan_en; ``003af9b`` sets it again.

At ``003af9b`` the run reached sign-off, which failed two checks::

    FAIL  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 5.6628e+06 (at most 5.6602e+06)
    FAIL  record       15 of 17 items passed, 0 s

The floorplan sized the core afresh from the synthesis, about 160 um2 of
planned cells more than before, and rounded the die width up from 2,144 to
2,145 um. ``032b669`` keeps the die at the 2,144 um width fixed at RTL
freeze, which gives the core of releases 1.2 to 1.5 (1,383.36 x
1,874.88 um, 52.2% planned utilization).

At ``032b669`` (from 20:23) the flow, the project's scripts and the ATPG
passed, and sign-off failed two checks::

    FAIL  electrical   19 of 28 items passed, 567 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core/u_seg_lo/u_macro/A_DOUT[1] 138.2 fF (at most 64)
    FAIL  record       15 of 17 items passed, 0 s
            fail excepted_endpoints: 18792, recorded as 18658 (within 0.02)
            fail setup_slack_ns: 0.0987, recorded as 0.32808 (within 0.174)
    SIGNOFF FAIL briar_vrc (not signed off): 27 passed; failed: electrical, record; not applicable: lock, frozen, rebuilt, levels, faults

The capacitance item fails in each of the nine mode and corner pairs on the
same pin. The net from u_seg_lo's A_DOUT[1] reaches one load, the second
ECO round's limit buffer ``u_core/u_seg_lo/eco2_limit_buffer26600`` at
(541.0, 1757.7) um, 444 um (Manhattan) from the pin at (402.6, 2064.0) um,
with 625 um of wire between them. Its neighbour A_DOUT[0] reaches its read
flop 34 um away. Reading the read flop's place in every stage's database
shows the cause:

.. table:: u_seg_lo/rdata[1] by stage

   ==========================  ======================  ================
   database                    place (um)              cell
   ==========================  ======================  ================
   4_place to 8_route          (394.1, 2037.4)         sg13g2_sdfrbpq_1
   8_eco, 8_eco2               (450.7, 1765.3)         sg13g2_sdfrbpq_2
   ==========================  ======================  ================

The first ECO round buffered the flop's output (``eco: buffer 41 at the
driver of u_core/seg_rdata\[1\]``) and sized it up, and its legalization,
which holds the 40,121 unchanged cells in place, found no room for the
wider cell by the pin and moved it 272 um (``max displacement 447.8 u`` in
that round). The second round then buffered the long net at its far end.
The mend, read flops at memory pins kept at their size in the ECO or the
ECO's legalization held to a short displacement, needs another run.

The record items move with the new layout. Setup is met at every corner in
every mode, the worst path being span_fill's write_addr[0] into
write_data[25] at the slow corner, whose flop output drives 248 fF. Both
items, and the capacitance item, are listed in ``signoff/pending``, and the
record is kept at full31's until a run closes every other item.

Figures
-------

.. table:: Release 1.5 and run full34

   ============================================  ======================  ======================
   figure                                        full33 (6b6aec4)        full34 (032b669)
   ============================================  ======================  ======================
   setup, func, slow, typical, fast              +0.328, +3.043,         +0.099, +3.053,
                                                 +3.455 ns               +3.460 ns
   setup, shift and capture, slow                +0.646 ns               +0.431 ns
   hold, func, slow, typical, fast               +0.221, +0.117,         +0.230, +0.119,
                                                 +0.052 ns               +0.052 ns
   hold, shift and capture, fast                 +0.040 ns               +0.051 ns
   cell area, standard cells                     665,622 um2             665,965 um2
   die, core                                     2,144 x 2,640 um        2,144 x 2,640 um,
                                                                         1,383.36 x 1,874.88 um
   hold cells                                    765, 1.83%              738, 1.76%
   power, functional workload                    24.92 mW                25.11 mW
   IR drop, functional                           0.138%                  0.138%
   chain lengths                                 575 to 591              575 to 591
   test coverage, collapsed                      98.64%                  98.65%
   patterns                                      2 flush, 1,738          2 flush, 1,791
                                                 capture, 2 reset        capture, 1 reset
   test time, data                               41.48 ms,               42.72 ms,
                                                 16,580,996 bits         17,075,692 bits
   mismatches, every pattern on the netlist      0 in 4,146,893 cycles   0 in 4,270,182 cycles
   DRC, LVS                                      0 markers, pass         0 markers, pass
   capacitance, worst pin                        met                     138.2 fF on a 64 fF
                                                                         pin (open)
   ============================================  ======================  ======================

The equivalence of the layout netlist with the RTL now holds test_mode at 0
alone (``note: compared only with test_mode = 0``) and passed, so it covers
scan_en at either level in function mode. The chain check found the scan
enable gate on every chain flop and on all 154 functional clock gates::

    check chains: 154 functional clock gates
    check chains: chain lengths 575 to 591, 2.78% apart
    check chains: pass

The bench, coverage (98.76% of lines, 97.92% of branches), mutants (29 of 30,
19 of 20 in control logic), gate-level simulation, IR drop, LVS and DRC with
the kit's extra rules passed. The timing simulation, the shift workload's
IR drop, the I/O supply analysis, the hand-off views and the clock report
ran after sign-off and are given in the README where they had finished.
