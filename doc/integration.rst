==============================
Briar-VRC integration notes
==============================

Briar-VRC is a complete padded die that turns track outlines into laser
dose. You place it on the laser system's board between the job controller,
which sends edge records to its west port, and the modulator driver, which
takes dose lines from its east port, or you take its hand-off views into a
package or board-level flow. The function and the port protocols are given
in the Briar-VRC specification and the Briar-VRC interface document.

These notes describe release 1.7, commit ``be037d4``, which is signed off.
Its chip was built by run full37 from a clean checkout of ``71d00e4``, which
has the same flow inputs, with an empty build folder. On that build the
sign-off at ``be037d4`` ended SIGNOFF PASS with every project script passed,
and the release bars passed as well. The hand-off views come from run full37,
and its figures are collected under Figures and Limitations.

Die and pads
============

The die is 2,144 um wide and 2,640 um tall, seal ring included. Its 68 pads,
80 um wide, stand in the order of the Pad ring table in the Floorplan
section of the Briar-VRC specification, 47 for signals and 21 for supplies.
Each pad has a 70 um by 70 um bond pad on TopMetal2 outside it. The abstract
LEF among the hand-off views gives every bond pad's position, with the
supply pads as pins of VDD, VSS, IOVDD and IOVSS.

.. table:: Pad cells

   ===================  =====  ====================================================
   cell                 pads   use
   ===================  =====  ====================================================
   sg13g2_IOPadIn       26     every input, clocks and test pins included
   sg13g2_IOPadOut16mA  21     every output, about 4.3 ns into 10 pF at the slow
                               corner
   sg13g2_IOPadVdd      6      core supply
   sg13g2_IOPadVss      6      core ground
   sg13g2_IOPadIOVdd    5      pad ring supply
   sg13g2_IOPadIOVss    4      pad ring ground
   ===================  =====  ====================================================

The clk_core pad is next to the southwest corner. The north and south I/O
supply pads sit at the east end of their sides, nearest the switching
outputs.

Supplies
========

.. table:: Supplies

   ======  =======  ==============  =================================
   supply  nominal  range analysed  use
   ======  =======  ==============  =================================
   VDD     1.2 V    1.08 to 1.32 V  core logic, SRAMs, pad logic
   VSS     0 V                      core ground
   IOVDD   3.3 V    3.0 to 3.6 V    pad drivers and receivers
   IOVSS   0 V                      pad ground
   ======  =======  ==============  =================================

Bond every supply pad. The core grid is fed from a ring that every VDD and
VSS pad joins, and the static IR-drop analysis assumes all of them. The
timing corners pair the two ranges in the same order: slow is 1.08 V and
3.0 V at 125 C, typical 1.2 V and 3.3 V at 25 C, and fast 1.32 V and 3.6 V
at -40 C. The power and IR drop of the functional and the shift workloads
are in Figures. Both rest on Liberty power tables and simulated activity.

Package and board
=================

The I/O supply analysis (``make io_supply``, the specification's Pad ring
supply section) sets these requirements. Its report is ``supply/io_supply.txt``
among the hand-off views, and the figures below are from run full37.

.. table:: Package and board requirements

   ==================================  =================================================
   item                                requirement
   ==================================  =================================================
   inductance of each I/O supply pin   at most 1.30 nH (bond wire and lead), set by the
                                       dose port switching at the fast corner
   IOVDD decoupling                    at least 12 nF of low-inductance capacitance at
                                       the east side's IOVDD and IOVSS pins (an estimate,
                                       below)
   average current per I/O supply pad  up to 3.3 mA (u_pad_iovdd_e0) and 2.9 mA
                                       (u_pad_iovss_e0) at 1.25 x the shift workload
   peak current per I/O supply pad     up to 88 mA (u_pad_iovdd_e0) and 109 mA
                                       (u_pad_iovss_e0) when every dose output switches
   ==================================  =================================================

The inductance limit is the binding one. When dose_data[15:0] and dose_clk
switch together into 10 pF each, the ground bounce at the east IOVSS pad
reaches the input pad's switching point less 0.1 V at 1.30 nH per pin at the
fast corner, 2.82 nH at typical and 7.71 nH at slow. A wire-bonded package
usually gives 1 to 10 nH per pin, so you must choose a package with short
supply leads and bond each I/O supply pad with enough parallel wires to stay
under 1.30 nH. At 5 nH the quiet output (dose_valid held low) already
reaches 0.53 V at its board node at the fast corner, above the 0.51 V budget.
The simulation takes the board supply as ideal at the package pins. One edge
of every east output moves 17 x 10 pF x 3.6 V = 612 pC, so 12 nF keeps the
board's own droop under 50 mV, which is why the decoupling must sit at those
pins.

