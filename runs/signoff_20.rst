Run full37: the core rings 5 um apart, from an empty build folder
=================================================================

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

Sign-off
--------

Make's own sign-off run (``build/signoff/briar_vrc``) passed 28 checks and
failed the record check on one figure::

    PASS  drc          4 of 4 items passed, 4022 s
    FAIL  record       16 of 17 items passed, 0 s
            fail excepted_endpoints: 18818, recorded as 18792 (within 0.02)
    SIGNOFF FAIL briar_vrc (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

The check's own summary speaks of figures within 2% of
``runs/signoff.csv``, and 18,818 is 0.14% over 18,792, but the item's message
gives 0.02 as its bound. The record of ``runs/signoff.csv`` is release 1.6's
(run full35). ``scripts/exception_table.py`` on full37's final database
counts the same 18,818. Its table, set beside the one in the specification,
which comes from run full30, shows where the counts moved: summed over the
exceptions' rows, the pad or diode pins under an exception rose from 70 to
133 (33 on the reset net's exception, where full30 had 6) and the SCD pins
fell from 107 to 97, with D, reset and memory pins unchanged. So the
excepted endpoints grow with the antenna diodes that full37's routing
added. Full36's database was not at hand, so the 26 endpoints over release
1.6 were not listed one by one. The record has not been renewed from
full37, so release 1.6 stays the signed-off release, and the miss is the
pending row ``briar_vrc:record:excepted_endpoints``.

.. table:: Runs full36 and full37, from sign-off's figures

   ============================================  ======================  ======================
   figure                                        full36 (release 1.6)    full37 (``71d00e4``)
   ============================================  ======================  ======================
   sign-off verdict                              PASS                    FAIL (record)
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
   test coverage, collapsed                      98.65%                  98.65%
   patterns                                      1,791 capture, 1 reset  1,791 capture, 1 reset
   mismatches, every pattern on the netlist      0 in 4,270,182 cycles   0 in 4,270,182 cycles
   DRC (863 rules and density), LVS              0 markers, pass         0 markers, pass
   TM2.bR (own deck)                             2 markers (power grid   0 markers
                                                 stage, ``drc_01``)
   ============================================  ======================  ======================

Project scripts
---------------

Before sign-off, the four-state run, the floorplan and scan targets, the
chain check (chains of 575 to 591 flops, 2.78% apart; group shares 24.69
to 25.35%), the hold area, the route layers (``ROUTE LAYERS PASS``), the
shift simulation, the ATPG and the simulation of every pattern (0
mismatches) passed. After sign-off, the shift IR drop on sign-off's
slow extraction passed (``SHIFT IR PASS``): 0.167% on VDD and 0.163% on
VSS at 1.25 times 30.40 mW, where full36 gave 0.165% and 0.164% at 1.25
times 30.44 mW. The timing simulation, the I/O supply analysis, the
hand-off views and the clock report had not ended when this record was
written, and ``make signoff`` cannot end in a pass, since the verdict is
SIGNOFF FAIL.
