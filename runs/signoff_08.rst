Reverted scan-in exception from an empty build, and the clock tree at the segment store (full21 to trial25)
===========================================================================================================

One full run and four trials after run full18 (``runs/signoff_07.rst``). Each
was made in a fresh clone of the repository with its own build folder, at
eight threads unless named otherwise.

Run full21: the reverted func constraints from an empty build folder
--------------------------------------------------------------------

Commit ``fb76b9d`` (the func constraints of ``2e2c8ed``, with the hold ECO of
``f433154`` and ``76164bf``), ``make signoff NUM_CORES=8`` in a fresh clone
with an empty build folder. The flow ran through to the GDS without a stop,
and the project's scripts before sign-off passed. The sign-off command,
signoff 1.6d, ended::

    SIGNOFF OPEN briar_vrc (not signed off): 27 passed; open: routing, record;
    not applicable: lock, frozen, rebuilt, levels, faults

Every check but two passed: ``crossings`` and ``constrained`` with the
reverted constraints, ``slack`` in every mode at every corner, ``clocks``,
DRC (0 markers, in 2,079 s) and LVS. The two open items were the routing
layer check, which again counted only the 47 bond pads' TopMetal2 pins
(tool row, retried with signoff 1.6d), and the record check, against full12's
figures: setup slack +0.188 ns against +0.532 ns, and 18,696 excepted
endpoints against 18,634. ``make signoff`` then stopped in the project's
clock report, on the func skew, before the hand-off views; the views and the
shift groups' clock report were made by hand afterwards with the Makefile's
own commands (the Makefile now reports both modes before it fails, and
writes the views first).

=====================================  ===========================  ===========================
figure                                 full18 (caa93dc)             full21 (fb76b9d)
=====================================  ===========================  ===========================
setup, func, slow / typical / fast     +0.285 / +3.398 / +4.072 ns  +0.188 / +1.950 / +2.732 ns
hold, func, slow / typical / fast      +0.144 / +0.090 / +0.052 ns  +0.145 / +0.091 / +0.053 ns
setup, shift / capture, slow           +0.643 ns                    +2.061 / +3.178 ns
hold, shift / capture, fast            +0.052 / +0.052 ns           +0.052 / +0.053 ns
worst clock-pin slew, typical          112.8 ps                     117.1 ps
clk_core insertion, skew (func, slow)  3.262, 0.612 ns              3.299, 0.646 ns
shift groups, insertion and skew       not reported                 g0 3.136, 0.428; g1 3.299,
                                                                    0.646; g2 2.891, 0.210; g3
                                                                    3.140, 0.432 ns
cell area, utilization                 646,828 um2, 53.5%           646,799 um2, 53.5%
wire length                            2,071,063 um                 2,066,162 um
DRC, LVS                               0, pass                      0, pass
functional power, IR drop              24.7 mW, 0.124%              24.7 mW, 0.124%
shift IR, extracted, 1.25 x power      0.143% / 0.120% (30.17 mW)   0.143% / 0.120% (30.16 mW)
hold cells                             741, 1.82%                   736, 1.81%
group shares, chain lengths            24.69 to 25.35%, 575 to 591  the same
line interval, coverage                2,048; 98.76% / 97.92%       the same
mutants                                29 of 30, 19 of 20           the same
=====================================  ===========================  ===========================

The func setup figures at the typical and fast corners fell because the
scan-in paths from edge_data into the chain heads' SCD pins are timed in func
again (``edge_data[5]`` to a sort array entry, +1.950 ns typical), as the
revert intended. The worst shift hold endpoint at the fast corner is the
row_b chain head (``edge_data[6]`` to ``u_core/u_row_b/read_data[0]`` SCD,
+0.052 ns), which trial20 had at +0.038 ns; the slow-corner func setup path
is inside span_fill (``write_addr[2]`` to ``write_data[29]``).

``shift_sim`` passed on all eight chains (655 bits through each), ``four_state``,
``check``, ``chains``, ``hold_area`` and ``route_layers`` passed.

