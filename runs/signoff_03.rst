Full sign-off run with a repeatable ECO (full7)
===============================================

Run full6 (commit ``5358b0b``) repeated run full5 from an empty build folder
and gave the same routed DEF, but its second ECO round then stopped on one
antenna net. The ECO script took the pins of a net in the order of their STA
handles, which are addresses: the two segment-store address pins
``u_seg_lo/u_macro/A_ADDR[7]`` and ``u_seg_hi/u_macro/A_ADDR[7]`` were buffered
in the opposite order to full5, the buffers took each other's names, and the
router started from another state. In that run one net kept its antenna
violation through three rounds of ``repair_antennas``, one diode each round.

Commit ``6b5852d`` changed two things in the ECO:

- nets and pins are taken in order of name (``sort_pins_by_name`` in
  ``flow/load.tcl``), so a run no longer depends on memory addresses;
- antenna repair after rerouting reads the detailed checker's report, and from
  the second round on gives each pin still listed two ``sg13g2_antennanp``
  cells of its own beside its cell, then reroutes. The report reader stops the
  stage when it cannot place every counted net on a pin; it was seen to fail
  on a report with a wrong net count and on one with a violation before any
  net line, and to read a real report correctly (a routed database with six
  diodes removed by hand).

Before the full run, the reordered second round was tried alone on full6's
database (pins in reverse name order): its antenna repair ended after one
round.

Run
---

``make signoff NUM_CORES=8`` in a fresh clone at commit ``6b5852d`` with an
empty build folder, from 15:23 to 17:36 (2 hours 13 minutes), the sign-off
command taking 28 minutes at 14 jobs (DRC the longest check). Its verdict::

    SIGNOFF OPEN briar_vrc (not signed off): 28 passed; open: routing; not
    applicable: lock, frozen, rebuilt, levels, faults

The record check passed against ``runs/signoff.csv`` (17 of 17 items), and the
routing layer check failed only on its pending tool row. ``make signoff``
exits with status 1, since only SIGNOFF PASS passes it. Lock reads not
applicable in a clone outside the working copy, as in full5.

The antenna rounds that the new code took::

    eco: antenna round 1, 19 nets (repair_antennas)
    eco: antenna round 2, 2 nets (8 diodes: two beside each of the four listed pins,
        three on u_core/seg_rdata[96] and one on u_core/seg_wdata[87])
    eco: 0 violations, 0 antenna nets
    eco2: antenna round 1, 3 nets
    eco2: 0 violations, 0 antenna nets
    eco shift fast: antenna round 1, 1 nets
    eco shift fast: 0 violations, 0 antenna nets

Figures
-------

================================== ========================== ==========================
figure                             full5 (``973ff66``)        full7 (``6b5852d``)
================================== ========================== ==========================
bench                              12 runs, 2,048 cycles      12 runs, 2,048 cycles
coverage, lines and branches       98.76%, 97.40%             98.76%, 97.40%
mutants, all and control           27 of 30, 19 of 20         27 of 30, 19 of 20
setup, func, slow                  +0.533 ns                  +0.532 ns
setup, shift and capture, slow     +1.250 ns                  +1.143 ns
hold, func, slow / typ / fast      +0.155 / +0.105 / +0.050   +0.158 / +0.103 / +0.051
hold, shift and capture, fast      +0.027 ns                  +0.027 ns
clock-pin slew, typical            125 ps                     135 ps (limit 150)
power, functional workload         24.9 mW                    24.9 mW
IR drop, functional workload       0.163%                     0.162% (1.75 mV)
DRC, LVS                           0 markers, 26 of 26        0 markers, 26 of 26
wire length                        2.078 m                    2.076 m
cell area, core utilization        646,761 um2, 53.5%         646,690 um2, 53.5%
================================== ========================== ==========================

The bench, coverage and mutant figures are those of the bench at each commit;
the test-mode clocking check came later (``mutants_02.rst``).

Project scripts
---------------

============================================= ===================================
script                                        full7
============================================= ===================================
four_state                                    FOUR-STATE PASS
check (floorplan and scan targets)            35 passed, 0 failed; 52.2% planned,
                                              50.0% placed
check_chains                                  shares 24.69 to 25.35%, chains 575
                                              to 591 flops (2.78%)
hold_area                                     1.79% of standard-cell area (727
                                              cells)
route_layers                                  ROUTE LAYERS PASS, no signal wire or
                                              via above Metal5
final_clock_report, func, extracted           clk_core insertion 3.186 ns, skew
                                              0.506 ns; edge_clk 2.511 / 0.247
                                              ns; spi_sclk 2.833 / 0.519 ns
final_clock_report, shift, extracted          insertion at most 3.186 ns, skew
                                              0.190 to 0.506 ns per group
clock trunks, slow, OCV, extracted            clk_core 0.30 ns/mm, edge_clk 0.38,
                                              spi_sclk 0.46
shift_sim (final netlist, 100 MHz pad clock)  SHIFT PASS, 8 of 8 chains
shift_ir (placement parasitics, estimate)     0.143% VDD, 0.119% VSS at 1.25 x
                                              28.83 mW
============================================= ===================================

Repeat (full8)
--------------

``make signoff NUM_CORES=8`` was run again in a fresh clone with an empty
build folder at commit ``871a5bd``, whose flow inputs equal those of
``6b5852d`` (the commits between them change the bench and the records). The
routed DEF (``8_route.def``), the final DEF and the final netlist were byte for
byte equal to full7's (MD5 ``08df0f6a...``, ``674de24c...`` and
``9fa5223f...``), and the lists of cells that each of the five ECO sessions
added were equal too. The routed DEF also equals those of full5 and full6.

Its sign-off command (14 jobs, with the bench of commit ``d791759``) ended::

    SIGNOFF OPEN briar_vrc (not signed off): 28 passed; open: routing; not
    applicable: lock, frozen, rebuilt, levels, faults

with the record check passing (17 of 17), setup +0.532 ns, hold +0.027 ns,
cell area 646,690 um2, IR drop 0.162%, DRC 0 markers and LVS 26 of 26 as in
full7, and mutants 29 of 30 (control 19 of 20), line coverage 98.76% and
branch coverage 97.92% from the newer bench.
