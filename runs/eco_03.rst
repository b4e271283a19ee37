The open clock trunk after the first ECO round, and an extract stage that stops
===============================================================================

In runs full24, full25 and full26 the first ECO round (``flow/eco.tcl`` from
8_route to 8_eco) left the clk_core trunk net clock_trunk_1 partly
unrouted, with no router error. Sign-off's extraction of 8_eco failed on it,
and the Makefile went on, because the extract stage ignored the verdict and
only tested that the SPEF files existed::

    FAIL  parasitics   0 of 3 items passed, 57 s
            fail slow_1p08V_125C: 1 of 39097 loaded nets have no or partial parasitics (unrouted or open?): clock_trunk_1
    make[1]: [Makefile:103: build/signoff/briar_vrc.8_eco/parasitics/fast_1p32V_m40C.spef] Error 1 (ignored)
    eco2: 8_eco.odb has 1 open nets clock_trunk_1

The second round then balanced clk_core on an extraction without that
segment and rerouted the net.

Cause
-----

The first round was rerun by hand from full25's 8_route at four threads.
It wrote an 8_eco byte for byte the same as full25's, with the same open.

No cell near the trunk moved or was added in that round, and its clock
balance added nothing (``eco: clk_core needs no delay``). The loss comes
from the router:

#. clock_trunk_1 carries the ``clock_trunk`` rule, so its Metal4 and Metal5
   are 0.4 um wide. The router stores them with explicit 0.2 um line-end
   extensions.
#. Reading a routed wire back, the router takes the layer's own width but
   keeps the extension, so the trunk's Metal4 reads as a 0.2 um wire with
   0.2 um ends. At a jog near (487.0, 1194.1) um that leaves a notch. One
   pass of the router on the unchanged 8_route reports it::

       violation type: Metal Spacing
           srcs: net:clock_trunk_1
           bbox = (486.8200, 1193.8600) - (487.1000, 1194.2600) on Layer Metal4

   The wire in the database fills that corner.
#. The first repair pass of the reroute rips the trunk up around the
   marker. The reproduction and the later fixed run differ by exactly this
   marker in passes 0 to 2 (5,273, 1,368 and 1,298 against 5,272, 1,367 and
   1,297). From pass 3 on, wire length and via count differ by about 1 um
   and 2 vias.
#. The rerouted piece climbs to Metal4 at (486.24, 1168.86) um and meets the
   old end at the Via4 at (486.24, 1212.12) um. It is written as one point
   with a 200 nm extension and no end point. The whole 43 um of Metal4
   between the two vias is lost, and both vias stay.

Only the four ``clock_trunk`` nets routed on Metal4 and Metal5 carry these
extensions. Every open left by an ECO round so far was one of them:
clock_trunk_1 in tw22, full24, full24r, full25 and full26, and
spi_clock_trunk_0 in trial20.

Fix
---

``plain_rule_ends`` (``flow/load.tcl``) rewrites every extension of a rule
wire that equals half its rule width as a plain point. Under the rule a
plain point gets the same extension, so the shapes do not change: on
8_route the shapes of all 362 rule nets come out the same. Every reroute
calls it before each detailed_route, in the ECO rounds and in the antenna
rounds of the routing stage.

A rerun of the first round with the fix, from full25's 8_route at four
threads:

=====================================  ==================  ==================
figure                                 before the fix      with the fix
=====================================  ==================  ==================
open nets in 8_eco (list_opens)        1 (clock_trunk_1)   0
sign-off parasitics check on 8_eco     0 of 3              3 of 3
router markers on the unchanged        895                 894
8_route, one pass
worst setup slack on 8_eco's           +0.2072 ns          +0.2072 ns
extraction
worst hold slack on 8_eco's            -5.0615 ns          -5.0811 ns
extraction (dose_valid, cut from
this two-corner session)
=====================================  ==================  ==================

The hold figure is the dose_valid output, which the ECO's two-corner
session leaves to the single-corner sessions. It reads -5.08 ns on 8_route
too, and it read shorter before the fix because the open trunk carried
0.02 pF instead of 0.05 pF. The trunk nets keep 8_route's shapes, and the
round took the same cells and antenna rounds and ended with 0 violations.

Not done in that rerun: the later rounds and the finish stage, which the
full run of the next release covers. The router still reads rule wires at
the layer's default width, so it may see less spacing beside the trunks than
there is. The writer fault is avoided, not repaired in the tool.

The extract stage stops
-----------------------

The extract stage now keeps sign-off's output and stops unless it reads
``PASS  parasitics``, so no round balances or repairs from a partial
extraction. It was run on a bad input: full25's 8_route with the wire of one
net, u_core/u_edge_port/u_fifo/_0988_, destroyed in a copy::

    make -o build/briar_vrc/8_route.odb build/signoff/briar_vrc.8_route/parasitics/fast_1p32V_m40C.spef NUM_CORES=2
    FAIL  parasitics   0 of 3 items passed, 128 s
            fail slow_1p08V_125C: 1 of 39001 loaded nets have no or partial parasitics (unrouted or open?): u_core/u_edge_port/u_fifo/_0988_
    make: *** [Makefile:102: build/signoff/briar_vrc.8_route/parasitics/fast_1p32V_m40C.spef] Error 1
    make: *** Deleting file 'build/signoff/briar_vrc.8_route/parasitics/fast_1p32V_m40C.spef'

The stage stopped and removed its target, so a later make runs it again.
