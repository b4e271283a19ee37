TopMetal2 space beside the core ring (TM2.bR)
=============================================

The kit's layout rules ask, in rule TM2.bR of the TopMetal2 section, for
5.0 um of space beside a TopMetal2 line wider than 5.0 um wherever the two
lines run side by side for more than 50.0 um. The kit marks the rule as
recommended, and the sign-off command's DRC runs the kit's deck without its
recommended rules, so sign-off never reported it.

Release 1.6 (commit ``d4964af``) breaks it on the core ring. Its VDD and VSS
rings are 10 um wide and were drawn 3 um apart, and on the north and south
sides both run on TopMetal2 over 1,415.36 um. That gives two spaces of 3.0
um where the rule asks 5.0 um, centred at (1071.84, 364.28) um and
(1071.84, 2274.16) um. The east and west sides are on TopMetal1, which has
no such rule.

Change
------

Commit ``71d00e4`` draws the rings 5 um apart on both top metals
(``flow/pdn.tcl``), so the outer VDD ring moves 2 um outwards and the pad
straps follow it. It adds the project's check of the rule,
``flow/tm2_wide_space.drc``, which sign-off runs as an own deck
(``[decks] own`` in ``signoff/briar_vrc.toml``). ``make
tm2_wide_space_cases`` runs the check on the 13 cases of
``tests/cases/tm2_wide_space.json``, in ``make ci``.

The check is transparent. With KLayout's default shielding the same
separation gives no marker on the case ``ring_sides_3um`` (two 10 um lines
3 um apart over 1,400 um), because the coincident edges of a wide line and
its own wide part shield the space between two wide lines, and the case run
then fails. Transparent, each such space is found from both sides, so the
markers are the merged spaces.

Power grid stage streams
------------------------

Both streams were written by ``flow/gds.py`` from the DEF of the power grid
stage (``3_pdn.odb``) of one synthesis of commit ``0021ff6``, whose flow
and RTL equal release 1.6's: once with ``flow/pdn.tcl`` as in release 1.6
and once with the change of ``71d00e4``. Neither holds placed cells. The own deck, run as sign-off runs it
(``klayout -b -r flow/tm2_wide_space.drc`` with input, top cell and
report), gave:

.. table:: TM2.bR on the power grid stage

   ==============================  ==========================================
   stream                          TM2.bR markers
   ==============================  ==========================================
   rings 3 um apart (release 1.6)  2: (364.16, 362.78) to (1779.52, 365.78)
                                   and (364.16, 2272.66) to (1779.52,
                                   2275.66) um
   rings 5 um apart (71d00e4)      0
   ==============================  ==========================================

The kit's own deck, ``run_drc.py --table=topmetal2`` with its recommended
rules on, gave no TM2.bR marker on the 3 um stream, in deep and in flat
mode. Its check is the shielded separation. On the 5 um stream the kit's
tables topmetal1, topmetal2 and topvia2 gave no marker.

The database after the change keeps the rings 5.0 um apart: VDD from
350.78 to 360.78 um and VSS from 365.78 to 375.78 um on the south side, and
VSS from 2262.66 to 2272.66 um and VDD from 2277.66 to 2287.66 um on the
north side.

The change moves the ring only. Sign-off of ``71d00e4`` from a clean
checkout is run full37 (``runs/signoff_20.rst``).
