The second ECO round's antenna rounds that did not converge
===========================================================

In trial t12 (flow at ``5ec9cf5``) the second ECO round (``flow/eco.tcl``
from 8_eco to 8_eco2) rerouted its repairs and then failed antenna checks
in every round, on other nets each time, until it stopped after the sixth
check (``runs/signoff_12.rst``)::

    eco2: antenna round 1, 12 nets: ...
    eco2: antenna round 2, 4 nets: ...
    eco2: antenna round 3, 3 nets: ...
    eco2: antenna round 4, 3 nets: ...
    eco2: antenna round 5, 6 nets: ...
    eco2: antenna round 6, 4 nets: ...
    eco2: 0 violations, 4 antenna nets
    Error: eco.tcl, 161 eco2: routing or antenna faults remain

Release 1.1's second round (run full25) had needed one antenna round.

Cause
-----

The round's edits were small: 9 limit buffers, 1 hold cell and 8 cells
sized up, most of them in the channel between u_seg_hi and u_seg_lo. Yet
the legalization after them moved far more than those cells::

    total displacement       8138.2 u
    max displacement          361.7 u

against ``max displacement 26.8 u`` in full25's second round. A copy of the
round's session, stopped after the legalization and comparing every
cell's place with the one before it, found 363 cells moved. The farthest
were unchanged cells of the channel: the memories' tie cells
(u_core/u_seg_hi/u_macro_811, sg13g2_tielo, 361.7 um, from the channel
between u_seg_hi and u_seg_lo to the one between u_bin and u_seg_hi),
fanout buffers and gates of u_intersect, 298 to 362 um each. Their nets and
every net beside their old and new places were rerouted: the reroute began
at 4,763 markers, and each antenna round's diodes started the same push
again (``max displacement 511.7 u`` in round 2).

Two things together made the channel overflow:

* The legalizer is free to move every cell. When a new or grown cell
  lands on a full row, the cells in its way are pushed to the nearest free
  sites, and in this channel those lie outside it.
* Two spare groups (g05 and g13) were placed in the channel. Its rows,
  between the memories' halos, were 89.7% full in t12's first-round
  database, against 87.4% in full25's, which has no spares; the
  channel's west half was 93.0% full, against 91.7%.

Fix
---

Both causes are removed in commit ``c93110b``:

#. The ECO stages record every cell's master and place when they load the
   database (``record_placement`` in ``flow/load.tcl``), and each
   legalization in the ECO (``legalize_changed``, before the reroute and in
   each antenna round) locks the cells whose master and place are
   unchanged and places them again after it. Only added, sized or moved
   cells then move.
#. A spare group takes only the place of a logic cell 50 um or more from
   every memory (``flow/detail_place.tcl``), so no group lies in a channel
   between memories; those channels are 39 to 98 um wide. Leaving those
   tiles out dropped 10 of 53 groups on t12's placement, so the tiles are
   160 um instead of 200 um, with both cell counts scaled to the tile's
   area: 67 groups on t12's placement, and spare gates and flops about
   1.9% of the other standard cells. The specification's Spare cells
   section says so.

Before and after
----------------

The first fix alone was tried on a copy of t12's 8_eco and its sign-off
parasitics, with the spares still in the channel, at seven threads:

=====================================  ==========================  ============================
second ECO round on t12's 8_eco        free legalizer (t12)        unchanged cells held
=====================================  ==========================  ============================
cells moved by the first legalization  363                         15
largest move                           361.7 um (a tie cell)       194.4 um (a new limit buffer)
markers at the reroute's first pass    4,763                       1,150
antenna nets, check by check           12, 4, 3, 3, 6, 4           2, 1, 0
end                                    stopped, 4 antenna nets     8_eco2 written, 0 violations
time                                   171 minutes, cores shared   18 minutes
=====================================  ==========================  ============================

The session wrote::

    eco2: legalized with 39955 unchanged cells held in place
    eco2: antenna round 1, 2 nets: u_core/fill_write_addr\[6\] at u_core/u_row_buffers/_537_/B, ...
    eco2: antenna round 2, 1 nets: u_core/u_intersect/net3842 at u_core/u_intersect/fanout3842/A
    eco2: 0 violations, 0 antenna nets

That limit buffer moved 194 um because the channel had no free site near
its driver, which is the room that the second fix gives back.

Both fixes together, in runs full28 and full30 (``runs/signoff_13.rst``),
which wrote the same layout: the first round needed two antenna rounds
(28 nets, then 2, then none), and the second round none::

    eco2: legalized with 40241 unchanged cells held in place
    eco2: 0 violations, 0 antenna nets

Its legalization moved no cell by more than 56.4 um (``max displacement
56.4 u``), against 361.7 um in t12.