The static drop of the ring is no concern: 0.18 mV on IOVDD and 0.30 mV on
IOVSS at 1.25 times the shift workload, and no segment carries more than
2.6% of the kit's current-density limit. The pads also draw 0.03 mA from
VDD, which sign-off's IR drop leaves out, about 0.005 mA per VDD pad against
several mA of core current per pad.

Clocks
======

.. table:: Clocks at the pins

   ========  =========  ===========================================================
   clock     direction  frequency
   ========  =========  ===========================================================
   clk_core  in         115 MHz in function mode, 100 MHz in shift, 25 MHz in
                        capture
   edge_clk  in         100 MHz from the controller, running whenever rst_n is high
   spi_sclk  in         at most 25 MHz, SPI mode 0, low while idle
   dose_clk  out        57.5 MHz (clk_core / 2), forwarded with the dose data
   ========  =========  ===========================================================

clk_core, edge_clk and spi_sclk are independent of one another. edge_clk
must run whenever rst_n is high, because both soft reset sequences wait for
an acknowledge from the edge_clk domain. In test mode edge_clk and spi_sclk
are not used.

Board timing
============

The budgets below are those of the Timing constraints section of the
Briar-VRC specification, taken at the chip's pins. Board skew between a
clock and its data counts against them. Every output was timed into 10 pF
with an sg13g2_buf_4 driving every input. A heavier load slows the output
pads, so keep the traces short or check your own load with the timing
models.

.. table:: Port budgets in function mode

   ======================================  ===========================  ======================================================
   ports                                   timing at the pins           what it leaves for the board
   ======================================  ===========================  ======================================================
   edge_data, edge_valid                   change 0 to 4.5 ns after a   the controller's clock-to-output and the skew between
                                           rising edge of edge_clk,     edge_clk and the data lines must fit in 4.5 ns
                                           sampled at the next one
   dose_data, dose_line_start, dose_valid  valid from 8 ns before the   the trace delay difference and the receiver's setup
                                           next rising edge of          must fit in 8 ns and its hold in 0 ns, so route
                                           dose_clk until that edge     dose_clk and its data with equal delay
   spi_mosi, spi_cs_n                      change at most 8 ns after    the master's clock-to-output and the trace skew must
                                           the falling edge of          fit in 8 ns
                                           spi_sclk
   spi_miso                                launched on the falling      the traces there and back and the master's setup must
                                           edge, valid 8 ns before the  fit in 8 ns
                                           next rising edge
   rst_n, dose_ready                       asynchronous                 no budget, each meets a synchronizer in the chip
   edge_ready                              asynchronous                 no budget, synchronize it on your side
   ======================================  ===========================  ======================================================

Inside the chip every asynchronous port, spi_cs_n included, and every
crossing between clock domains is bounded at one core period. The Timing
exceptions section of the specification lists these bounds with the
endpoints that each one reaches.

Reset and bring-up
==================

rst_n resets every flop asynchronously and needs no clock to act. The core
reset and the input-port reset are the bits core_reset and input_reset of
CONTROL. Every other register, and the way to reach them over SPI, is given
in the sections Registers and SPI of the Briar-VRC interface document.

.. table:: Reset lengths and times

   ============================  =================================================
   event                         rule
   ============================  =================================================
   rst_n low                     at least 20 ns
   rst_n rises                   the first SPI frame may start 100 ns later,
                                 dose_clk toggles within 3 core cycles, and
                                 edge_ready rises within 4.6 us
   write setting a CONTROL bit   clear the bit in any later frame
   write clearing core_reset     edge_ready rises within 4.6 us
   write clearing input_reset    edge_ready rises within 200 ns
   ============================  =================================================

The Resets section of the Briar-VRC specification derives these times.
Bring the chip up in this order:

#. Hold rst_n and test_mode low. scan_en has no effect while test_mode is
   low. Start clk_core at 115 MHz and edge_clk at 100 MHz. Keep spi_cs_n
   high and spi_sclk low.
#. Release rst_n after it has been low for at least 20 ns with both clocks
   running.
#. From 100 ns after the release, read ID (0x5652) to check the link, and
   write DOSE, CONTOUR, CORNER_LINES, VMIN and VSTEP.
