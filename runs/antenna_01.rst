Antenna ratios with the stricter deck
=====================================

Run ``antenna_01``: the kit's KLayout antenna deck, in a run-time copy that
judges each metal layer's cumulative ratio without the protection of a
diode that the net only reaches on a higher layer, on the final GDS of run
full12 (commit ``35dfab2``). The sign-off command's antenna check and the
router's own check both pass on this chip. The kit's deck as installed,
run on the same GDS, reported no item (10 minutes). The copy is made by the
edit that the sign-off command's closing guide gives for IHP SG13G2, and is
not part of the repository.

::

    klayout -b -r strict.drc -rd input=build/briar_vrc/final.gds -rd topcell=briar_vrc \
        -rd report=full12_antenna.lyrdb

It took 11 minutes on one core and reported two nets, each at two gates
inside u_seg_hi, as the same item on Metal4 and every layer above it.

=================  =====================  ====================  ===========================
u_seg_hi pin       net                    cumulative ratio      largest part
=================  =====================  ====================  ===========================
A_DIN[29]          u_core/u_seg_hi/       201.66 (limit 200)    Metal3 142.7, Metal4 32.5
                   net6402
A_DIN[24]          u_core/u_seg_hi/       201.52 (limit 200)    Metal3 179.4, Metal2 18.0
                   net3061
=================  =====================  ====================  ===========================

Neither net has wire above Metal4, so the ratio is that of the complete net,
and the gate area is the macro's own, read from its GDS. The closing guide
states that in this copy of the deck a ratio up to 220 may stand, because
it takes no credit for the driver's diffusion. Both nets are under 1% over
200, and no change was made.
