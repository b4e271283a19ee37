Clock trunks on Metal4 and Metal5 (full10, full11)
==================================================

Up to run full8 the three clock trunks from the pads to the root ran mostly
on Metal2 and Metal3. The global router gave clock nets the same layer range
as signals, so the double width and spacing rule that ``flow/cts.tcl`` set
for Metal4 and Metal5 was hardly used. Commit ``63b380c`` gave the non-leaf
clock nets, the trunks among them, the range Metal4 to Metal5 in global
routing, detailed routing and the ECO reroute. It also moved ``shift_ir``
behind the sign-off command in ``make signoff``, so that the shift workload's
power rests on sign-off's slow-corner SPEF instead of placement estimates.

At global route the trunk guides lay on Metal4 and Metal5 apart from the
gcells of their pins, with no overflow, and setup and hold after repair were
+0.05 ns (the same stage of full9 at the old settings: +0.04 and +0.03 ns).

Run full10
----------

``make signoff NUM_CORES=8`` in a fresh clone at ``63b380c`` with an empty
build folder. Detailed routing ended with no violation and no antenna net,
and the first ECO session passed. The second ECO session stopped::

    Error: clock_trunk_1 2 pin not visited #guides = 13
    Error: spi_clock_trunk_0 2 pin not visited #guides = 36
    [ERROR DRT-0206] checkConnectivity error.

The unvisited objects of clock_trunk_1 include a Metal5 segment that ends at
x = 352.8 um while the via stack that it should reach stands at x = 420.0 um.
The extraction of the first ECO session's database already showed the two
nets as partly annotated, so the first ECO reroute left them open and the
second one found it. They are the only nets under the double width and
spacing rule. Commit ``2b51473`` drops the rule and keeps the layer range, so
the trunks follow the planned layers at the default width.

``shift_ir`` was run on full10's databases with sign-off's extraction of
each. On the routed database it passed (30.15 mW, VDD 0.158% and VSS 0.140%
at 1.25 times), with 459 drivers without parasitics: 412 with no load and the
47 bond-pad nets. On the first ECO database it failed, as it must, on the two
partly annotated trunk drivers. Commit ``2d448ac`` holds the check to exactly
those two kinds of unannotated driver.

Run full9, the same flow at ``0caee10`` on a new machine, was stopped in its
first ECO session to free the cores for full10; it gave no figures beyond
global route.

Run full11
----------

``make signoff NUM_CORES=8`` in a fresh clone with an empty build folder,
started at ``2b51473`` and moved to ``2d448ac`` before its project scripts ran
(the commits between them change only ``scripts/shift_ir.tcl``), from 22:51
to 01:21 (2 hours 30 minutes). Routing and all five ECO sessions ended with
no violation and no antenna net, and the first ECO database had no partly
annotated driver. The verdict::

    SIGNOFF FAIL briar_vrc (not signed off): 26 passed; failed: drc, record;
    open: routing; not applicable: lock, frozen, rebuilt, levels, faults

    FAIL  drc          3 of 4 items passed, 1674 s
            fail rule/M4Fil.h: 1 of '5.18. M4Fil.h: Min. Metal4 and Metal4:filler
            coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at
            (800.00, 1200.00) in briar_vrc
    FAIL  record       15 of 17 items passed, 0 s
            fail excepted_endpoints: 18630, recorded as 18634 (within 0.02)
            fail setup_slack_ns: 0.35043, recorded as 0.53346 (within 0.174)

The record check compares with full7's figures, so it was expected to fail
on any change of timing. The DRC marker is new: the Metal4 fill of the
800 um window at (800, 1200) um, under the north macro row, falls short of
25% once the clock nets there move up to Metal4.

================================== ========================== ==========================
figure                             full7 (``6b5852d``)        full11 (``2b51473``)
================================== ========================== ==========================
setup, func, slow                  +0.532 ns                  +0.350 ns
setup, shift and capture, slow     +1.143 ns                  +0.661 ns
hold, func, slow / typ / fast      +0.158 / +0.103 / +0.051   +0.157 / +0.093 / +0.052
hold, shift and capture, fast      +0.027 ns                  +0.052 ns
clock-pin slew, typical            135 ps                     142 ps (limit 150)
clk_core insertion, skew           3.186 ns, 0.506 ns         3.142 ns, 0.526 ns
spi_sclk skew                      0.519 ns                   0.563 ns (limit 0.6)
worst shift group skew             0.506 ns                   0.526 ns
trunk rate, clk_core / edge / spi  0.30 / 0.38 / 0.46 ns/mm   0.30 / 0.33 / 0.44 ns/mm
hold cells                         1.79%                      1.83%
power, IR drop, functional         24.9 mW, 0.162%            24.8 mW, 0.169%
shift IR at 1.25 x power           0.143% / 0.119%            0.158% / 0.137% at 30.20 mW
                                   (placement estimate)       (extracted)
DRC markers                        0                          1 (M4Fil.h)
wire length                        2.076 m                    2.074 m
================================== ========================== ==========================

Decision
--------

On Metal4 and Metal5 at the default width the clk_core trunk measures the
same 0.30 ns/mm as on Metal2 and Metal3, because the sg13g2_buf_16 repeaters
set most of its delay. The change bought no insertion margin worth having
(0.04 ns), and it cost 0.18 ns of function-mode setup slack, 0.04 ns of
spi_sclk skew and a fill-density marker. Commit ``2b51473``'s flow is
therefore not kept: the flow returns to that of ``0caee10`` (full7 and
full8), and the trunks' layers stay listed as open against the plan. A later
attempt needs the Metal4 fill under the north macro row raised first, and
must keep the trunk width rule out of the ECO reroute.

The shift IR check with sign-off's SPEF is kept. Its first figures come from
full10 and full11, whose clock routing differs from the kept flow, so the
README still gives full7's placement estimate for the kept flow until a full
run at the kept flow has been made.
