Clock tree at the segment store through routing, and the clock balance on extracted wires (full22 to full24)
==============================================================================================================

Run full22 takes the clock tree stage of ``f3869e9`` (trial25 in
``runs/signoff_08.rst``) from an empty build folder, and trial tw22
continues trial25's own global route through the ECO with the first version
of the clock balance. Both were made in fresh clones with their own build
folders, at seven and eight threads.

Run full22: the channel entries through routing
------------------------------------------------

Commit ``4e1052a``, ``make signoff NUM_CORES=7`` from an empty build folder.
Global routing ended without overflow, at +0.07 ns of setup and +0.05 ns of
hold on its estimate, the same as trial25. The first ECO session read the
extraction of the routed chip as follows (the balance step of ``c419268``,
run on the same database afterwards)::

    eco_test: clk_core 4036 sinks, latest 3.279 ns, earliest 2.868 ns, skew 0.411 ns

full21's final chip measured 0.646 ns and 3.299 ns. The session then stopped on one antenna net::

    eco: antenna round 3, 2 nets: u_core/seg_rdata\[99\] at u_core/u_ingest/u_free_list/_136_/A, ...
    eco: antenna round 4, 1 nets: u_core/seg_rdata\[99\] at u_core/u_intersect/_1062_/B
    eco: 0 violations, 1 antenna nets
    Error: eco.tcl, 156 eco: routing or antenna faults remain

The memory read-data net seg_rdata[99] took two diodes beside the pin that
round 3 reported, and after the reroute failed at another of its pins. The
reroute now gives a net that is reported again a diode beside each of its
inputs, and allows six rounds (``844faca``). The first ECO session of
``844faca`` on full22's routed database went through::

    eco_test: antenna round 4, 1 nets: u_core/seg_rdata\[99\] at u_core/u_intersect/_1062_/B
    antenna diode eco_test_antenna_diode10 beside u_core/u_seg_hi/rdata\[33\]$_DFF_P_/SCD on u_core/seg_rdata\[99\]
    eco_test: 0 violations, 0 antenna nets

Trial tw22: the first clock balance
-----------------------------------

Trial25's global route, routed at eight threads, then the ECO of
``c419268``, whose balance step delayed the early subtrees of clk_core,
edge_clk and spi_sclk. The first round left clk_core alone (0.411 ns) and
gave spi_sclk one chain (0.541 ns, planned 0.441 ns). Its repair put a clock
buffer on two slow sinks of the record registers' clock, which made them the
latest, so the second round found clk_core at 0.562 ns and added two chains::

    eco2: clk_core 4036 sinks, latest 3.378 ns, earliest 2.816 ns, skew 0.562 ns, floor 2.928 ns, ceiling 3.328 ns
    eco2: clk_core plan of 2 delay chains, 0 early sinks left on nets that also feed late ones, planned skew 0.482 ns (2.895 to 3.378 ns)

The clock report of the final chip, on sign-off's extraction, met the
function-mode limits and missed one in shift::

    clock report: clk_core 4036 pins, insertion max 3.363 ns, min 2.556 ns, skew 0.481 ns
    clock report: spi_sclk 72 pins, insertion max 2.636 ns, min 1.951 ns, skew 0.422 ns
    clock report: shift_clk_g3 1186 pins, insertion max 3.513 ns, min 2.595 ns, skew 0.587 ns
    clock report: FAIL shift_clk_g3 insertion 3.513 ns over 3.500 ns

In shift the SPI domain takes group 3's clock through the test-mode clock
mux, and its latest register (write_data[4] of the SPI slave) sat behind
two of the new cells: the spi_sclk chain ahead of the mux's drive buffer,
which moves the domain in both modes, and a clk_core chain above group 3's
raw clock, which also feeds the mux. The function-mode session that
balances cannot see either effect. The balance now works on clk_core alone
and never delays a cell that feeds a clock mux (``844faca``). On tw22's
first ECO database the second round then took its group 3 chain at the
group gate's drive buffer instead::

    test: clk_core ahead of u_core/u_test_ctrl/u_group_gate3/u_drive, planned 0.112 ns, added 0.096 ns

Run full24: from an empty build folder with both fixes
------------------------------------------------------

Commit ``844faca``, ``make signoff NUM_CORES=7`` from an empty build folder.
It wrote the same routed DEF as full22 and tw22, byte for byte, and its
first ECO round took the same antenna rounds as full22's test and closed
them. Its second round read clk_core at 0.498 ns and delayed group 3 at
its own tree::

    eco2: clk_core 4036 sinks, latest 3.306 ns, earliest 2.809 ns, skew 0.498 ns, floor 2.856 ns, ceiling 3.256 ns
    eco2: clk_core ahead of clkbuf_0_u_core\/clk_group\[3\], planned 0.100 ns, added 0.087 ns

