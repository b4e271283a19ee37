Run full36: release 1.6 from an empty build folder
==================================================

Release 1.6 (commit ``d4964af``) had passed sign-off only on run full35's
build, which reused the stages up to routing from run full34 at commit
``032b669`` (``runs/signoff_18.rst``). The requirements call a design signed
off when ``make signoff`` from a clean checkout gives SIGNOFF PASS and the
project's scripts pass, so run full36 repeats the build from nothing.

Run full36 is ``make signoff NUM_CORES=7`` in a fresh clone of ``d4964af``
with an empty build folder, from 02:05 to 05:37. Nothing was copied into
its build folder.

Repeat of full35
----------------

The routed DEF equals full34's, and the final DEF and final netlist equal
full35's, byte for byte (``cmp``). The ATPG wrote the same patterns and the
same undetected list, and the coverage report differs only in its run
times::

    done: 1791 capture and 1 reset patterns, test coverage 98.65 % of collapsed faults
    total: 7 of 7 chunks passed, 0 mismatches, 4270182 cycles in 40.901 s on 7 jobs (104402 cycles/s), 129 s in all

The ECO rounds logged the read flops held at their size, as in full35::

    eco: 256 memory read flops held at their size

Sign-off
--------

Make's own sign-off run (``build/signoff/briar_vrc``) passed every check,
with DRC running the kit's 863 KLayout rules and density::

    PASS  electrical   28 of 28 items passed, 249 s
    PASS  lvs          26 of 26 items passed, 1317 s
    PASS  drc          3 of 3 items passed, 2299 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS briar_vrc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every one of its 110 figures equals the figure of the sign-off run at
``d4964af`` on full35's build, except the bench's simulation time (27.5 s
against 17.3 s). The release bars (``signoff run --release``, output
folder ``build/signoff/briar_vrc.release``), run beside the project's
scripts, ended the same way.

.. table:: Runs full35 and full36

   ============================================  ======================  ======================
   figure                                        full35 (resumed)        full36 (empty build)
   ============================================  ======================  ======================
   make's own sign-off verdict                   FAIL (stale pending     PASS
                                                 rows)
   setup, func, slow, typical, fast              +0.083, +3.053,         +0.083, +3.053,
                                                 +3.460 ns               +3.460 ns
   setup, shift and capture, slow                +0.338 ns               +0.338 ns
   hold, func, slow, typical, fast               +0.230, +0.119,         +0.230, +0.119,
                                                 +0.052 ns               +0.052 ns
   hold, shift and capture, fast                 +0.052 ns               +0.052 ns
   cell area, standard cells                     666,077 um2             666,077 um2
   power, functional workload                    25.11 mW                25.11 mW
   test coverage, collapsed                      98.65%                  98.65%
   mismatches, every pattern on the netlist      0 in 4,270,182 cycles   0 in 4,270,182 cycles
   DRC, LVS                                      0 markers, pass         0 markers, pass
   ============================================  ======================  ======================

Project scripts
---------------

Every project script that ``make signoff`` runs passed, with the same
figures as in full35:

* four-state run, floorplan and scan targets (49 passed), chain check,
  hold area (1.76%), route layers and shift simulation (8 of 8 chains)
* ATPG and the simulation of every pattern (0 mismatches)
* shift IR drop, 0.165% on VDD and 0.164% on VSS at 1.25 times 30.44 mW
* timing simulation of the flush, the reset pattern and the first eight
  capture patterns at the slow and fast corners (``TIMING PASS``)
* I/O supply analysis (``IO SUPPLY PASS``), whose report differs from
  full35's only in the run name
* hand-off views (42 files), and the clock report in both modes::

    clock report: clk_core 4036 pins, insertion max 3.199 ns, min 2.502 ns, skew 0.377 ns
    clock report: shift_clk_g3 1186 pins, insertion max 3.403 ns, min 2.502 ns, skew 0.580 ns
    clock report: shift mode within limits
    make signoff: the project's scripts passed; the sign-off verdict follows
    SIGNOFF PASS briar_vrc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The hand-off views equal full35's except for run names, dates and run
times. The slow and typical Liberty models hold the same lines as full35's
in another order, since ``write_timing_model`` does not sort its arcs.
``make runs_pictures`` on full36's build drew the same layout pictures,
pixel for pixel (ImageMagick ``compare -metric AE`` reads 0), and the
pictures in ``runs/`` are now full36's.

Fault injection
---------------

``make fault_check`` is not part of ``make signoff``. It ran on full36's
build after make had ended, in 5,177 s on 7 jobs::

    DS by reset patterns: 50 injected, 50 mismatched
    DS by capture patterns: 100 injected, 100 mismatched
    DI by flush patterns: 50 injected, 50 mismatched
    AU: 4 injected, 0 mismatched
    UU: 35 injected, 0 mismatched
    TI: 13 injected, 0 mismatched
    BL: 39 injected, 0 mismatched
    RE: 9 injected, 0 mismatched
    FAULT INJECTION PASS