#. Wait for edge_ready, which rises within 4.6 us of the release.
#. Send the job's records, each edge before the fence that covers its first
   line, and keep the look-ahead and live-edge rules of the Controller rules
   section of the specification.
#. Take the dose lines on the east port. Line 0 comes out once a fence
   covers it.

After a job, read ERROR. A set bit names a record or line that did not come
out as sent. Write 1 to a bit to clear it.

If the edge link loses framing (ERROR.beat_overrun, or a controller restart
in mid-record), set and clear CONTROL.input_reset. When edge_ready is high
again, read RECORDS and resume from that record number. The dose port and
the lines already built are not affected. To abandon a job, set and clear
CONTROL.core_reset. The chip stops the dose port at a beat boundary, clears
its state and runs the initialization pass, and the next job starts at line
0 and record 0. The registers keep their values.

Scan test
=========

The chip has eight scan chains in four shift groups. Chain ``c`` belongs to
group ``c / 2`` (integer division), shifts in on edge_data[c] and out on
dose_data[c]. The pin map is ``scan/test_pins.txt`` and the chain order,
position by position, is ``scan/chains.txt``. Both are written by the scan
stitching stage and copied into the hand-off views, together with a chain
table that gives each chain's group, scan-in and scan-out pads, length, and
first and last flop.

.. table:: Chains

   =====  ======  =============  ===============  ========================
   chain  group   scan-in port   scan-out port    shifts on clk_core edges
   =====  ======  =============  ===============  ========================
   0, 1   0       edge_data[0],  dose_data[0],    1, 5, 9 and so on
                  edge_data[1]   dose_data[1]
   2, 3   1       edge_data[2],  dose_data[2],    2, 6, 10 and so on
                  edge_data[3]   dose_data[3]
   4, 5   2       edge_data[4],  dose_data[4],    3, 7, 11 and so on
                  edge_data[5]   dose_data[5]
   6, 7   3       edge_data[6],  dose_data[6],    4, 8, 12 and so on
                  edge_data[7]   dose_data[7]
   =====  ======  =============  ===============  ========================

.. table:: Tester set-up

   =======  =============================================================================
   step     pins and timing
   =======  =============================================================================
   reset    pulse rst_n low for at least 20 ns, then hold it high for the whole test
   shift    test_mode 1, scan_en 1, clk_core at 100 MHz, so each group shifts at
            25 MHz. Change a chain's scan-in bit 10 to 20 ns after its group's clk_core
            edge, and strobe its scan-out bit within the 8 ns before the group's next
            edge.
   capture  test_mode 1, scan_en 0, clk_core at 25 MHz, every group on every edge.
            Apply the inputs well before the capture edge, and strobe the outputs 8 ns
            before the next clk_core edge.
   =======  =============================================================================

The stagger counter counts every clk_core rising edge from the release of
rst_n, whatever the mode, and the first rising edge after the release is
edge 1. Keep count of the edges from the release, or release rst_n with
test_mode and scan_en already high, as the project's shift simulation does.
A full load takes as many shifts of each group as the longest chain has
flops, four clk_core cycles each. The two stagger counter flops are on no
chain. In test mode rst_n drives every asynchronous reset directly, and
the reset synchronizers are bypassed; the synchronizers of the other
crossings are scan flops on the chains.

The SRAMs are disabled in test mode and their BIST pins are tied off. To
time test-mode paths, use the netlist, the SPEF and the shift and capture
SDC.

Test patterns
=============

The hand-off views carry the chip's stuck-at test in ``test/briar_vrc.stil``
(STIL, IEEE 1450). Apply the patterns in the order of the file. The
Pattern block first calls the test_setup macro, which holds rst_n low for
40 ns with test_mode and scan_en high and clears the stagger counter. Each
pattern then calls a load_unload procedure, which shifts the pattern in and
the previous pattern's response out. A capture pattern then calls the capture
procedure and a reset pattern the reset procedure. The file ends with a
load_unload that only unloads.

The first two patterns are chain flushes without a capture: the 0011
sequence and a pseudo-random one through every chain. Run them first. If a
flush fails, the chains are broken and the capture patterns tell you
nothing more about the die.

