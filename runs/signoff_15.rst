Release 1.4: run full32 and the release bars
============================================

Release 1.4 adds the I/O supply analysis to release 1.3: the pad currents,
the static drop of the IOVDD and IOVSS ring, the east side's simultaneous
switching and the package and board requirement that follows. The RTL,
constraints and layout flow do not change. The analysis is described in
``runs/io_supply_01.rst``.

The release commit is ``d0168ce``, the only commit of code after release
1.3's ``72d94ca``: the three analysis scripts, the report that joins them,
``make io_supply`` in ``make signoff``, the I/O supply files among the
hand-off views, and the ring solver's cases in ``make ci``.

Run full32
----------

``make signoff NUM_CORES=7`` in a fresh clone of ``d0168ce`` with an empty
build folder, from 08:48 to 12:10. Run full33 (release 1.5) ran beside it
on the same machine.

The flow wrote the same routed DEF, final DEF and final netlist as runs
full30 and full31, byte for byte (sha256), and the ATPG wrote the same
patterns and fault list as full31. Sign-off passed every check, the record
at 17 of 17, and DRC with the kit's extra rules found no marker::

    PASS  lvs          26 of 26 items passed, 1080 s
    PASS  drc          3 of 3 items passed, 2154 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... setup_slack_ns=0.32808 hold_slack_ns=0.039959 ...
    SIGNOFF PASS briar_vrc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

After the timing simulation of the flush and the first eight capture
patterns passed at both corners, ``make io_supply`` read the final DEF,
sign-off's activity and the shift VCD, and wrote the same report as run
io31 line for line, apart from its run and commit::

    IOVDD: total 6.5569 mA, worst drop 0.1751 mV = 0.00486% of 3.6 V at u_pad_dose_data_14 (1914.0, 1778.0) um, limit 2.0%: PASS
    IOVSS: total 6.5569 mA, worst drop 0.3033 mV = 0.00842% of 3.6 V at u_pad_dose_data_13 (1914.0, 1694.0) um, limit 2.0%: PASS
      func/fast    1.30 nH
    IO SUPPLY PASS

The hand-off views were written with the two I/O supply files, and the
clock report passed in both modes::

    handoff views: 42 views present and listed in build/handoff/MANIFEST.txt
    make signoff: the project's scripts passed; the sign-off verdict follows
    SIGNOFF PASS briar_vrc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Release bars
------------

``signoff run signoff/briar_vrc.toml --release --out ../rel32-out -j 4`` in
full32's checkout on its build ended::

    SIGNOFF PASS briar_vrc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

As at the earlier releases, the release bars leave out the kit's extra DRC
rules on a chip of over 10,000 cells; full32's own sign-off ran them.

.. table:: Release 1.3 and release 1.4

   ============================================  ===================  ======================
   figure                                        full31 (72d94ca)     full32 (d0168ce)
   ============================================  ===================  ======================
   final DEF, final netlist                      reference            equal byte for byte
   setup, hold slack (sign-off)                  +0.328, +0.040 ns    +0.328, +0.040 ns
   test coverage, patterns                       96.79%, 1,763        equal
   ring drop, IOVDD and IOVSS, 1.25 x shift      not analysed         0.175 mV, 0.303 mV
   largest L per I/O supply pin, fast corner     not analysed         1.30 nH
   ============================================  ===================  ======================

CI (``.ci/run`` with an empty home in a fresh clone of ``d0168ce``) passed
in 13 minutes, with the ring solver's three cases among its steps.
