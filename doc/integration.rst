==============================
Briar-VRC integration notes
==============================

Briar-VRC is a complete padded die. You place it on the laser system's
board between the job controller and the modulator driver, or take its
hand-off views into a package or board-level flow. The function, the port
protocols and the register map are given in the Briar-VRC specification and
the Briar-VRC interface document. These notes cover what you need around
them: supplies, bring-up, board timing, scan test, the hand-off views and
the known limitations.

Die
===

The die is 2,144 um wide and 2,640 um tall, seal ring included. Each of the
68 pads, 80 um wide, has a 70 um by 70 um bond pad on TopMetal2 outside
it, in the order of the Floorplan section of the specification. The
abstract LEF among the hand-off views gives every bond pad's position, with
the supply pads as ports of VDD, VSS, IOVDD and IOVSS.

Supplies
========

.. table:: Supplies

   ======  ==========  ==============  ======  ===================================
   supply  nominal     range analysed  pads    use
   ======  ==========  ==============  ======  ===================================
   VDD     1.2 V       1.08 to 1.32 V  6       core logic, SRAMs, pad logic
   VSS     0 V                         6       core ground
   IOVDD   3.3 V       3.0 to 3.6 V    5       pad drivers and receivers
   IOVSS   0 V                         4       pad ground
   ======  ==========  ==============  ======  ===================================

Every supply pad must be bonded. The core grid is fed from a ring that every
VDD and VSS pad joins, and the static IR drop analysis assumes all of them. The timing corners pair the VDD range with the IOVDD range in the same
order (slow 1.08 V and 3.0 V at 125 C, fast 1.32 V and 3.6 V at -40 C).

.. table:: Power at the slow corner

   ========================  ========  ===============================================
   workload                  power     source
   ========================  ========  ===============================================
   function, dense hatching  24.9 mW   sign-off power check on the testbench's
                                       workload run, run full12
   scan shift, random data   30.2 mW   shift IR script on a gate-level shift
                                       simulation of the final netlist, run full12
   ========================  ========  ===============================================

Both figures come from Liberty power tables and simulated activity. The
current that the output pads draw from IOVDD to charge the board loads was
not analysed separately.

Bring-up
========

Follow this order after power-up:

#. Hold rst_n low, test_mode low and scan_en low. Start clk_core at
   115 MHz and edge_clk at 100 MHz. Keep spi_cs_n high and spi_sclk low.
#. Release rst_n after it has been low for at least 20 ns with both clocks
   running.
#. From 100 ns after the release, write DOSE, CONTOUR, CORNER_LINES, VMIN
   and VSTEP over SPI. Read ID (0x5652) to check the link.
#. Wait for edge_ready, which rises within 4.6 us of the release.
#. Send the job's records, each edge before the fence that covers its first
   line, and keep the look-ahead and live-edge rules of the specification.
#. Take the dose lines on the east port. Line 0 comes out once a fence
   covers it.

After a job, read ERROR. A set bit names a record or line that did not come
out as sent. Write 1 to a bit to clear it.

Recovery
--------

If the edge link loses framing (ERROR.beat_overrun, or a controller restart
in mid-record), set and clear CONTROL.input_reset. When edge_ready is high
again, read RECORDS and resume from that record number. The dose port and
the lines already built are not affected.

To abandon a job, set and clear CONTROL.core_reset. The chip stops the dose
port at a beat boundary, clears its state and runs the initialization pass,
and the next job starts at line 0 and record 0. The registers keep their
values.

edge_clk must run whenever rst_n is high, because both reset sequences wait
for an acknowledge from the edge_clk domain.

Board timing
============

The budgets in the Timing constraints section of the specification are
given at the chip's pins. Board skew between a forwarded clock and its data
counts against them.

