Run full37: the core rings 5 um apart, release 1.7
==================================================

Run full37 is ``make signoff NUM_CORES=7`` in a fresh clone of commit
``71d00e4`` with an empty build folder, started at 15:06. Commit
``71d00e4`` draws the VDD and VSS core rings 5 um apart for the kit's
recommended rule TM2.bR, and adds the project's check of that rule as an own
deck of sign-off (``runs/drc_01.rst``). Nothing was copied into its build
folder.

The routed chip differs from full36's: the ECO ends with 733 hold cells
where full36 had 738, and the figures below differ. What in the moved ring
changed the router's course was not traced. The flow reached the GDS at
20:05, five hours after the start, where full36 took about two.

TM2.bR
------

Sign-off ran ``flow/tm2_wide_space.drc`` on full37's GDS as the item
``own/tm2_wide_space``, which passed with no marker. The same script, run
alone on that GDS, wrote a report with no item, and the kit's deck with its
recommended rules (``run_drc.py --table=topmetal2``) gave no TM2.bR marker.

Sign-off and the record
-----------------------

Make's own sign-off run (``build/signoff/briar_vrc``) passed 28 checks and
failed the record check on one figure::

    PASS  drc          4 of 4 items passed, 4022 s
    FAIL  record       16 of 17 items passed, 0 s
            fail excepted_endpoints: 18818, recorded as 18792 (within 0.02)
    SIGNOFF FAIL briar_vrc (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

The record then held release 1.6's figures (run full35). For the counts of
exceptions and excepted endpoints the item's bound is 0.02, so any change in
them fails until it is recorded, while the other figures get 2% (of the
period, for the slacks).

The growth was read before the record was renewed. The constraints, the
RTL and the chain order are the same as release 1.6's (full37's scan stage
wrote ``scan/chains.txt`` without a difference), and the 35 exceptions are
the same, so the 26 new excepted endpoints come from the routed netlist.
``scripts/exception_table.py`` on full37's final database counts the same
18,818. Set beside the specification's earlier table, from run full30, it
moves only two kinds of endpoint: the pad or diode pins under an exception
rose from 70 to 133 (33 on the reset net's exception, where full30 had 6),
and the SCD pins fell from 107 to 97 with the chain order that release 1.6
already had. The diode pins are the antenna diodes that routing placed on
the nets of rst_n and the other bounded ports, and an exception that reaches
such a net reaches its diodes too. Full36's database was gone, so the 26
endpoints were not listed one by one.

``signoff run signoff/briar_vrc.toml --record`` on full37's build, with its
own output folder, passed the same 28 checks with the same figures and
wrote ``runs/signoff.csv``. Its record check failed only because the
pending row ``briar_vrc:record:excepted_endpoints`` had nothing left under
it::

    fail pending/excepted_endpoints: nothing fails under the pending row briar_vrc:record:excepted_endpoints: remove the row
    note: 15 figures were written to runs/signoff.csv, not compared

Commit ``be037d4`` carries that record, removes the row and regenerates the
exception table of the specification from full37.

Sign-off at be037d4
-------------------

Commit ``be037d4`` changes no flow input of ``71d00e4``: every content stamp
of the build matched, so ``make signoff NUM_CORES=8 SIGNOFF_JOBS=9`` in
full37's clone, checked out at ``be037d4``, rebuilt no stage and ran the
project's scripts, the sign-off and the hand-off again. It ended::

    PASS  drc          4 of 4 items passed, 3828 s
    PASS  record       17 of 17 items passed, 0 s
    make signoff: the project's scripts passed; the sign-off verdict follows
    SIGNOFF PASS briar_vrc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Its 110 figures equal those of the ``--record`` run, except the bench's
simulation time. The release bars (``signoff run --release``, output folder
``build/signoff/briar_vrc.release``), run at ``be037d4`` on the same build,
ended ``SIGNOFF PASS briar_vrc: 29 passed``, with the same figures. They
leave out the kit's extra DRC rules on a chip of over 10,000 cells, which
the sign-off runs above ran.

.. table:: Runs full36 and full37, from sign-off's figures

   ============================================  ======================  ======================
   figure                                        full36 (release 1.6)    full37 (release 1.7)
   ============================================  ======================  ======================
   sign-off verdict                              PASS                    FAIL on the record at
                                                                         ``71d00e4``, PASS at
                                                                         ``be037d4``
   setup, func, slow, typical, fast              +0.083, +3.053,         +0.242, +2.920,
                                                 +3.460 ns               +3.366 ns
   setup, shift and capture, slow                +0.338 ns               +0.832 ns
   hold, func, slow, typical, fast               +0.230, +0.119,         +0.170, +0.102,
                                                 +0.052 ns               +0.050 ns
   hold, shift and capture, fast                 +0.052 ns               +0.050 ns
   cell area, standard cells                     666,077 um2             666,048 um2
   hold cells (``make hold_area``)               738, 1.76%              733, 1.75%
   wire length                                   2,097,990 um            2,074,819 um
   power, functional workload                    25.11 mW                25.09 mW
   static IR drop, functional workload           0.138%                  0.140%
   clock-pin slew, typical                       48.4 ps                 47.4 ps
   timed endpoints, excepted endpoints           42,276, 18,792          42,289, 18,818
   clk_core insertion, skew                      3.199, 0.377 ns         3.178, 0.366 ns
   shift group skew, 0 to 3                      0.253, 0.183, 0.150,    0.269, 0.184, 0.147,
                                                 0.580 ns                0.589 ns
   test coverage, collapsed                      98.65%                  98.65%
   patterns                                      1,791 capture, 1 reset  1,791 capture, 1 reset
   mismatches, every pattern on the netlist      0 in 4,270,182 cycles   0 in 4,270,182 cycles
   DRC (863 rules and density), LVS              0 markers, pass         0 markers, pass
   TM2.bR (own deck)                             2 markers (power grid   0 markers
                                                 stage, ``drc_01``)
   ============================================  ======================  ======================

Project scripts
---------------

In full37 at ``71d00e4``, before sign-off, the four-state run, the
floorplan and scan targets (49 passed), the chain check (chains of 575 to
591 flops, 2.78% apart; group shares 24.69 to 25.35%), the hold area, the
route layers (``ROUTE LAYERS PASS``), the shift simulation (8 of 8 chains),
the ATPG (98.65% of collapsed faults, 1,794 patterns) and the simulation of
every pattern (0 mismatches) passed. After sign-off these passed:

* the shift IR drop on sign-off's slow extraction (``SHIFT IR PASS``),
  0.167% on VDD and 0.163% on VSS at 1.25 times 30.40 mW, where full36 gave
  0.165% and 0.164% at 1.25 times 30.44 mW
* the timing simulation of the flush, the reset pattern and the first eight
  capture patterns at the slow and fast corners (``TIMING PASS``)
* the I/O supply analysis (``IO SUPPLY PASS``), with the same figures as
  full36: ring drops of 0.175 mV and 0.304 mV, and 1.30 nH per I/O supply
  pin at the fast corner (the pending row io_bounce)
* the hand-off views, with 759 spare gates and flops in 69 groups (1.94% of
  the 39,112 other standard cells)
* the clock report in both modes on the extracted chip, with the figures in
  the table above; spi_sclk's skew is 0.566 ns and the clk_core trunk
  measures 0.30 ns/mm

The first I/O supply analysis was cut off before it ended. It, the hand-off
views and the clock report then ran on the same build at ``8fd3133``, which
changes only documents and comments, and ran once more in the sign-off at
``be037d4`` with the same results. There the simulation of every pattern
ran in 8 chunks on 8 jobs, 4,272,555 cycles with 0 mismatches, where 7 jobs
had given 4,270,182 cycles; each chunk starts with its own set-up.

``make fault_check``, which ``make signoff`` does not run, drew 300 faults
from full37's fault list with seed 2024 and injected each alone into the
netlist simulation::

    DS by reset patterns: 50 injected, 50 mismatched
    DS by capture patterns: 100 injected, 100 mismatched
    DI by flush patterns: 50 injected, 50 mismatched
    AU: 4 injected, 0 mismatched
    UU: 35 injected, 0 mismatched
    TI: 13 injected, 0 mismatched
    BL: 39 injected, 0 mismatched
    RE: 9 injected, 0 mismatched
    FAULT INJECTION PASS