Its shift hold session then met the head of chain 7 as tw22's had::

    eco shift fast: u_core/u_dose_port/stream_clear_addr[3]$_DFF_PN0_/SCD at -0.047 ns, slow setup slack (func 0.9566 ns): 1 of at most 1 small buffers, hold slack now -0.059 ns

The pin was left to repair_timing, which gave it a sg13g2_dlygate4sd3_1
(hold6643), the cell that had cost tw22's sign-off 0.198 ns of func setup on
edge_data[7] to that pin. The hold sessions now put a sg13g2_dlygate4sd1_1
beside such a pin first where setup leaves 0.79 ns, and read the pin's slack
as its extracted slack plus the early delay of each new cell, because the
wire that a new cell takes over reads as zero in the session
(``91f4ffc``). Run full24 was stopped after its final database, to free the
cores for full24r.

Run full24r: the hold sessions of 91f4ffc on full24's second ECO round
-----------------------------------------------------------------------

A fresh clone at ``91f4ffc`` with a copy of full24's build folder, ``make
signoff NUM_CORES=7``. The stamps left every stage up to the second ECO
round in place and reran the three hold sessions, the finish, the GDS, the
project's scripts and the sign-off. The shift session took one delay cell
for each of the three pins where setup is tight and kept them from
repair_timing::

    eco shift fast: u_core/u_dose_port/stream_clear_addr[3]$_DFF_PN0_/SCD at -0.047 ns, slow setup slack (func 0.9566 ns): 1 delay cells and 0 of at most 0 small buffers, hold slack now 0.087 ns

Every project script passed: four-state, targets, chains, hold area, route
layers, shift simulation (8 of 8 chains), shift IR, the hand-off views and
the clock report in func and in every shift group. The sign-off command
ended::

    SIGNOFF FAIL briar_vrc (not signed off): 27 passed; failed: record; open: routing;
    not applicable: lock, frozen, rebuilt, levels, faults
    fail excepted_endpoints: 18654, recorded as 18696 (within 0.02)

The hold slack of chain 7's head came out at +0.021 ns on sign-off's
extraction, below the session's estimate of +0.087 ns, and is the chip's
worst hold slack. The record was then renewed from full24r's database with
``signoff run --record`` in its own checkout at ``91f4ffc``,
which ran every check again and ended::

    SIGNOFF OPEN briar_vrc (not signed off): 27 passed; open: routing;
    not applicable: lock, frozen, rebuilt, levels, faults, record

==========================================  ===========================  ===========================
figure                                      full21 (fb76b9d)             full24r (91f4ffc)
==========================================  ===========================  ===========================
setup, func, slow / typical / fast          +0.188 / +1.950 / +2.732 ns  +0.207 / +1.744 / +2.605 ns
setup, shift and capture, slow              +0.613 ns                    +0.746 ns
hold, func, slow / typical / fast           +0.145 / +0.091 / +0.046 ns  +0.211 / +0.127 / +0.060 ns
hold, shift / capture, fast                 +0.052 / +0.053 ns           +0.021 / +0.053 ns
clk_core insertion, skew (func, slow)       3.299, 0.646 ns              3.350, 0.468 ns
spi_sclk, edge_clk skew                     0.516, 0.217 ns              0.539, 0.230 ns
shift groups 0 to 3, skew                   0.428, 0.646, 0.210, 0.432   0.251, 0.468, 0.227, 0.323
shift groups 0 to 3, insertion              3.136, 3.299, 2.891, 3.140   3.184, 3.350, 3.271, 3.300
worst clock-pin slew, typical               117.1 ps                     76.4 ps
hold cells                                  736, 1.81%                   795, 1.94%
cell area, utilization                      646,799 um2, 53.5%           651,923 um2, 53.7%
wire length                                 2,066,162 um                 2,071,663 um
power, IR drop (functional)                 24.67 mW, 0.124%             24.94 mW, 0.127%
shift IR at 1.25 x power                    0.143% / 0.120% (30.16 mW)   0.182% / 0.121% (30.34 mW)
DRC, LVS                                    0, pass                      0, pass
==========================================  ===========================  ===========================

The release bars on full24r's database
--------------------------------------

``signoff run signoff/briar_vrc.toml --release`` in a clone at ``d8a0109``
(the renewed record) with full24r's build folder ended::

    SIGNOFF FAIL briar_vrc (not signed off): 28 passed; failed: routing;
    not applicable: lock, frozen, rebuilt, levels, faults
    fail top_layer: 47 nets above Metal5: clk_core on TopMetal2 at 424.000 105.000 um, ...
    note: the kit's extra rules were not run: this is a release of over 10,000 cells

At a release the tool row cannot stand open, so the routing layer check
fails there. Every other check passed, the record among them.

Not run here: the release run (``make signoff`` from an empty build folder
at the release commit, then ``signoff run --release``); it was made later as
run full25 (``runs/signoff_10.rst``). Full24r's result rests
on full24's stages up to the second ECO round, whose inputs are the same at
``91f4ffc``.