The record was then written with ``signoff run signoff/briar_vrc.toml --record``
on full21's database, with its own output folder, since every other item of
sign-off passed; ``runs/signoff.csv`` holds full21's figures from that run.
That run itself failed the record check only on the two pending rows of the
record, which no longer matched a miss. With those rows removed (commit
``c160cf5``), a third sign-off run on the same database ended::

    SIGNOFF OPEN briar_vrc (not signed off): 28 passed; open: routing; not
    applicable: lock, frozen, rebuilt, levels, faults

What missed, in the project's clock report on sign-off's slow extraction:

* clk_core skew 0.646 ns in func (limit 0.6), and the same 0.646 ns in shift
  group 1, which holds the same registers. The latest sinks are u_intersect's
  record registers in the channel between u_seg_hi and u_seg_lo (3.299 ns),
  and the earliest u_ael_b's read flops (2.348 ns early, 2.65 ns late).

The skew comes from the clock nets into the channel. The channel is entered
only from its ends, and its west end only through the 6 um strip between the
core ring and the memories. A tree buffer placed south of u_seg_hi drives
registers in the channel round the memory, the route is far longer than the
placement estimate by which the tree stage balances the subtrees, and the
ECO's clock buffers for the slow sinks behind such nets add a stage.

Trial22: a west column beside the segment store (not kept)
----------------------------------------------------------

A trial floorplan stood u_seg_lo, u_seg_hi and u_bin back from the core's
west edge, with the tree buffers split at the memories as in full19, from
synthesis at six threads. With a 40 um column the power grid stopped
(PDN-0179): u_seg_lo moved east left 5.3 um of rows between its halo and
u_ael_a's, where the Metal1 rails reach no strap. With a 20 um column, as
wide as the halo and so without rows, the clock tree stage came out with
setup +0.454 ns before repair, but global routing kept an overflow of one
track in six cells of the column beside u_seg_hi's southwest corner (x 396 to
403 um), and, with Metal2's reserve lowered to 0.15 in the column, one track
in 28 cells (x 389 to 396 um, y 1786 to 2009 um). The nets there were
ingest's write data and masks into the segment store, its read data, and the
spi_sclk trunk; the wider column drew more of them, and no more room was
left to give without widening the core.

Trial23: the spi_sclk trunk clear of the memories, and tree buffers split or legalized first (not kept)
-------------------------------------------------------------------------------------------------------

From full21's placed database, with the clock tree stage changed:

* the spi_sclk trunk's first leg, which the pad above u_seg_lo had sent
  upright across u_seg_lo and u_seg_hi (its nets then ran twice through the
  6 um west strip, under the trunk's double width and spacing), moved to the
  middle of the nearest band clear of the memories (x 544 to 1208 um,
  between u_seg_lo and u_ael_a);
* tree buffers split at the memories as in full19;
* the tree buffers legalized before they are moved, and the tree builder's
  dummy loads (``clkload*``) left out of a buffer's load centre and moved
  with it: in the first attempt a last-level buffer of the channel's record
  registers stayed south of u_seg_hi, because its dummy load beside it pulled
  the centre of its loads into u_seg_hi's halo;
* Metal2's reserve at global route lowered to 0.15 in the 6 um west strip,
  which holds no cells.

The first attempt reached global route without overflow (the west strip
held), and the second, with the legalization and dummy-load change, kept an
overflow of one track in two cells among the edge-port FIFO's nets (x 482 to
490 um, y 1174 to 1195 um), where full16 had one too. Neither was routed.

Both clock tree databases were also routed globally by hand, in a session of
their own with the stage's layer settings but without its fanout split and
repair, and timed with global-route parasitics at the slow corner (an
estimate):

=====================================  =====================  =====================
figure, global-route estimate          full21 (6_cts)         trial23 (6_cts)
=====================================  =====================  =====================
clk_core skew, func                    0.638 ns               0.594 ns
latest registers                       channel, 3.636 ns      channel, 3.644 ns
clock pins over 150 ps, slow corner    37                     0
=====================================  =====================  =====================

