Flow stops on bad inputs
========================

Run ``flow_checks_01``: the flow through placement and the CI checks on it,
each given one bad input, in scratch copies of the repository at commit
``8c38a43`` with the stage databases of a placed build. CI must fail on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro
and an unconnected supply. Before this run only the SDC cases had been seen
to fail, and none of it was recorded.

Two of the four classes are caught by the early sign-off run that CI makes
on the placed database, one by the macro placer in the floorplan stage, and
the fourth was not caught at all.

============================================  ===================================  =====================================
bad input                                     caught by                            result
============================================  ===================================  =====================================
``set_output_delay`` of spi_miso removed      ``signoff run --early`` (CI)         SIGNOFF FAIL, ``constrained``
from ``constraints/func.sdc``
``set_input_delay`` on ``no_such_port``       ``signoff run --early`` (CI)         SIGNOFF FAIL, ``sdc``
added to ``constraints/func.sdc``
u_bin placed onto u_seg_hi                    floorplan stage, ``place_macro``     stage stopped, MPL-0041
u_bin placed 100 um west of the core          floorplan stage, ``place_macro``     stage stopped, MPL-0034
the VDDARRAY! rule removed from               nothing before this run              warning only, database saved
``flow/pdn.tcl``
============================================  ===================================  =====================================

::

    fail output_delay/func: 1 outputs have no set_output_delay: spi_miso
    fail read/func: constraints/func.sdc:82: port 'no_such_port' not found
    [ERROR MPL-0041] Couldn't place u_core/u_bin/u_macro. Found overlap with other macros: u_core/u_seg_hi/u_macro.
    [ERROR MPL-0034] Cannot place u_core/u_bin/u_macro at (279.84, 1614.06) (696.48, 1732.84), outside of the core ...
    [WARNING PDN-0189] Supply pin u_core/u_ael_a/u_macro/VDDARRAY! is not connected to any net.

Unconnected supplies
--------------------

With the VDDARRAY! rule removed, pdngen warned for each of the seven
memories, ``check_power_grid`` still reported every shape of VDD and VSS
connected (it follows the nets' shapes, and the pins had no net), and the
stage saved ``3_pdn.odb``. A search of the placed database of the kept flow
then found 6,798 supply pins without a net: the 3,399 buffers that
``repair_design`` adds in detailed placement. Later stages run
``global_connect`` before they route, so the routed and final databases had
none (checked on run full12's ``8_eco_capture.odb`` and ``final.odb``), but
the placed database that CI judges did.

Commit ``48827f0`` adds ``check_supply_pins`` (``flow/load.tcl``), which stops
a stage on any supply pin without a net, to the power grid, detailed
placement and final stages, and runs ``global_connect`` after the repair in
detailed placement. Seen failing, then passing::

    Error: pdn_e1.tcl, 16 pdn: 7 supply pins have no net, among them u_core/u_ael_a/u_macro/VDDARRAY! ...
    Error: dp_e1b.tcl, 65 detail place: 6798 supply pins have no net, among them u_core/u_sort_array/fanout2943/VDD ...
    pdn: every supply pin has a net
    detail place: every supply pin has a net

Floorplan and scan target check
-------------------------------

``scripts/check_targets.py`` (``make check`` in CI) had not been seen to fail.
It was run on seven edited copies of the placed design's facts. Each failed
on the item that was changed, and on nothing else.

=====================================  ====================================================================
edit                                   failed item
=====================================  ====================================================================
u_row_b orientation R0                 u_row_b orientation: R0 (planned MX, never rotated)
3 cells in u_bin's halo                u_bin halo: 3 cells within 20 um
dose_clk on the west side              east pads: 20 ports, off side: ['dose_clk']
routing layers up to TopMetal1         signal routing layers: Metal2 to TopMetal1
40 flops moved from group 0 to 3       group 0 share: 24.11%, group 3 share: 26.21%
cell area 1.2 times                    core utilization after placement: 54.3% (at most 53.0%)
scan_groups removed                    facts readable: KeyError: 'scan_groups'
=====================================  ====================================================================

A cell area 1.1 times the real one passed, at 52.2%, which is within the
limit.

Memories inside the core and clear of each other
------------------------------------------------

A memory placed 6 um from another, inside its halo but not overlapping it,
went through the floorplan stage, because the halo keeps only standard
cells away, and no check held memories apart. The target check now also
requires every memory to lie inside the core and to keep at least the 20 um
halo from every other memory. Its first run on the kept flow's placed
design failed on the real floorplan::

    FAIL  u_ael_b inside the core: box 1526.82 2063.88 1763.62 2255.22

The core ends at x = 1763.52 um. The floorplan asks for u_ael_b flush with
the east edge, on the site grid, and ``place_macro`` then moved it 0.42 um
east to align its pins with the tracks (MPL-0002 reports that it could
align only 3 of 106), so the memory stood 0.1 um past the core, inside the
gap to the core ring. Neither the flow nor sign-off's macro check had
reported it.

The floorplan's ``place_memory`` now moves a memory that ends up outside
the core back in by whole sites and rows, which keeps its pins on the
tracks that ``place_macro`` chose, and stops the stage if it is still
outside::

    floorplan: moved u_core/u_ael_b/u_macro by -0.48 um in x and 0.00 um in y to keep it inside the core

u_ael_b now spans x = 1526.34 to 1763.14 um, 39.20 um from u_ael_a.

On edited copies of the new placed design's facts the two new items failed
as they should, and the new placed design passed all 49 items::

    FAIL  u_bin clear of other memories: 5.96 um to u_seg_hi (at least the 20 um halo)
    FAIL  u_ael_b inside the core: box 1526.82 2063.88 1763.62 2255.22
    check: 49 passed, 0 failed

Moving u_ael_b changes the layout, so the kept flow's figures are measured
again by a full run from an empty build folder.
