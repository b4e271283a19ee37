Antenna repair of the routing stage with spare cells
====================================================

Trial t12, the first run of the flow with spare cells (the flow of commit
``56cfc18``), stopped in the routing stage. The stage repaired
antennas by up to three rounds of ``repair_antennas`` and a full reroute,
and the count of failing nets went down without reaching zero::

    detail route: antenna round 1, 25 nets
    [INFO GRT-0015] Inserted 36 diodes.
    detail route: antenna round 2, 3 nets
    [INFO GRT-0015] Inserted 3 diodes.
    detail route: antenna round 3, 2 nets
    [INFO GRT-0015] Inserted 2 diodes.
    detail route: 0 violations, 1 antenna nets, 0 unrouted nets
    Error: detail_route.tcl, 57 detail route: antenna or open nets remain

Release 1.0's placement had needed one round (21 nets, then none). With the
spare groups placed, three nets kept a violation through the first round.

Cause and fix
-------------

``repair_antennas`` judges the global route. A net whose detailed wire
differs from its global route can take a diode and still fail on the
detailed wires, which is what the ECO reroutes had shown in run full22. The
ECO's antenna rounds (``reroute_repairs``) had handled this since then: from
the second round on, each pin that the detailed check still reports gets
two diodes of its own beside its cell, and a net that comes back gets a
diode beside each of its inputs. The routing stage had kept the plain
loop.

Both now call one proc, ``repair_antenna_rounds`` in ``flow/load.tcl``, of
up to six checks, which also writes plain line ends on the rule wires before
each reroute (``runs/eco_03.rst``). The routing stage of trial t12 was run
again from its global route with it::

    detail route: antenna round 1, 25 nets: ...
    [INFO GRT-0015] Inserted 36 diodes.
    detail route: antenna round 2, 3 nets: u_core/u_sort_array/net2720 at u_core/u_sort_array/fanout2608/A,
    u_core/u_sort_array/net4762 at u_core/u_sort_array/fanout4761/A, u_core/u_edge_port/net5895 at u_core/u_edge_port/hold6282/A
    antenna diode detail_route_antenna_diode0 beside u_core/u_sort_array/fanout2608/A on u_core/u_sort_array/net2720
    ...
    detail route: 0 violations, 0 antenna nets, 0 unrouted nets

===================================  ====================  ====================
figure                               plain loop            escalating rounds
===================================  ====================  ====================
antenna nets left                    1                     0
rounds                               3 (limit)             2
diodes added after round 1           5                     15
routing violations                   0                     0
===================================  ====================  ====================

Round 2 placed two diodes at each of the three reported pins, and a diode
at each input of those three nets, which had all failed in round 1 already
(nine inputs). With
release 1.0's placement the stage takes the same first round as before and
never reaches the escalation.
