Runs
====

Each row is one run of the flow from a committed state. Placement and clock
tree figures rest on estimated parasitics, so they are estimates; the route 2
row comes from the sign-off run with extracted parasitics.

.. csv-table:: Runs
   :header: run, commit, stage reached, WNS (ns), TNS (ns), hold (ns), overflow, DRC markers, cell area (um2), record

   "synth, SORT_DEPTH 64", 890889a, synthesis, n/a, n/a, n/a, n/a, n/a, "463,739 (before scan)", synth_01_size.rst
   "place 1, SORT_DEPTH 62", ff73fb7, detailed placement, -1.829, -15.110, "-3.116 (ideal clock)", n/a, n/a, "556,890", place_01_dose_outputs.rst
   "place 2, dose multicycle", add6b33, detailed placement, -0.068, -0.082, "-3.116 (ideal clock)", n/a, n/a, "556,890", place_01_dose_outputs.rst
   "cts 1, final tree", 4d7d116, clock tree and hold repair, +0.091, 0, +0.029, n/a, n/a, "642,416", cts_01.rst
   "route 1, first tree", 4d7d116, GDS, "-0.70 (global route)", -5.37, -4.57, 0, "64,586 (GFil.j)", "642,416", route_01.rst
   "route 2, final tree", a1b4892, "GDS, full sign-off", -0.530, n/a, -0.136, 0, "10 (M2Fil.h to M5Fil.h)", "643,254", signoff_01.rst
   "route 3, repair at global route", 21b044a, "GDS, full sign-off (full2)", -0.797, -6.168, -0.098, 0, "2 (M2Fil.h, M3Fil.h)", "644,999", eco_01.rst
   "ECO 1, from sign-off parasitics", 9940853, "GDS, full sign-off (full3)", -0.168, -0.281, -0.098, 0, "2 (M2Fil.h, M3Fil.h)", "645,525", eco_01.rst
   "place 3, read flops at memory pins", a5a4ada, detailed placement, -0.068, n/a, "n/a (ideal clock)", n/a, n/a, n/a, eco_02.rst
   "full4, extracted ECO rounds", b26226e, "GDS and project scripts; sign-off cut off by a machine stop", n/a, n/a, "+0.026 (capture fast, ECO session)", 0, n/a, n/a, eco_02.rst
   "full5, narrow supply straps", 973ff66, "GDS, full sign-off (FAIL on the stale record, then OPEN with --record)", +0.533, 0, +0.027, 0, 0, "646,761", signoff_02.rst
   "full6, repeat from an empty build", 5358b0b, "second ECO round: stopped, one antenna net left (ECO pins taken by address)", n/a, n/a, n/a, 0, "1 antenna net", n/a, signoff_03.rst
   "full7, ECO in order of name, diodes at listed pins", 6b5852d, "GDS, full sign-off (OPEN, record passed)", +0.532, 0, +0.027, 0, 0, "646,690", signoff_03.rst
   "full8, repeat of full7 from an empty build", 871a5bd, "GDS, full sign-off (OPEN, record passed); final DEF and netlist equal to full7", +0.532, 0, +0.027, 0, 0, "646,690", signoff_03.rst
   "full9, repeat of full8 on a new machine", 0caee10, "first ECO session: stopped to free the cores for full10", "+0.04 (global route)", 0, "+0.03 (global route)", 0, n/a, n/a, signoff_04.rst
   "full10, non-leaf clock nets on Metal4 and Metal5, trunk width rule", 63b380c, "second ECO session: DRT-0206, two trunk nets open", "+0.05 (global route)", 0, "+0.05 (global route)", 0, "0 (routed)", n/a, signoff_04.rst
   "full11, non-leaf clock nets on Metal4 and Metal5, default width", 2b51473, "GDS, full sign-off (FAIL: one M4Fil.h marker, stale record); flow not kept", +0.350, 0, +0.052, 0, 1, "646,561", signoff_04.rst
   "full12, repeat of the kept flow with the extracted shift IR", 35dfab2, "GDS, full sign-off (OPEN, record passed); every figure equal to full7", +0.532, 0, +0.027, 0, 0, "646,690", signoff_05.rst
   "full13, u_ael_b inside the core, supply and open-net stops", "89119c6, resumed at e381dbb", "GDS, full sign-off (FAIL: slack, clocks, record; first attempt stopped by DRT-0206 in the func hold session)", +0.048, 0, -0.0017, 0, 0, "646,930", signoff_06.rst
   "full14, ECO clock-sink groups and extracted hold delay cells", "b41efaa, resumed from the first ECO session of full13", "GDS stale (Makefile dependency); sign-off FAIL: slack, lvs, drc, record", -0.490, n/a, n/a, 0, "stale GDS", "646,950", signoff_06.rst
   "full15, hold delay cells judged in every mode", "f636ea2, from full14's func hold session", "GDS, full sign-off (FAIL: slack on chain 7's scan input, stale pending rows)", -0.205, n/a, +0.050, 0, 0, "646,915", signoff_07.rst
   "full16, tree buffers moved off the memories", "caa93dc's clock tree on f636ea2, from the clock tree", "first ECO session: stopped to free the cores", "-0.60 (global route)", -6.11, "n/a", 0, n/a, n/a, signoff_07.rst
   "full17, small buffers where setup is tight", "d6f84f8, from full15's func hold session", "shift hold session: stopped", n/a, n/a, n/a, 0, n/a, n/a, signoff_07.rst
   "full18, from an empty build", caa93dc, "GDS, full sign-off (FAIL: crossings and constrained from the func exception, stale pending rows, record)", +0.285, 0, +0.052, 0, 0, "646,828", signoff_07.rst
   "full19, tree buffers split at the memories", "caa93dc with a trial flow/cts.tcl, from the clock tree", "global route: overflow after repair, flow not kept", n/a, n/a, n/a, "1 track in 5 cells", n/a, n/a, signoff_07.rst
   "trial20, chain heads held from repair_timing", "f433154's hold sessions by hand on full18's 8_eco2", "hold sessions, then signoff --only constrained,slack,sdc,clocks", +0.285, n/a, +0.038, n/a, n/a, n/a, signoff_07.rst
   "full21, reverted scan-in exception from an empty build", fb76b9d, "GDS, full sign-off (OPEN: routing tool row and record), then --record", +0.188, 0, +0.052, 0, 0, "646,799", signoff_08.rst
   "trial22, west column beside the segment store", "fb76b9d with a trial floorplan and tree split, from synthesis (6 threads)", "global route: overflow, flow not kept", n/a, n/a, n/a, "1 track in 28 cells", n/a, n/a, signoff_08.rst
   "trial23, spi_sclk trunk clear of the memories, tree buffers split", "fb76b9d with a trial flow/cts.tcl and flow/global_route.tcl, from full21's placement", "global route: overflow in the second attempt, flow not kept", "+0.14 (global route, first attempt)", 0, "+0.03 (global route, first attempt)", "1 track in 2 cells", n/a, n/a, signoff_08.rst
   "trial24, the segment store's channel entered from its east end", "trial23's clock tree stage with entry buffers, from full21's placement (4 threads)", "clock tree database; global-route estimate only, flow not kept", n/a, n/a, n/a, n/a, n/a, n/a, signoff_08.rst
   "trial25, channel entries fed from the top of their domains", "trial24's clock tree stage, entries fed nearer the root, from full21's placement (4 threads)", "clock tree database; global-route estimate", n/a, n/a, n/a, n/a, n/a, n/a, signoff_08.rst
   "full22, channel entries of f3869e9 from an empty build", 4e1052a, "first ECO session: stopped, one antenna net left after four rounds", "+0.07 (global route)", 0, "+0.05 (global route)", 0, "1 antenna net", n/a, signoff_09.rst
   "tw22, trial25's route with the first clock balance", "c419268's ECO on trial25's global route", "final database, clock report and sign-off (FAIL: shift group 3 insertion 3.513 ns, func setup on chain 7's scan input)", -0.198, n/a, +0.042, 0, 0, "652,326", signoff_09.rst
   "full24, clk_core balance below the muxes, antenna diodes at every input", 844faca, "final database; stopped to free the cores for full24r", n/a, n/a, n/a, 0, 0, n/a, signoff_09.rst
   "full24r, hold sessions of 91f4ffc on full24's second ECO round", "91f4ffc, resumed from full24's second ECO round", "GDS, full sign-off (FAIL: record, excepted_endpoints; OPEN: routing), then --record", +0.207, 0, +0.021, 0, 0, "651,923", signoff_09.rst
   "full25, release 1.0 from an empty build", f781ccf, "GDS, full sign-off (OPEN: routing tool row), then --record and --release (FAIL: routing tool row)", +0.207, 0, +0.021, 0, 0, "651,923", signoff_10.rst
   "full26, release 1.1 from an empty build, routing limit on the supply layer", 29fe581, "GDS, full sign-off (PASS), then --release (PASS); final DEF and netlist equal to full25", +0.207, 0, +0.021, 0, 0, "651,923", signoff_11.rst
   "t12, trial of spare cells and the scan-in window", "56cfc18 (flow as at 5ec9cf5 from the route on)", "routing stage: stopped, one antenna net after three rounds; run again from the global route with escalating rounds, then second ECO round: stopped with 4 antenna nets after six checks", "+0.02 (global route)", 0, "+0.05 (global route)", 0, "0 (routed)", n/a, route_02.rst
   "full27, release 1.2 from an empty build", 5ec9cf5, "second ECO round: stopped before its verdict (the session's time); routed DEF equal to t12", "-1.42 (routed, before the ECO)", n/a, n/a, 0, "0 (routed)", n/a, signoff_12.rst
   "eco2 copy, unchanged cells held in the ECO legalization", "c93110b's flow/load.tcl and flow/eco.tcl on t12's 8_eco (7 threads)", "second ECO round: converged (antenna nets 2, 1, 0), 18 minutes", n/a, n/a, n/a, 0, 0, n/a, eco_04.rst
   "full28, spares clear of the memories, held ECO legalization", c93110b, "GDS, full sign-off (FAIL: sdc scan-in budget, record), then --record with the corrected configuration (PASS)", +0.328, 0, +0.040, 0, 0, "665,622", signoff_13.rst
   "full29, from an empty build", 1b670a1, "stopped after 11 minutes: the record would fail", n/a, n/a, n/a, n/a, n/a, n/a, signoff_13.rst
   "full30, release 1.2 from an empty build", 4cad8c9, "GDS, full sign-off (PASS), then --release (PASS); routed DEF, final DEF and netlist equal to full28", +0.328, 0, +0.040, 0, 0, "665,622", signoff_13.rst
   "hold probe, repair below the margin", "4cad8c9 with flow/eco_hold.tcl's test changed, on a copy of full28's build from its hold sessions (4 threads)", "final database; sign-off parasitics and slack only (PASS); not kept", +0.328, n/a, +0.052, n/a, n/a, n/a, signoff_13.rst
   "int31, ATPG and pattern simulation on a copy of full30's build", "0e41d8b, then fa9165b and 72d94ca", "ATPG, pattern simulation, timing simulation, hand-off views, fault injection (final netlist of full30)", n/a, n/a, n/a, n/a, n/a, n/a, atpg_01.rst
   "full31 at fa9165b", fa9165b, "clock tree stage: stopped to restart at the corrected fault classes", n/a, n/a, n/a, n/a, n/a, n/a, signoff_14.rst
   "full31, release 1.3 from an empty build", 72d94ca, "GDS, full sign-off (PASS), ATPG and pattern simulation (0 mismatches), timing simulation (PASS), then --release (PASS); routed DEF, final DEF and netlist equal to full30", +0.328, 0, +0.040, 0, 0, "665,622", signoff_14.rst
   "io31, I/O supply on full31's build", d0168ce, "make io_supply on release 1.3's final DEF, activity and shift VCD: ring drop PASS, bounce over budget above 1.30 nH (fast)", n/a, n/a, n/a, n/a, n/a, n/a, io_supply_01.rst
   "full32, release 1.4 from an empty build", d0168ce, "GDS, full sign-off (PASS), I/O supply analysis, then --release (PASS); routed DEF, final DEF and netlist equal to full31", +0.328, 0, +0.040, 0, 0, "665,622", signoff_15.rst
   "cls15, seq15, int15, fc15: ATPG with the usual classes on full31's netlist", "work toward 6b6aec4", "replay of release 1.3's patterns, reset patterns, flush simulation, pattern and timing simulation, fault injection (PASS)", n/a, n/a, n/a, n/a, n/a, n/a, atpg_02.rst
   "full33, release 1.5 from an empty build", 6b6aec4, "GDS, full sign-off (PASS), ATPG at 98.64% with 0 mismatches, timing simulation (PASS), I/O supply analysis, then --release (PASS); final DEF and netlist equal to full32", +0.328, 0, +0.040, 0, 0, "665,622", signoff_16.rst
   "full34 at 2ac0e1b and 9cdab56, scan enable gate and fence wait", "2ac0e1b, 9cdab56", "stitch, then stopped for a comment commit and for CI's early failure on scan_en's input delay", n/a, n/a, n/a, n/a, n/a, n/a, signoff_17.rst
   "full34 at 003af9b, from an empty build", 003af9b, "GDS, full sign-off (FAIL: goals on a 2,145 um die, record)", +0.147, 0, +0.046, 0, 0, "664,428", signoff_17.rst
   "full34, die width fixed, from an empty build", 032b669, "GDS, full sign-off (FAIL: electrical on one SRAM output pin's load, record), ATPG at 98.65% with 0 mismatches", +0.099, 0, +0.051, 0, 0, "665,965", signoff_17.rst
   "full35, read flops held in the ECO, from full34's routed database", "0df60ab, then d4964af for sign-off", "GDS, full sign-off (FAIL on full34's stale pending rows), then sign-off and --release at d4964af (PASS), timing simulation (PASS)", +0.083, 0, +0.052, 0, 0, "666,077", signoff_18.rst
   "full36, release 1.6 from an empty build", d4964af, "GDS, full sign-off (PASS) with every project script, then --release (PASS); routed DEF equal to full34, final DEF and netlist equal to full35", +0.083, 0, +0.052, 0, 0, "666,077", signoff_19.rst
   "full37, release 1.7 from an empty build, core rings 5 um apart (TM2.bR)", "71d00e4, then be037d4 for sign-off", "GDS, full sign-off (FAIL: record, excepted_endpoints 18,818 against 18,792), then --record; make signoff at be037d4 on the same build (PASS, own TM2.bR deck 0 markers) with every project script, then --release (PASS)", +0.242, 0, +0.050, 0, 0, "666,048", signoff_20.rst