Splitting and moving the buffers put a buffer beside every register in the
channel, and no clock pin there had a slow edge, so the ECO would add no
clock buffer in front of them. But the channel's registers stay the latest:
the nets into the channel's buffers still go round u_seg_hi, and the tree
stage balances the subtrees on placement estimates, which take those nets
as straight lines.

Trial24: the channel entered from its east end (not kept)
---------------------------------------------------------

Trial23's clock tree stage, with one more step before the balance: every net
from a tree buffer outside the channel to tree buffers inside it gets an
entry buffer (``sg13g2_buf_16``) 25 um past u_seg_hi's east end, which takes
over the buffers inside, so that the net to it turns one corner round the
memory and the net from it runs along the channel, both as the placement
estimate draws them. Seven nets got one. Run to the clock tree database only,
at four threads, and estimated as above:

=====================================  =====================  =====================
figure                                 full21 (6_cts)         trial24 (6_cts)
=====================================  =====================  =====================
latest register, placement estimate    3.228 ns               3.811 ns
balance cells                          296                    928
clk_core skew, global-route estimate   0.638 ns               0.456 ns
median insertion, same estimate        3.13 ns                3.69 ns
latest register, same estimate         3.636 ns (channel)     3.923 ns (u_row_a)
=====================================  =====================  =====================

Seen correctly, the channel's registers are 0.58 ns later than the tree
stage had thought, and the balance raised the rest of the tree to them with
632 more delay cells. The skew fell, and the channel's registers became the
earliest, but the insertion rose by about half a nanosecond. The global-route
estimate read 0.34 ns above the extracted figure in full21 (3.636 against
3.299 ns), so trial24's tree would come to about 3.58 ns, over the 3.5 ns
limit. The channel needs a shorter clock path rather than a later tree.

Trial25: channel entries fed from the top of their domains
----------------------------------------------------------

Trial24 with each entry buffer fed from as near the root as its clock domain
allows: from the channel buffer's parent net, the step walks up through the
tree builder's buffers while the net above has room for one more load under
the fanout limit of 8. The channel's buffers then hang on two entries, one on
``u_core/clk_group[1]`` (six buffers) and one on
``u_core/u_intersect/clk_record`` (seven), the outputs of the group 1 gate's
and the record gate's drivers, and skip the levels between. The clock tree
stage ran at four threads, and its database was estimated as above:

=====================================  ==========  ==========  ==========
figure                                 full21      trial24     trial25
=====================================  ==========  ==========  ==========
latest register, placement estimate    3.228 ns    3.811 ns    3.546 ns
balance cells                          296         928         628
clk_core skew, global-route estimate   0.638 ns    0.456 ns    0.443 ns
median insertion, same estimate        3.13 ns     3.69 ns     3.41 ns
latest register, same estimate         3.636 ns    3.923 ns    3.710 ns
clock pins over 150 ps, slow corner    37          0           0
=====================================  ==========  ==========  ==========

The latest register moved from the channel to u_row_a's read flops in the
southeast, and at full21's offset between the estimate and the extracted
figure (0.34 ns) the latest insertion would come to about 3.37 ns, under the
3.5 ns limit, with a skew near 0.45 ns.

The global route stage then ran at six threads on that database: no
overflow, setup +0.07 ns and hold +0.05 ns at its own estimate (full21's:
+0.09 and -0.05 ns before its later repair). Timed on the stage's own
database with its global-route parasitics, at the slow corner:

=====================================  =====================  =====================
figure, 7_global_route                 full21                 trial25
=====================================  =====================  =====================
clk_core skew, func                    0.657 ns               0.442 ns
latest register                        3.621 ns (channel)     3.605 ns (u_row_a)
clock pins over 150 ps, slow corner    32                     0
=====================================  =====================  =====================

These are estimates on an unrouted tree; the change, committed after
full21, has not been through detailed routing, the ECO or sign-off.