.. table:: Procedures of the STIL file

   ======================  ================================================================
   procedure               cycles
   ======================  ================================================================
   test_setup              five 10 ns cycles without a clock pulse, rst_n low in the first
                           four
   load_unload_phase0..3   4 x 592 shift cycles of 10 ns, clk_core rising at 5 ns, inputs
                           driven at 0 ns, scan outputs strobed at 1 ns
   capture                 three 40 ns cycles: inputs applied, then outputs strobed at
                           12 ns with clk_core rising at 20 ns, then scan_en high again
   reset                   rst_n low for 40 ns with every clock held, then rst_n high and
                           the outputs strobed 11 ns later; the next clk_core edge comes
                           25 ns after the release
   ======================  ================================================================

Every group shifts 592 times in a load, one more than the longest chain. A
shift cycle clocks the group whose number equals the stagger count, and it
strobes that group's two scan outputs and drives the scan inputs of the
group two places on, 15 ns after that group's last edge. The capture edge
advances the count by one, and the reset pulse clears it, so every load
calls the load_unload_phase<n> of the count at its start. If you reorder
the patterns or stop part way, keep count of the clk_core edges from the
last release of rst_n, or call test_setup again.

Keep the reset procedure's times. The pulse must be longer than the kit's
minimum reset width (4.14 ns at the slow corner), and the next clk_core edge
must come after the release has reached every reset pin and the recovery
time has passed, which the shift and capture constraints bound at 8.695 ns.

An expected value of X is not compared. The ATPG predicts X where a value
depends on an SRAM output or on a flop off the chains. In test mode the
memories neither write nor read, so their outputs keep whatever they held
before the test. The capture
constraints time every capture path at 40 ns with the tester inputs applied
a full cycle ahead, and the shift constraints time the shift cycles, so the
patterns hold at the slow and fast corners.

``test/coverage.txt`` gives the fault counts by class and the coverage, and
``test/undetected.txt`` lists every fault that the patterns do not detect,
by class, with the instance, pin and the proof of its class. The
specification's Manufacturing test section defines the classes.
``test/pattern_sim.txt`` is the simulation of every pattern on the final
netlist, with its mismatch count. The test covers stuck-at faults only. It
does not test the SRAMs, whose BIST pins are tied off and whose enables
test_mode holds low.

Spare cells
===========

The chip carries 69 groups of spare gates and a spare scan flop each, 759
spare gates and flops with 138 tie cells, for a logic fix in the metal
masks alone. No group lies within 50 um of a memory, so the channels
between memories hold none. The Spare cells section of the specification
gives their mix, rules and names, and ``spares/spare_cells.txt`` among the
hand-off views lists every one with its group, cell and place. Every spare
input is tied to its group's tie cells, and every output is open. To use a
spare, disconnect the inputs that the fix needs from the tie net, connect
them and the output to the nets of the fix, and reroute the changed nets. A
spare flop's clock pin is tied low, so it must be joined to a clock net of
its domain, and its scan pins stay tied, which keeps it off the chains.

Hand-off views
==============

``make signoff`` builds the chip from a clean checkout, runs the sign-off
and then ``make handoff``, which writes the views into ``build/handoff``
with a manifest that names every file. Once ``make signoff`` has run,
``make handoff`` alone writes the views again from its sign-off run in
``build/signoff/briar_vrc``.

