Release 1.0: run full25 from an empty build folder, the release bars and the routing check again
=================================================================================================

Run full25 is release 1.0. It is ``make signoff NUM_CORES=7`` in a fresh
clone of commit ``f781ccf`` with ``build/`` linked to an empty folder. Its
flow inputs are those of full24 up to the second ECO round and those of
full24r after it (``runs/signoff_09.rst``).

Run full25
----------

The run took 2 h 25 min of wall time. Synthesis started at 07:40 and the
routed database was written at 08:13. The final database followed at 09:10,
the GDS at 09:17 and the verdict at 10:04. The run repeated the earlier ones
byte for byte:

* Its routed DEF has the same MD5 (``9c8e58c2...``) as full22's, tw22's and
  full24's.
* The hold cells that its two ECO rounds and its function-mode session
  added, listed in ``hold_buffers_eco.txt``, ``hold_buffers_eco2.txt`` and
  ``hold_buffers_eco_func.txt``, match full24r's.
* Its final DEF (``acb40927...``) and final netlist (``4bed9eec...``) are the
  same files as full24r's.

The .odb and GDS files differ only in stored paths and time stamps. Their
hashes in sign-off's report differ for that reason.

As in full24, the ECO's first round left the clk_core trunk net
clock_trunk_1, between the second and third trunk repeaters, partly
unrouted. Extracting that round's output failed on this net alone. The
second round found the net and rerouted it::

    FAIL  parasitics   0 of 3 items passed, 57 s
            fail slow_1p08V_125C: 1 of 39097 loaded nets have no or partial parasitics (unrouted or open?): clock_trunk_1
    eco2: 8_eco.odb has 1 open nets clock_trunk_1

The second round balanced the clock on that extraction. Every clk_core sink
lies below this trunk net, so the missing segment delays all sinks equally
and does not change the skew that the balance works from. Its plan and the
single chain it added are the same as full24's::

    eco2: clk_core 4036 sinks, latest 3.306 ns, earliest 2.809 ns, skew 0.498 ns, floor 2.856 ns, ceiling 3.256 ns
    eco2: clk_core ahead of clkbuf_0_u_core\/clk_group\[3\], planned 0.100 ns, added 0.087 ns

Sign-off's own extraction of the final database has parasitics on every
loaded net (parasitics, 3 of 3), and the routing check finds no open.

Every project script passed:

* four-state
* the floorplan and scan targets (49 of 49)
* chains
* hold area (1.94%)
* route layers
* the shift simulation (8 of 8 chains, bit for bit)
* shift IR
* the hand-off views
* the clock report, in func and in every shift group

The sign-off command ended::

    SIGNOFF OPEN briar_vrc (not signed off): 28 passed; open: routing;
    not applicable: lock, frozen, rebuilt, levels, faults
    figures: ... setup_slack_ns=0.20721 hold_slack_ns=0.02111 timed_endpoints=42199
    exceptions=35 excepted_endpoints=18654 ...

The record check passed, 17 of 17, against the record renewed from
full24r. The lock check is not applicable in a clone outside the project's
work area. The locked files were compared in the project's own checkout by
``signoff lock`` (LOCK PASS). Every figure is the same as full24r's:

==========================================  ===========================
figure                                      full25 (f781ccf)
==========================================  ===========================
setup, func, slow / typical / fast          +0.207 / +1.744 / +2.605 ns
setup, shift and capture, slow              +0.746 ns
hold, func, slow / typical / fast           +0.211 / +0.127 / +0.060 ns
hold, shift / capture, fast                 +0.021 / +0.053 ns
clk_core insertion, skew (func, slow)       3.350, 0.468 ns
spi_sclk, edge_clk skew                     0.539, 0.230 ns
shift groups 0 to 3, skew                   0.251, 0.468, 0.227, 0.323 ns
shift groups 0 to 3, insertion              3.184, 3.350, 3.271, 3.300 ns
worst clock-pin slew, typical               76.4 ps
hold cells                                  795, 1.94%
cell area, utilization                      651,923 um2, 53.7%
wire length                                 2,071,663 um
power, IR drop (functional)                 24.94 mW, 0.127%
shift IR at 1.25 x power                    0.182% VDD / 0.121% VSS (30.34 mW)
chains, group shares                        575 to 591 flops, 24.69 to 25.35%
DRC, LVS                                    0 markers, pass
mutants (sign-off draw)                     29 of 30, 19 of 20
coverage                                    98.76% of lines, 97.92% of branches
==========================================  ===========================

The record run
--------------

``signoff run signoff/briar_vrc.toml --record`` was run with its own
``--out`` in a second clone at ``f781ccf``, on full25's build folder, at
seven threads. It ran every check again and wrote ``runs/signoff.csv`` from
full25's figures. It ended::

    PASS  drc          3 of 3 items passed, 2222 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN briar_vrc (not signed off): 27 passed; open: routing;
    not applicable: lock, frozen, rebuilt, levels, faults, record

The file it wrote is byte for byte the committed ``runs/signoff.csv``, which
was renewed from full24r. The record therefore stands as committed at
``f781ccf``, and it now rests on full25's figures as well.

The release bars
----------------

``signoff run signoff/briar_vrc.toml --release`` was run with its own
``--out`` in a third clone at ``f781ccf``, on full25's build folder, at
seven threads. It ended::

    FAIL  routing      5 of 6 items passed, 605 s
            fail top_layer: 47 nets above Metal5: clk_core on TopMetal2 at 424.000 105.000 um, ...
    PASS  drc          3 of 3 items passed, 1163 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL briar_vrc (not signed off): 28 passed; failed: routing;
    not applicable: lock, frozen, rebuilt, levels, faults

Every other check passed, the record among them. The release left out the
kit's extra DRC rules. Full25's own sign-off ran them, and DRC found 0
markers.

At a release a tool row cannot stay open, so the routing layer check fails
there.

The routing check on signoff 1.6d again
---------------------------------------

The routing check was run alone on full24r's database (``signoff run
--only routing``, with its own ``--out``), and again in full25's sign-off.
The database is the same as full25's. Both runs ended the same way::

    OPEN  routing      5 of 6 items passed, 113 s
            fail top_layer: 47 nets above Metal5: clk_core on TopMetal2 at 424.000 105.000 um,
            dose_clk on TopMetal2 at 2039.000 1112.000 um, ... and 42 more

The 47 items are the TopMetal2 pins of the bond pads, one for each port. The
command's own description of the routing limit says that ports count too. A
chip with pads has its ports on the pads' top metal, so the limit of Metal5
cannot be met by any padded layout. It stays open as a tool row.

``make route_layers`` stands in for it. It checks every signal wire and via
of the final DEF, and in full25 it found none above Metal5::

    ROUTE LAYERS PASS