.. table:: What the budgets leave for the board

   ======================================  =============================================================
   interface                               board allowance
   ======================================  =============================================================
   edge_data, edge_valid                   must reach the pins within 4.5 ns after edge_clk rises there,
                                           including the controller's clock-to-output and the skew
                                           between edge_clk and the data lines
   dose_data, dose_line_start, dose_valid  valid at the chip's pins 8 ns before the next dose_clk rising
                                           edge there, and held for 0 ns after it, so route dose_clk
                                           and the data lines with equal delay
   spi_mosi, spi_cs_n                      valid within 8 ns after the falling spi_sclk edge at the pins
   spi_miso                                valid 8 ns before the rising spi_sclk edge at the pins, so
                                           the traces there and back and the controller's setup must
                                           fit in 8 ns
   edge_ready, dose_ready                  asynchronous, no budget
   ======================================  =============================================================

Each output was timed into 10 pF. A heavier load slows the pad (about
4.3 ns into 10 pF at the slow corner), so keep the traces short or use the
timing models below to check your own load.

Scan test
=========

The chip has eight scan chains in four shift groups. The pin map and the
chain order are the files ``scan/test_pins.txt`` and ``scan/chains.txt``,
written by the scan stitching stage.

.. table:: Tester set-up

   =========  ==========================================================================
   step       pins
   =========  ==========================================================================
   reset      pulse rst_n low for at least 20 ns, then hold it high for the whole test
   shift      test_mode 1, scan_en 1, clk_core at 100 MHz
   capture    test_mode 1, scan_en 0, clk_core at 25 MHz, inputs applied well before the
              capture edge, outputs strobed 8 ns before the next clk_core edge
   =========  ==========================================================================

Chain ``c`` shifts in on edge_data[c] and out on dose_data[c]. In shift,
group ``k`` (chains ``2k`` and ``2k + 1``) takes one shift on every fourth
clk_core edge, so you present a new bit on a chain's input once every four
clk_core cycles, in time for its group's edge. The stagger counter counts
every clk_core edge from the release of rst_n, whatever the mode, and group
``k`` shifts on edges ``k + 1``, ``k + 5`` and so on, counting the first
rising edge after the release as edge 1. Keep count of the edges from the
release, or release rst_n with test_mode and scan_en already high, as the
project's shift simulation does. The chains hold 575 to 591 flops, so a full
load takes 591 shifts of each group, which is 2,364 clk_core cycles or
23.6 us at 100 MHz. The two stagger counter flops are not on any chain.

No test patterns are delivered. The SRAMs are disabled in test mode and
their BIST pins are tied off, so scan does not cover them, and they are
exercised only by function-mode jobs.

Hand-off views
==============

``make handoff`` writes these views into ``build/handoff`` from the final
database and the sign-off run's extraction.

.. table:: Hand-off views

   ===================================  ========================================================
   file                                 content
   ===================================  ========================================================
   ``briar_vrc.gds``                    final layout with seal ring, metal and active fill
   ``briar_vrc.v``                      final netlist, with scan and the clock tree
   ``briar_vrc.lef``                    abstract with the bond pads as pins
   ``briar_vrc_{slow,typ,fast}.lib``    timing models in function mode, one for each corner,
                                        each written in a session with only that corner loaded
   ``briar_vrc_{slow,typ,fast}.spef``   parasitics of the routed chip for each corner
   ``constraints/*.sdc``                the SDC of function, shift and capture mode
   ``scan/chains.txt``                  chain order
   ``scan/test_pins.txt``               test pin map
   ``ir/func``, ``ir/shift``            static IR-drop maps of both workloads
   ===================================  ========================================================

The timing models include the board drivers (sg13g2_buf_4) and loads of
the specification in every arc, so they describe the chip as the board sees
it. There are no models for shift and capture mode. The corners are slow
(1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V, -40 C), with 5% OCV
in the sign-off timing.

Limitations
===========

* The sign-off run of the final chip ends SIGNOFF OPEN, not SIGNOFF PASS.
  Every check passes except the routing layer check, which counts the
  TopMetal2 pins of the 47 signal bond pads as signal wiring above Metal5.
  No signal wire is above Metal5.
* A CONTROL reset bit that is set when test_mode rises holds the reset
  sequencer, with edge_ready and dose_valid low, until test_mode falls. Scan
  test loads every state and does not depend on this.
* The clock trunks from the pads to the clock root run mostly on Metal2 and
  Metal3, not on Metal4 and Metal5. Insertion delay and skew meet their
  limits as built.