.. table:: Hand-off views

   ====================================  ============================================================
   file                                  content
   ====================================  ============================================================
   ``MANIFEST.txt``                      every file below with the run and commit that made it
   ``briar_vrc.gds``                     final chip with seal ring, metal and active fill
   ``briar_vrc.v``                       final netlist with scan and the clock tree
   ``briar_vrc_supplies.v``              the same netlist with the VDD, VSS, IOVDD and IOVSS
                                         connections of every cell
   ``briar_vrc.lef``                     abstract with the bond pads as pins
   ``briar_vrc_{slow,typ,fast}.lib``     timing models in function mode, one for each corner
   ``briar_vrc_{slow,typ,fast}.spef``    parasitics of the routed chip, sign-off's own extraction
   ``constraints/*.sdc``                 SDC of function, shift and capture mode
   ``scan/chains.txt``                   chain order
   ``scan/test_pins.txt``                test pin map
   ``scan/chain_map.txt``                per chain its group, scan-in and scan-out pads, length,
                                         first and last flop, in shift order
   ``scan/tester_setup.txt``             the tester's set-up for shift and capture
   ``spares/spare_cells.txt``            every spare and tie cell with its group, cell and place
   ``test/briar_vrc.stil``               stuck-at test patterns in STIL with their procedures
   ``test/coverage.txt``                 fault counts by class, coverage, pattern count, test time
   ``test/undetected.txt``               every fault not detected, by class, with its proof
   ``test/pattern_sim.txt``              simulation of every pattern on the final netlist
   ``test/timing_sim.txt``               the flush, the reset pattern and the first eight capture
                                         patterns with SDF at the slow and fast corners
   ``ir/func/report.txt``,               IR-drop reports per rail (worst drop, its place, power,
   ``ir/shift/report.txt``               scaling, limit and activity source)
   ``ir/*/VDD_drop.png``,                drop maps of both rails for each workload
   ``ir/*/VSS_drop.png``
   ``supply/io_supply.txt``,             the I/O supply: current per pad and per supply pad, the
   ``supply/io_supply.json``             pad ring's drop per rail, the switching figures, and the
                                         package and board requirement
   ====================================  ============================================================

``make handoff`` takes the final database and GDS as built and stops if they
or the SDC files differ from the ones that the sign-off run in
``SIGNOFF_OUT`` read, so the SPEF files and the functional IR files always
belong to the delivered layout. ``RUN_NAME`` sets the run name in the
manifest.

The timing models include the board drivers and loads of the specification
in every arc, so they describe the chip as the board sees it. Each corner's
model is written in a session with only that corner loaded. The functional
IR report is sign-off's own, and the shift report comes from ``make
shift_ir`` on sign-off's slow-corner extraction.

Figures
=======

The figures below come from run full37 with extracted parasitics.

.. table:: Figures of release 1.7 (run full37)

   ==============================================  ========================================  ==================
   figure                                          measured                                  limit
   ==============================================  ========================================  ==================
   setup slack, func, slow, typical and fast       +0.242, +2.920, +3.366 ns                 0 or more
   hold slack, func, slow, typical and fast        +0.170, +0.102, +0.050 ns                 0 or more
   setup slack, shift and capture, slow            +0.832 ns (rst_n to                       0 or more
                                                   u_intersect/writeback_slot[6])
   hold slack, shift and capture, fast             +0.050 ns (chain link from                0 or more
                                                   u_span_fill/add_dose[16] to
                                                   u_dose_port/queue_read)
   clk_core insertion and skew, func               3.178 ns, 0.366 ns                        3.5 ns, 0.6 ns
   shift groups 0 to 3, skew                       0.269, 0.184, 0.147, 0.589 ns             0.6 ns
   power, functional workload, slow                25.09 mW (bench workload run)
   power, shift workload, slow                     30.40 mW (gate-level shift with random
                                                   data)
   static IR drop, functional workload             0.140% at 25.09 mW                        1.6% at its power
   static IR drop, shift workload                  0.167% VDD, 0.163% VSS at 1.25 x          2% at 1.25 x power
                                                   30.40 mW
   static IR drop, IOVDD and IOVSS ring            0.175 mV, 0.304 mV at 1.25 x 5.25 mA      2% at 1.25 x
                                                   (shift, fast)                             current
   largest inductance per I/O supply pin           1.30 nH at fast, 2.82 nH at typical,      usual 1 to 10 nH
                                                   7.71 nH at slow                           (open)
   chain lengths                                   575 to 591 flops (2.8%)                   within 5%
   spare gates and flops                           759 in 69 groups, 1.94% of the other
                                                   standard cells
   full load at 100 MHz                            2,364 clk_core cycles (23.64 us)
   shift simulation of the netlist                 8 of 8 chains pass                        every chain
   stuck-at test coverage, collapsed faults        98.65% (98.87% of all faults)             98%
   stuck-at patterns                               2 flush, 1,791 capture and 1 reset
                                                   pattern, 42.72 ms, 17,075,692 bits
   simulation of every pattern on the netlist      0 mismatches in 4,272,555 cycles          no mismatch
   flush, reset and 8 capture patterns with SDF    pass at the slow and fast corners         pass
   DRC, LVS                                        0 markers, pass                           no marker
   DRC, the kit's recommended rule TM2.bR          0 markers (the project's own deck)        no marker
   ==============================================  ========================================  ==================

Limitations
===========

The figures here are from run full37 unless an item names another run.

* Simultaneous switching of the dose port keeps the ground bounce within
  the input pad's switching point less 0.1 V only up to 1.30 nH per I/O
  supply pin at the fast corner, below the 1 to 10 nH of a usual wire-bonded
  package (see Package and board). Weaker sg13g2_IOPadOut4mA dose outputs
  would raise the limit to 3.17 nH and an added east supply pair to
  1.47 nH; neither was built. The budget rests on a DC sweep of the input
  pad, since the kit's I/O documents give no threshold.

* Stuck-at test coverage is 98.65% of the collapsed faults. The faults that
  the patterns do not detect are listed by class in ``test/undetected.txt``.
  Around the memories, whose enables test_mode holds low, 779 classes need
  a memory output and 3,810 show only at memory inputs. 1,241 clock and
  scan enable classes are only possibly detected, because the flush leaves
  a flop's unknown power-up value in the faulty machine.
* About a quarter of the detected classes (40,541 of 148,128) count as
  detected by the sequential simulation of the two flush patterns. Run them
  first.
* The test applies capture at 25 MHz and covers stuck-at faults only, not
  transition faults.
* The timing simulation with SDF covers the flush, the reset pattern and
  the first eight capture patterns only, and Icarus leaves out the kit's
  conditional timing arcs, the memories' arcs and every timing check, the
  reset pins' recovery among them.

* The rule that signals route on Metal1 to Metal5 is held by the project's
  route layer check (``make route_layers``), not by sign-off, whose routing
  check counts the bond pads' TopMetal2 pins with the signal nets. The route
  layer check reads every wire and via of the final DEF's signal nets and
  found none above Metal5.
* The chip's thinnest hold margin is +0.050 ns, at the fast corner in
  every mode, on the chain link from u_span_fill/add_dose[16] to
  u_dose_port/queue_read (shift group 3). The thinnest at a port is
  dose_data[2]'s, +0.054 ns in function mode at the fast corner. The shift constraints apply the tester's scan inputs 10
  to 20 ns after the group edge, so keep the tester within that window.
* Shift group 3's skew, 0.589 ns, and spi_sclk's, 0.566 ns, are the closest
  to the 0.6 ns limit.
* Sign-off's DRC runs the kit's deck without its recommended rules. The
  project's own deck checks one of them, TM2.bR (5 um of space beside a
  TopMetal2 line wider than 5 um, which the 10 um core rings need), and
  found no marker. The kit's other recommended rules were run only on a
  stream of the power grid stage, for TopMetal1, TopMetal2 and TopVia2,
  with no marker.
* The release bars (``signoff run --release``) leave out the kit's extra
  DRC rules on a chip of over 10,000 cells. The sign-off run at
  ``be037d4`` ran them and found no marker.
* The spare groups stay 50 um or more from every memory, so a fix to the
  logic in the channel between u_seg_hi and u_seg_lo takes spares from
  outside it. The distance from that channel to the nearest spare flop was
  not measured for this release.
* The clock trunks from the pads to the clock root run mostly on Metal2 and
  Metal3, not on Metal4 and Metal5 as the specification plans. The clk_core
  trunk measures 0.30 ns/mm on extracted wires against the plan's
  0.4 ns/mm. Holding the clock nets to Metal4 and Metal5 was tried in runs
  full10 and full11. With double width and spacing two trunk nets stayed
  open, and at the default width the trunk measured the same rate, setup
  slack fell and one Metal4 fill-density marker appeared, so that flow was
  not kept.
* A reset bit of CONTROL that is set in test mode holds the reset sequencer
  in its hold state, with edge acceptance off and the dose port stopped,
  until test_mode falls. The input path reset is held off in test mode, so
  the acknowledge that the sequencer waits for never comes. Scan test loads
  every state and does not depend on this, and the tester's rst_n pulse
  clears CONTROL. The RTL is frozen and keeps it.
* Two mutants of sign-off's draw survive the bench (24 and 90), so it
  catches 29 of 30 and 19 of 20. Mutant 24 makes the reset sequencer's
  acknowledge synchronizer read as set from the first core edge after
  reset. It is proved equivalent in function mode under the assumption that
  the acknowledge reaches the core within six cycles, and with test mode left free
  the same comparison fails.
  Mutant 90 inverts the enable of active list A. It has no proof. On the
  bench's twelve runs its dose port and spi_miso are equal to the RTL's, and
  edge_ready moves up to 80 ns earlier or later in one run, which the
  interface document allows.
* A second draw of mutants (seed 2) catches 28 of 30 and 18 of 20 with the
  test-mode bench run. Its survivor 22 loses the edge-domain reset
  synchronizer's bypass in test mode and shows at no port on the RTL, by
  reading of the RTL rather than by proof.
* No test covers the SRAMs. Scan stops at their pins, their BIST pins are
  tied off, and only function-mode jobs exercise them. There are no timing
  models of shift and capture mode.
* The current that the output pads draw from IOVDD to charge the board
  loads was not analysed on its own.
