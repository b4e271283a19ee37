========================
Briar-VRC specification
========================

Briar-VRC converts track outlines into laser dose. It sits between a laser
system's job controller and its modulator driver. The controller streams
edges as 128-bit records on the west port, and the chip sends raster lines of
2,048 pixels with an 8-bit dose per pixel on the east port. Registers are
read and written over SPI on the north side.

The chip is built in IHP SG13G2 with a 115 MHz core clock (8.695 ns). It has
68 pads, seven SRAM macros and about 30,000 cells, with full scan. Ports,
registers, frame formats and the places where two requests can meet are
given in the Briar-VRC interface document. This document gives the function,
the architecture and the physical plan.

Coordinates
===========

Positions along a line are counted in subpixels of 1/32 pixel. Pixel ``i``
covers subpixels ``32*i`` to ``32*i + 31``. Scan line numbers are 16 bits
wide and wrap, so every difference of line numbers in this document is taken
modulo 65,536 and written ``mod``.

Records
=======

A record is 128 bits long and is sent as 8 beats of 16 bits, low beat first
(beat 0 carries bits [15:0]). Bits [127:126] give the type.

.. table:: Record types

   ====  =================================
   type  record
   ====  =================================
   0     edge
   1     fence
   2, 3  reserved, treated as a bad record
   ====  =================================

.. table:: Edge record (type 0)

   ========  ============  ====================================================================
   bits      field         meaning
   ========  ============  ====================================================================
   [16:0]    x0            x where the edge meets line y0, unsigned, subpixels (0 to 131,071)
   [33:17]   x1            x where the edge meets line y0 + ylen, one line after its last
                           crossing, unsigned, subpixels
   [49:34]   y0            first line on which the edge has a crossing
   [61:50]   ylen          number of lines with a crossing, 1 to 4,095 (0 is a bad record)
   [62]      corner_start  the edge starts at a corner, so the velocity profile applies near y0
   [63]      corner_end    the edge ends at a corner, so the velocity profile applies near y0 +
                           ylen - 1
   [125:64]  reserved      ignored, written as zero by the sender
   ========  ============  ====================================================================

A fence record (type 1) carries a line number ``L`` in bits [15:0] and states
that every edge with ``y0 <= L`` has been sent. Its other bits are ignored.

Ingest rules
============

Ingest decides each record's outcome in the order received. A dropped
record is counted and sets its ERROR bit at once, even while an earlier
accepted edge or fence waits. Ingest keeps ``F``, the last fence accepted,
which is 16'hFFFF ("none") after reset. Checks are made in the order of the
table, and the first that matches decides.

.. table:: Record outcome

   ============================================  ===============================================
   condition                                     outcome
   ============================================  ===============================================
   type 2 or 3, or an edge with ylen = 0         bad record, dropped, ERROR.bad_record set
   fence with ``1 <= (L - F) mod < 32768``       accepted, ``F := L``
   any other fence                               ignored, no error
   edge with ``d = (y0 - F - 1) mod < 256``      accepted
   edge with ``256 <= d < 32768``                far ahead, dropped, ERROR.far_edge set
   edge with ``d >= 32768`` (y0 at or before F)  late, dropped, ERROR.late_edge set
   ============================================  ===============================================

Before the first fence ``F`` is 16'hFFFF, so edges with y0 of 0 to 255 are
accepted and the first fence must name a line from 0 to 32,766.

An accepted edge or fence can stall ingest, which then back-pressures the
west port and drops nothing. An edge waits while ``(y0 - cur) mod >= 256``,
where ``cur`` is the next line that intersect will process, and while the
free-slot list is empty. A fence waits while ``(L - cur) mod >= 32768``. It
takes effect for the line sequence and FENCE once every earlier record has
been fully written into the segment store and its bin and that wait has
ended, while later records are checked against the new ``F`` at once. The
waits end by themselves as long as the controller keeps the rules below and
the east port drains.

The RECORDS register counts every record that ingest has taken, that is,
whose eighth beat has left the beat FIFO, whatever its outcome. It is 16 bits
wide and wraps. rst_n and the core reset clear it, and the input-port reset
does not.

Controller rules
================

The controller must keep these rules. An edge that breaks the first is
dropped as late or far ahead. Breaking the second can leave ingest waiting
for a free slot that only a later fence would release.

* Send each edge before the fence that covers its y0, and only while
  ``y0 <= F + 256`` (look-ahead of 256 lines).
* Keep at most 512 live edges outstanding. An edge is live while its last
  line (y0 + ylen - 1) is at or after ``F + 1``, the first line not yet
  fenced.
* Expect line ``y`` only after a fence ``L >= y`` has been sent. Lines come
  out in order 0, 1, 2 and so on from reset, one line for each line number,
  and a line with no edges is all zero.
* Keep edge_clk running while rst_n is high. The core and input-port reset
  sequences wait for an acknowledge from the edge_clk domain.
* After an input-port reset, read RECORDS and resume with record number
  RECORDS, counting from 0 at the first record sent after the last rst_n or
  core reset, modulo 65,536.

Dose arithmetic
===============

Every step below is bit-exact. The reference model computes the same values
and the testbench compares every output beat.

Per edge
--------

Ingest computes, once per edge::

   dx     = x1 - x0                                  18-bit signed, subpixels
   step   = sign(dx) * floor(|dx| * 128 / ylen)      25-bit signed, units of 2^-12 pixel per line
   x_cur  = x0 * 128                                 26-bit signed, units of 2^-12 pixel
   i      = min(31, |step| >> 9)
   arc    = ARC[i]

The divider retires four quotient bits a cycle. ``|dx| * 128`` is below
2^24, so the quotient takes 6 cycles. The arc-length factor table is 1.7
fixed point (128 is 1.0), with

``ARC[i] = min(255, floor(128 * sqrt(1 + ((i + 0.5) / 8)^2) + 0.5))``

The table holds 128, 130, 134, 140, 147, 155, 165, 175, 187, 199, 211, 224,
237 and 251 for ``i`` = 0 to 13, and 255 from ``i`` = 14 on.

Per crossing
------------

On its k-th line (``k = 0`` to ``ylen - 1``, line ``y0 + k``) the edge gives
one crossing. ``x_cur`` is built by repeated addition, so it equals
``x0 * 128 + k * step``::

   xc = min(65536, max(0, (x_cur + 64) >> 7))        17-bit crossing key, subpixels

The velocity profile lowers the dose near flagged corners. ``ds = k`` counts
only if corner_start is set and ``de = ylen - 1 - k`` only if corner_end is
set, and ``d`` is the smaller of the counted distances::

   v = 256                                  if no corner is flagged or d >= CORNER_LINES
   v = min(256, VMIN + d * VSTEP)           otherwise        (0.8 fixed point, 256 is 1.0)
   w = (arc * v) >> 8                       8-bit weight, 1.7 fixed point

Sorting and pairing
-------------------

Each crossing becomes a 25-bit entry ``{xc[16:0], w[7:0]}``, compared as one
unsigned number. sort_array keeps the SORT_DEPTH smallest entries of the
line. Further entries are dropped and set ERROR.sort_overflow. SORT_DEPTH is
62.

The sorted entries ``e0 <= e1 <= ...`` are paired into spans (e0, e1),
(e2, e3) and so on. An odd number of kept entries drops the last one and
sets ERROR.odd_crossings.

Span dose
---------

A span has a left crossing ``(xl, wl)`` and a right crossing ``(xr, wr)``
with ``xl <= xr``. DOSE and CONTOUR are the register values taken at the
start of the line::

   w_span = (wl + wr + 1) >> 1
   p      = min(255, (DOSE * w_span) >> 7)       dose of a fully covered pixel
   cl     = min(255, (CONTOUR * wl) >> 7)        contour dose of the left crossing
   cr     = min(255, (CONTOUR * wr) >> 7)        contour dose of the right crossing
   cp(x)  = min(2047, x >> 5)                    pixel that takes a crossing's contour dose

If ``xl < xr``, pixels ``xl >> 5`` to ``(xr - 1) >> 5`` are covered, and
pixel ``i`` gets::

   cov(i)  = min(xr, 32*i + 32) - max(xl, 32*i)          1 to 32
   fill(i) = p if cov(i) = 32, else (p * cov(i)) >> 5

If ``xl = xr`` the span has no fill. The span adds to pixel ``i``::

   c(i) = min(255, fill(i) + (cl if i = cp(xl)) + (cr if i = cp(xr)))

and the row buffer takes ``new = min(255, old + c(i))``. Every line starts
from a buffer of zeros. Spans are applied in ascending order, but the result
does not depend on the order, because each term is non-negative and every
addition saturates at 255. The contour dose follows the arc length through
``w``, so the outline of a track is exposed in proportion to its length.

Worked example
--------------

Take DOSE = 128, CONTOUR = 16, CORNER_LINES = 8, VMIN = 128 and VSTEP = 16,
and send three records: edge A (x0 = 3,200, x1 = 3,840, y0 = 0, ylen = 41,
corner_start set), edge B (x0 = x1 = 3,300, y0 = 2, ylen = 1) and a fence for
line 2.

.. table:: Line 2 of the example

   =========================  ===============================================================
   quantity                   value
   =========================  ===============================================================
   edge A                     dx = 640, step = floor(81,920 / 41) = 1,998, i = 3, arc = 140
   edge A at k = 2            d = 2, v = 128 + 2 * 16 = 160, w = 140 * 160 >> 8 = 87, x_cur =
                              409,600 + 3,996 = 413,596, xc = 3,231
   edge B at k = 0            arc = 128, v = 256, w = 128, xc = 3,300
   span                       w_span = 108, p = 108, cl = 10, cr = 16
   pixel 100                  cov = 1, fill = 3, plus cl, dose 13
   pixels 101 and 102         dose 108
   pixel 103                  cov = 4, fill = 13, plus cr, dose 29
   row buffer word 25         32'h1D6C6C0D
   beats 50 and 51 of line 2  16'h6C0D and 16'h1D6C
   =========================  ===============================================================

Lines 0 and 1 hold only one crossing each, so they come out all zero and
ERROR reads 16'h0010 (odd_crossings). RECORDS reads 3.

Output
======

Line ``y`` is sent as 1,024 beats. Beat ``j`` carries pixel ``2j`` in bits
[7:0] and pixel ``2j + 1`` in bits [15:8], and dose_line_start is high with
beat 0. The beat protocol is in the Briar-VRC interface document.

Units and line pipeline
=======================

.. table:: Units

   ===========  ===============================================================
   unit         function
   ===========  ===============================================================
   edge_port    captures beats on edge_clk into a 32-beat asynchronous FIFO
                with Gray pointers, drives edge_ready
   ingest       assembles records, applies the ingest rules, divides, looks
                up the arc factor, writes the segment store, keeps the bins
                (u_bin) and the free-slot list
   intersect    sequences lines, walks the active lists (u_ael_a, u_ael_b)
                and bin chains with two lanes, computes crossings and weights
   sort_array   holds SORT_DEPTH entries, inserts one a cycle, drains in
                order
   span_fill    pairs crossings, computes span doses, read-add-write of four
                pixels a cycle
   row_buffers  buffer states, port muxing of u_row_a and u_row_b, clearing
                at initialization
   dose_port    streams the full buffer and clears it behind the read,
                dose_clk divider, dose_ready synchronizer
   spi_regs     SPI slave on spi_sclk, register file on the core clock
   test_ctrl    stagger counter, group clock gates, test clock muxes,
                scan-out muxes
   reset_ctrl   reset synchronizers, core and input-port reset sequences,
                initialization pass
   ===========  ===============================================================

The planned sizes are 10,000 cells for sort_array, 7,000 for intersect,
5,500 for ingest with edge_port, 3,500 for span_fill with row_buffers, and
4,000 for dose_port, spi_regs, test_ctrl and reset_ctrl.

Line sequence
-------------

intersect owns ``cur``, the next line to process, which is 0 after reset.
Line ``cur`` starts when the initialization pass has ended, the last fence
``L`` to take effect covers it with ``(L - cur) mod < 32768``, and a zeroed
row buffer is free. Then:

#. DOSE, CONTOUR, CORNER_LINES, VMIN and VSTEP are copied into the line
   snapshot, which intersect and span_fill use for the whole line.
#. sort_array is cleared, and bin ``cur mod 256`` is read and cleared
   through ingest's bin service.
#. The walk visits every edge on the active list and every new edge on the
   bin chain. For each edge it reads the record, sends the crossing to
   sort_array, and steps the edge (x_cur += step, k += 1, remaining -= 1).
   An edge with lines left is written back and its slot appended to the
   other active list. An edge with none left returns its slot to the free
   list. The two lanes take alternate edges.
#. sort_array drains in ascending order into span_fill, which fills the
   buffer. When the last write has landed, the buffer is handed to
   dose_port, the active lists swap and ``cur`` advances.

Lines do not overlap. The walk of line ``cur + 1`` starts after the fill of
line ``cur`` is complete.

Cycle budget
------------

The east port sets the pace. 1,024 beats at half the core clock take 2,048
core cycles (17.81 us), and dose_port fetches the first word of the next
buffer before the last beat of the current one leaves, so a line that is
ready in time costs no idle beat. One buffer fills while the other streams,
so the walk and fill of a line must end within 2,048 cycles. For a line of
64 crossings (32 spans) they take about 790 cycles.

.. table:: Fill of a 64-crossing line (estimate)

   ===========  ==========================================================
   core cycles  step
   ===========  ==========================================================
   about 6      snapshot, sort clear, bin read and clear (read latency 2)
   192          walk at 3 cycles an edge, 64 edges
   about 8      walk pipeline tail (read latency, lane, last write-back)
   0            sort insertion, one a cycle, overlapped with the walk
   at most 575  fill at one word a cycle, at most 512 words plus one word
                shared by each pair of neighbouring spans (31), and at
                least 2 cycles a span
   about 6      read-add-write tail and hand-over
   about 790    total
   ===========  ==========================================================

The margin is about 1,250 cycles. The workload run of the testbench prints
``FIGURE line_cycles N``, the longest interval in core cycles between
successive dose_line_start beats in steady state, which must be at most
2,048.

Ingest must keep up with the west port, which delivers one record per 80 ns,
or 9.2 core cycles, at full rate. Ingest needs at most two segment-store
accesses per record (reading the link of the free slot it takes, and
writing the record), and during the walk it owns one cycle in three, so it
can take one record every 6 cycles. The divider takes 6 cycles and the bin
update on u_bin takes 3.

Segment store
=============

The segment store holds one working record per live edge, 512 in all. Slot
``s`` is address ``s`` in both u_seg_lo and u_seg_hi, and the 128-bit word is
``{hi[63:0], lo[63:0]}``.

.. table:: Working record

   ====  =======  =============================================================================
   half  bits     field
   ====  =======  =============================================================================
   lo    [25:0]   x_cur, signed, units of 2^-12 pixel
   lo    [50:26]  step, signed, units of 2^-12 pixel per line
   lo    [63:51]  zero
   hi    [11:0]   remaining lines including the current one (1 to 4,095)
   hi    [23:12]  k, lines since y0 (0 to 4,094)
   hi    [31:24]  arc factor
   hi    [32]     corner_start
   hi    [33]     corner_end
   hi    [43:34]  next, ``{valid[43], slot[42:34]}``, the bin chain while the edge waits in its
                  bin, the free list while the slot is free
   hi    [63:44]  zero
   ====  =======  =============================================================================

.. table:: Segment-store writes

   ===================  ===============  =====================================================
   writer               mask             content
   ===================  ===============  =====================================================
   ingest, new edge     all 128 bits     x_cur = x0 * 128, step, remaining = ylen, k = 0, arc,
                                         flags, next = old head of the bin
   walk write-back      lo and hi[33:0]  stepped x_cur, k and remaining, next left alone
   walk retire          hi[43:34]        next = head of the free list
   initialization pass  hi[43:34]        next of slot ``i`` = ``{1, i + 1}`` for ``i < 511``,
                                         and ``{0, 0}`` for slot 511, head = 0
   ===================  ===============  =====================================================

Bins are stacks. A new edge's link names the old head of its bin, so each
record costs one segment-store write and the bin word holds only
``{valid, head}`` in bits [9:0]. The free list is a linked list through the
same field. The walk pushes a slot in its write-back cycle and ingest pops
one for each new edge. An active-list entry is 16 bits with the slot in
[8:0] and zeros above.

During the walk the single port runs a fixed frame of three cycles: walk
read, walk write-back, ingest. Outside the walk every cycle belongs to
ingest except those intersect needs. Each lane handles every other edge, so
it has two frames (6 cycles) from read data to write-back.

Memories
========

.. table:: SRAM instances

   ==================  ===============================  ===============  ============
   instance            macro                            size (um)        use
   ==================  ===============================  ===============  ============
   u_seg_lo, u_seg_hi  RM_IHPSG13_1P_512x64_c2_bm_bist  784.48 x 191.34  segment store
   u_bin               RM_IHPSG13_1P_256x32_c2_bm_bist  416.64 x 118.78  bin heads
   u_ael_a, u_ael_b    RM_IHPSG13_1P_512x16_c2_bm_bist  236.8 x 191.34   active lists
   u_row_a, u_row_b    RM_IHPSG13_2P_512x32_c2_bm_bist  685.49 x 219.77  row buffers
   ==================  ===============================  ===============  ============

The segment store's single port follows the frame described above. u_bin
belongs to ingest, which appends to bins, serves intersect's bin read and
clear, and zeroes the table at initialization. The active lists swap each
line, so one is read while the other is written. Each row buffer holds 512
words of four pixels, and its port A reads while port B writes.

Row buffer word ``n`` holds pixel ``4n + b`` in bits ``[8b+7:8b]``.

Every macro sits in a wrapper (sram_512x64, sram_256x32, sram_512x16,
sram_2p_512x32) whose macro instance is u_macro. A request driven from flops
in cycle ``c`` is sampled by the macro at the end of ``c``, and the read data
is captured by the wrapper's output flops at the next edge, so it is valid
throughout cycle ``c + 2`` (read latency 2). Macro inputs come straight from
the owner's flops through at most one mux level, and read data goes straight
into the output flops, because the macro's read data arrives 5.1 to 6.9 ns
after the clock at the slow corner. Macro inputs need up to 1.4 ns of hold
at the slow corner, so expect a delay cell on most of them. A_DLY and B_DLY
are tied to 1, BIST pins are tied off, and test_mode disables every macro,
so scan never writes a memory.

.. table:: Row buffer ports by buffer state

   =========  ==========================================  ==============================
   state      port A (read)                               port B (write)
   =========  ==========================================  ==============================
   FILLING    span_fill read                              span_fill write-back
   FULL       dose_port prefetch of word 0                idle
   STREAMING  dose_port read, one word per 4 core cycles  zero written behind the read
   EMPTY      idle                                        idle (zeros at initialization)
   =========  ==========================================  ==============================

A buffer moves EMPTY, FILLING, FULL, STREAMING and back to EMPTY when its
last word has been cleared.

span_fill updates a word with a read-add-write. The read is requested in
cycle ``c``, the data is valid in ``c + 2`` and is added and saturated there,
and the write is driven on port B in ``c + 3``, four cycles in all against a
limit of five. A later request to a word that is still in flight takes the
newest in-flight value instead of the stale macro data, because neighbouring
spans very often share a word. The design never relies on a same-cycle
read and write of one address.

Initialization pass
-------------------

SRAM contents are random at power-up and stale after a core reset. After
rst_n or a core reset, a pass of 512 cycles (init_addr 0 to 511) writes zero
to u_bin words 0 to 255 and to words 0 to 511 of both row buffers through
port B, and builds the free list. edge_ready and dose_valid stay low and
intersect stays idle until it ends.

Clocks and modes
================

The mode is set by the test pins. Function mode has test_mode low. Shift has
test_mode and scan_en high, and capture has test_mode high and scan_en low.

.. table:: Clocks (SDC names)

   ============================  ==============================  ========  ========  ========
   clock                         source                          func      shift     capture
   ============================  ==============================  ========  ========  ========
   clk_core                      pad clk_core                    8.695 ns  10 ns     40 ns
   edge_clk                      pad edge_clk                    10 ns     not used  not used
   spi_sclk                      pad spi_sclk                    40 ns     not used  not used
   dose_clk                      generated, clk_core / 2, on     17.39 ns  none      none
                                 output port dose_clk
   shift_clk_g0 to shift_clk_g3  generated at each group clock   none      40 ns     none
                                 gate, one pulse per 4 clk_core
                                 edges
   ============================  ==============================  ========  ========  ========

Uncertainty is 0.26 ns for setup and 0.05 ns for hold on every clock.

clk_core feeds a buffered trunk to the clock root near the centre of the
registers. At the root, four group clock gates (u_group_gate0 to
u_group_gate3) drive one subtree each as clk_group[3:0]. In function and
capture mode all four are open. In shift, a 2-bit stagger counter on the
ungated clk_core opens gate ``k`` only while the count equals ``k``, so each
group shifts at 25 MHz and the four groups take turns. Functional clock gates
sit below the group trees, one for each register bank of 8 bits or more with
a common enable. Their test enable is shift_en, scan_en gated by test_mode in
one cell of test_ctrl (u_shift_en_gate), so function mode ignores scan_en.

In test mode, clock muxes at the root replace edge_clk by clk_group[0] and
spi_sclk by clk_group[3], so those domains shift with their groups. The
spi_miso launch flop is a rising-edge flop on miso_clk, which is inverted
spi_sclk in function mode and clk_group[3] in test mode. A falling-edge flop
behind a rising-edge flop would take the new value within the same group
pulse and shorten its chain by one stage.

dose_clk comes from a divider flop in dose_port that toggles every core cycle
and is reset by rst_n only. It reaches the pad through a clock buffer
(u_dose_clk_buf). The dose outputs change only on the core edge at which
dose_clk rises.

Scan
====

There are 8 chains in 4 groups. Chain ``c`` belongs to group ``c / 2``
(integer division), shifts in on edge_data[c] and out on dose_data[c]. The
two stagger counter flops and the spare flops (see Spare cells) are the only
flops left out of the chains. Scan
replacement and stitching run on the placed design and order each chain by
location. Every scan flop's scan enable is shift_en. A chain never ends on the first stage of a synchronizer, to keep
that stage's output net short and its resolution time intact.

Chains must lie within 5% of each other in length, and the two chains of a
group are equal within one flop. Each group must therefore hold 24.4% to
25.6% of the scan flops, since 25.6 / 24.4 = 1.049. Group membership is
fixed per register bank by a map in briar_core, with split parameters in
sort_array (SORT_SPLIT), intersect (lanes) and ingest, and the map is tuned
after synthesis.

.. table:: Initial group map

   =====  ============================================================================
   group  register banks
   =====  ============================================================================
   0      edge_port (both sides), front of ingest
   1      back of ingest, sort entries below SORT_SPLIT
   2      sort entries from SORT_SPLIT, intersect lane 1
   3      intersect sequencer and lane 0, span_fill, row_buffers, dose_port, spi_regs,
          reset_ctrl
   =====  ============================================================================

In test mode the reset synchronizers and reset sequencers are bypassed and
every asynchronous reset follows rst_n directly. The synchronizers of the
other crossings (the beat FIFO's pointers, the edge port's enable and
overrun, the dose port's ready, the reset acknowledge and the SPI
crossings) are not bypassed: their flops are scan flops on the chains.
The sequencer's own state still advances on its group clock: a reset bit
of CONTROL set in test mode holds it in its hold state, with edge acceptance
off and the dose port stopped, until test_mode falls, because the input path reset is held off in test mode and
its acknowledge never comes. Scan test loads that state like any other and
does not depend on it. The stagger counter is 0 after
rst_n, so group ``k`` shifts on the clk_core rising edges numbered
``k + 1``, ``k + 5``, ``k + 9`` and so on, counting the first rising edge
after rst_n rises as edge 1. With about 5,000 scan flops (estimate) a chain
holds about 625 flops and a full load takes about 25 us.

Manufacturing test
==================

The chip is tested for single stuck-at faults through its scan chains. The
project generates the patterns itself from the final netlist (``make
atpg``), because no ATPG tool is installed, and runs every pattern through
the STIL file on that netlist (``make pattern_sim``). Both run in ``make
signoff``.

Fault model
-----------

Every input and output pin of every standard cell with a logic function
carries a stuck-at-0 and a stuck-at-1 fault. Gates, flops, clock gates, tie
cells and spare cells are included. The test boundary is the core side of
the pad cells, so an input pad's p2c and an output pad's c2p are the primary
inputs and outputs. Fill, decap and antenna cells have no logic function,
and the pads' insides, the bond pads and the corners lie outside the
boundary, so none of them carries faults. The SRAMs carry no faults of their
own. Every memory enable is ``enable & ~test_mode`` in the RTL, so in test
mode no memory writes or reads. Its outputs keep the unknown contents of
before the test, and its inputs are not observed.

Faults are collapsed by equivalence. An input stuck at a value that forces
the cell's output to a constant is equivalent to that output fault, and on a
net with a single load the driver's fault is equivalent to the load's.

Capture at 25 MHz detects stuck-at faults only. Transition faults need a
launch and a capture at speed, which this test does not apply.

Capture procedure
-----------------

A pattern is loaded with every group shifting 592 times, one more than the
longest chain, in the stagger order at 100 MHz. Three 40 ns cycles follow:

#. scan_en falls and the pattern's primary inputs are applied,
#. the outputs are strobed at 12 ns and clk_core rises at 20 ns,
#. scan_en rises and the inputs return to their shift values.

The next load then shifts the captured values out. The capture edge clocks
every group, since the group clock gates are open in capture mode. A flop
behind a functional clock gate captures only when the gate's enable is high,
and the ATPG models that. The capture edge also advances the stagger
counter, so each load starts one group later than the one before.

A capture pattern has one clk_core edge. A second edge would let a pattern
write a memory and read it back only if a memory enable could rise, and
test_mode holds every one of them low, so further edges gain nothing for the
faults around the memories.

.. list-table:: Tester pins in capture
   :header-rows: 1
   :widths: 40 40

   * - pins
     - role
   * - edge_data[15:0], edge_valid, dose_ready, spi_cs_n, spi_mosi
     - applied per pattern in the first cycle
   * - test_mode 1, rst_n 1, edge_clk 0, spi_sclk 0
     - held for the whole capture
   * - scan_en
     - 0 in the three capture cycles, 1 in shift
   * - clk_core
     - one rising edge
   * - edge_ready, dose_clk, dose_data[15:0], dose_line_start, dose_valid,
       spi_miso
     - strobed 8 ns before the capture edge

Outside capture, spi_cs_n is held at 1 and the other inputs at 0, apart from
the scan inputs.

Reset procedure
---------------

A reset pattern tests the asynchronous resets. It is loaded like a capture
pattern, with each flop opposite its reset value where the pattern needs it,
and then:

#. rst_n falls with every clock held (clk_core 0, test_mode 1, scan_en 1)
   and stays low for 40 ns,
#. rst_n rises, the outputs are strobed 11 ns later, and the next clk_core
   edge, the first of the next load, comes 25 ns after the release.

In test mode rst_n reaches every flop's reset through the reset bypasses, so
the pulse clears or sets each flop with a reset, the stagger counter
included, and the next load starts with group 0. The unload shows every
flop that the pulse did not reach.

The times rest on the kit's reset figures at the slow and fast corners. The
longest minimum pulse width of RESET_B is 4.14 ns, the longest recovery time
1.51 ns (sg13g2_sdfrbpq_2 at slow) and the longest removal time 0.034 ns.
The shift and capture constraints bound the path from rst_n to every reset
pin at one core period, 8.695 ns, with the recovery time, and the release
reaches the next edge 25 ns later. Removal is not timed, because the clocks
stay low through the pulse and for 25 ns after it. The timing simulation
measures both times at the ports at the slow and fast corners.

Fault classes
-------------

.. table:: Fault classes

   =====  ==============================  ==============================================================
   class  name                            meaning and proof
   =====  ==============================  ==============================================================
   DS     detected by simulation          the fault simulation of the capture and reset patterns shows a
                                          known value opposite to the good one at an observe point
   DI     detected by implication         the sequential fault simulation of the two flush patterns in
                                          shift mode shows a known value opposite to the good one at a
                                          scan output
   PD     possibly detected               the faulty value at the observe point is unknown where the good
                                          one is known
   UU     unused                          no structural path to an observe point, or pin not connected
                                          (the spare cells' open outputs)
   TI     tied                            the site is held at the stuck value by tie cells or tied pins
   BL     blocked                         the site is held at the stuck value by test_mode, or every path
                                          is blocked by it (constant propagation), a disabled memory's
                                          inputs included
   RE     redundant                       no test exists with test_mode applied (UNSAT on the fault's
                                          cone, with the memory outputs free), or a scan enable stuck-at 0
                                          whose flop captures the same value either way (SAT)
   AU     ATPG-untestable                 a test exists only if a memory output is controlled, or a pin
                                          that a procedure holds (rst_n, scan_en, clk_core, edge_clk,
                                          spi_sclk) blocks every test
   ND     not detected                    none of the above
   AB     aborted                         the SAT search reached its conflict limit
   =====  ==============================  ==============================================================

UU, TI, BL and RE are undetectable, and each rests on a proof by structure,
constant propagation or SAT. Only test_mode, which is constant through the
whole test, and the design's own ties make a fault blocked or tied. A pin
that a procedure holds does not, since another procedure moves it. A search
that gives up is aborted, never redundant. Test coverage is (DS + DI) / (all
- UU - TI - BL - RE), and fault coverage is (DS + DI) / all. PD counts as
not detected.

The flush simulation runs the whole netlist cycle by cycle in three values:
test_setup, then each group's shift edges in the stagger order, the stagger
counter, the group and functional clock gates, the clock network at both
levels of clk_core and the scan-out muxes. A stuck clock net loses its
edges. Every state starts unknown except what test_setup's reset clears.
The simulation cannot show a slow or skewed edge, a glitch, or a fault that
acts only between edges. An older rule, found by tracing the scan path, the
clock network, scan_en and the resets, is kept as a cross-check, and
``test/coverage.txt`` lists every class that it names and the simulation
does not detect.

Coverage
--------

The target is 98% test coverage of the collapsed faults. The test reaches
98.64%.

.. table:: Stuck-at coverage, final netlist (run full33)

   ==============================================  ===================  ===================
   figure                                          collapsed            full
   ==============================================  ===================  ===================
   faults                                          161,200              258,148
   detected by simulation (DS)                     107,548              188,784
   detected by implication (DI)                    40,477               48,799
   possibly detected (PD)                          1,251                1,879
   unused, tied, blocked (UU, TI, BL)              4,518, 1,627, 4,024  6,379, 2,461, 7,341
   redundant (RE)                                  965                  1,683
   ATPG-untestable (AU)                            789                  821
   not detected, aborted (ND, AB)                  1, 0                 1, 0
   test coverage                                   98.64%               98.88%
   test coverage with AU counted apart             99.16%               99.21%
   fault coverage                                  91.83%               92.03%
   ==============================================  ===================  ===================

Of the 789 AU classes, 784 need a memory output to be controlled, 3 are
held by rst_n and 2 by clk_core in capture. The 1,251 PD classes are clock
and scan enable faults of flops that the flush leaves unknown: the 254
memory read-data flops have no reset, so a fault that stops their clock or
their shift leaves the power-up value, which no tester knows. The 3,814 BL
classes at the memory inputs, 95% of the BL classes, are blocked by the
memory enables. A test-mode enable of each memory with a bypass from its
data input to its output would reach the AU and BL classes around the
memories, a design change that this release does not make.

The pattern set holds 2 flush, 1,738 capture and 2 reset patterns. At the
tester's shift rate each load takes 4 x 592 cycles of 10 ns, 23.68 us, so the
whole test takes 41.48 ms, and it carries 16,580,996 bits of scan and
primary-pin data.

Resets
======

Every flop has an asynchronous active-low reset. rst_n comes from its pad,
is asserted at once, and is released through a two-flop synchronizer in the
core and edge_clk domains. The core and input-port resets are bits of the
CONTROL register. The SPI frame logic is also reset while spi_cs_n is high,
because mode 0 gives no clock edge between frames.

.. table:: Resets

   ================  ==============================================================
   reset             clears
   ================  ==============================================================
   rst_n             every flop, including the register file, the SPI holding flops
                     and request toggles, the dose_clk divider and the stagger
                     counter
   core reset        ingest, intersect, sort_array, span_fill, the row buffer
                     logic, dose_port apart from its divider and output stage, the
                     input path on both sides, RECORDS, F and cur
   input-port reset  the beat FIFO, both its pointers and their synchronizers, the
                     edge-side registers, ingest's beat counter and record
                     assembler
   SPI frame reset   the SPI shift register, bit counter and MISO shift register
   ================  ==============================================================

No reset clears the SRAMs, which the initialization pass rewrites. The core
reset leaves the register file, the SPI slave, the dose_clk divider and the
output stage alone. The input-port reset leaves RECORDS alone, and a record
that ingest has already taken always finishes.

Core reset sequence
-------------------

When the core sees CONTROL.core_reset at 1, reset_ctrl:

#. asserts dose_stop, and dose_port drops dose_valid and dose_line_start at
   its next launch edge and holds them low, so the receiver never sees a
   runt pulse or a short beat,
#. asserts the core reset and the input-path reset two core cycles later,
   and holds them while the bit is 1, for at least 8 core cycles, and until
   the edge side has acknowledged the input-path reset through a
   synchronizer,
#. releases them and runs the initialization pass, then releases dose_stop
   and edge_ready.

The line in progress on the east port is abandoned. After the sequence the
job starts again from line 0 and record 0 with F at "none". dose_clk keeps
running throughout.

The input-port reset is held in both domains while CONTROL.input_reset is 1
(or during a core reset), for at least 8 core cycles and until the edge side
acknowledges. edge_ready stays low until both sides are released and then
for 4 more edge_clk cycles.

Minimum lengths and reset-to-ready
----------------------------------

rst_n reaches every flop asynchronously and needs no clock to act. Hold it
low for at least 20 ns, which covers the reset tree (estimated below 3.5 ns,
like the clock tree) and the flops' minimum reset pulse with a wide margin.

The core and input-port resets need no minimum at the register. reset_ctrl
stretches each to at least 8 core cycles (69.6 ns) and waits for the edge
side's acknowledge, which takes at most 3 edge_clk cycles and 3 core cycles
(56.1 ns). You can therefore clear the bit in the frame after the one that
set it.

Each derivation counts the core cycles until reset_ctrl enables edge_ready,
then 3 edge_clk cycles of synchronizer and one for the edge_ready flop.
After rst_n the core count is a synchronizer release of at most 3 cycles,
one start cycle and the 512-cycle pass. After a write, counted from its
24th rising spi_sclk edge, it is 4 cycles to apply the write and one to
leave the reset state, followed by the pass or by 4 settling cycles. After
an input-port reset the edge side's own release (3 edge_clk cycles of
synchronizer and 4 of hold-off) can take longer and is counted instead.

.. table:: Reset-to-ready time

   ===========================  =======  ==========================================
   event                        limit    derivation
   ===========================  =======  ==========================================
   rst_n rises                  4.6 us   516 core + 4 edge_clk cycles = 4,527 ns
   write clearing core_reset    4.6 us   517 core + 4 edge_clk cycles = 4,535 ns
   write clearing input_reset   200 ns   5 core + 8 edge_clk cycles = 124 ns
   ===========================  =======  ==========================================

The limit is the time within which edge_ready rises, with edge_clk at
100 MHz. After rst_n rises, dose_clk toggles within 3 core cycles, and the
first SPI frame may start after 100 ns. The SPI slave is unaffected by the core and input-port resets.

Floorplan
=========

The die is a rectangle with the pad ring, seal ring and fill. Signals route
on Metal1 to Metal5, and TopMetal1 and TopMetal2 carry the core grid.

.. table:: Pad ring

   =====  =============================================================================  =====
   side   pads                                                                           count
   =====  =============================================================================  =====
   west   edge_clk, edge_data[15:0], edge_valid, edge_ready, VDD, VSS, IOVDD, IOVSS      23
   east   dose_clk, dose_data[15:0], dose_line_start, dose_valid, dose_ready, VDD, VSS,  24
          IOVDD, IOVSS
   north  spi_sclk, spi_cs_n, spi_mosi, spi_miso, 2 VDD, 2 VSS, 2 IOVDD, IOVSS           11
   south  clk_core (next to the southwest corner), rst_n, test_mode, scan_en, 2 VDD, 2   10
          VSS, IOVDD, IOVSS
   =====  =============================================================================  =====

Inputs use sg13g2_IOPadIn and outputs sg13g2_IOPadOut16mA. Supply pads are
named u_pad_vdd_<side><n> and likewise for vss, iovdd and iovss. The north
and south I/O supply pads sit at the east end of their sides, nearest the
switching outputs, and an I/O filler goes between abutting supply pads.

Die and core size
-----------------

The east side sets the die height. Its 24 pads of 80 um between two corners
of 180 um need 2,280 um, and about 2,360 um with I/O fillers. The core is
sized for 52% utilization.

.. table:: Core area (estimate, the final outline follows the synthesized area)

   =================  ==============================================================
   area               item
   =================  ==============================================================
   0.742 mm2          macros (two of each except u_bin)
   0.66 mm2           5,000 scan flops at 64 um2 and 25,000 other cells at 10 um2,
                      plus 15% for repair, clock tree and hold buffers
   0.70 mm2           cell area allowed
   2.77 mm2           core at 52%, (0.742 + 0.70) / 0.52
   1.90 mm            core height, the 2.36 mm die less 2 x 0.23 mm of pad ring
                      and core ring
   1.46 mm            core width, 2.77 / 1.90
   1.92 x 2.36 mm     die
   =================  ==============================================================

The floorplan stage applies the same rule to the synthesized netlist. Its
cells come to 463,739 um2, and 531,409 um2 once the 4,662 flops have their
scan twins, so with the 15% allowance the core is sized for 611,120 um2 of
cells and 741,612 um2 of macros. The core's width is the larger of the area
rule and the north row's 1,338 um.

.. table:: Built outline

   =====================  ===================================================
   item                   size
   =====================  ===================================================
   core                   1,383.36 x 1,874.88 um (2.594 mm2), 52.2% planned
   die                    2,144 x 2,640 um (5.660 mm2)
   band outside the core  about 380 um a side: 140 um of bond pads and seal
                          ring, 180 um of pads and 60 um to the core
   =====================  ===================================================

The die is taller than the estimate because the bond pads and the seal ring
take a band of 140 um outside the pad ring.

Macros are never rotated. Each sits flush with a core edge or faces a shared
channel, with a halo of at least 20 um. The north row holds u_seg_lo,
u_ael_a and u_ael_b with two gaps of 40 um, 1,338 um in all, which fits the
1,383 um core with its halos. Macro origins are snapped to the site grid and
their pins to the routing tracks, so a built gap can be up to two sites
narrower than asked (39.2 um between u_ael_a and u_ael_b).

.. table:: Macro placement

   ================================================  ==========================================
   macros                                            place
   ================================================  ==========================================
   u_seg_lo (R0, pins down), u_seg_hi (MX, pins up)  northwest, facing a shared channel that
                                                     holds their read flops and ingest
   u_ael_a, u_ael_b                                  north, beside u_seg_lo, over the intersect
                                                     lanes
   u_bin                                             west centre, beside ingest
   u_row_a (R0, pins down), u_row_b (MX, pins up)    southeast, facing the span and output
                                                     channel that opens onto the east pads
   ================================================  ==========================================

sort_array sits in the centre south. This keeps sort_array and the row
buffers within about 1.2 mm of the clock pad.

Spare cells
-----------

Spare cells let a logic fix after tape-out be made in the metal masks
alone. They are placed in groups after global placement, on a grid of
160 um tiles over the core:

* a tile that holds 64 or more logic cells gets one group, at the logic
  cell nearest the tile's centre,
* a tile in which the intersection, sorter, span, row buffer and ingest
  units hold 768 or more cells gets two groups, at the logic cells nearest
  its two quarter points,
* a group takes only the place of a logic cell 50 um or more from every
  memory, so none lies under a macro or its halo, where the rows are cut,
  nor in a channel between two memories (39 to 98 um wide), whose rows the
  memories' interface logic fills to about 87%; an ECO's buffers there need
  that room,
* a tile with no such cell gets no group.

The spare gates and flops come to about 1.9% of the other standard cells.

.. table:: Spare group

   ================  =====  ===================================================
   cell              count  instance names
   ================  =====  ===================================================
   sg13g2_nand2_2    2      spare_g<NN>_nand2_0, spare_g<NN>_nand2_1
   sg13g2_nor2_2     2      spare_g<NN>_nor2_0, spare_g<NN>_nor2_1
   sg13g2_inv_4      2      spare_g<NN>_inv_0, spare_g<NN>_inv_1
   sg13g2_mux2_2     1      spare_g<NN>_mux2
   sg13g2_xor2_1     1      spare_g<NN>_xor2
   sg13g2_a21o_2     1      spare_g<NN>_a21o (AND-OR)
   sg13g2_buf_4      1      spare_g<NN>_buf
   sg13g2_sdfrbpq_1  1      spare_g<NN>_flop (the scan flop of the chains)
   sg13g2_tielo      1      spare_g<NN>_tielo, driving net spare_g<NN>_tie_lo
   sg13g2_tiehi      1      spare_g<NN>_tiehi, driving net spare_g<NN>_tie_hi
   ================  =====  ===================================================

NN numbers the groups from 00 in the order of their tiles, column by column
from the southwest. Every input of a group is on its tie net: the flop's
active-low reset on spare_g<NN>_tie_hi and all other inputs, the flop's
clock among them, on spare_g<NN>_tie_lo. Outputs are open. The flop thus
loads no clock net and stays off the chains. Every spare and tie cell but the
flop is dont_touch, so no repair sizes, buffers or removes it. The flop is
left free of dont_touch, because the tree builder stops on a dont_touch flop.
Spares count in the cell count, the cell area and the utilization. The
hand-off views list every spare with its cell, place and group.

Clock tree
----------

Insertion delay from the clk_core pad is limited to 3.5 ns, and skew to
0.6 ns in function mode and within each shift group. The farthest registers,
in the northeast, lie about 3.5 mm (Manhattan) from the pad. Buffered clock
wire on Metal4 and Metal5 at double width and spacing, repeated with
sg13g2_buf_16 every 400 to 500 um, costs about 0.4 ns/mm at the slow corner.

.. table:: Insertion delay to the farthest sink (estimate)

   =====================================================  ====
   segment                                                ns
   =====================================================  ====
   input pad                                              0.35
   wire and repeaters, pad to root to far corner, 3.5 mm  1.40
   group clock gate                                       0.30
   subtree levels below the root (fanout 8 at most)       0.40
   functional clock gate                                  0.30
   leaf buffer                                            0.20
   sum                                                    2.95
   with 5% OCV derate                                     3.10
   =====================================================  ====

The margin is 0.40 ns, so the tree is built from a planned trunk and root,
and the per-millimetre rate is measured at the first clock tree run.
Registers in the far corners are kept to what the data flow needs there.

No clock net crosses a memory upright, since a memory blocks Metal1 to
Metal4. A trunk's first leg runs in a band of the core clear of the memories
and their halos, a tree buffer stands on the same side of a memory as its
registers, and the registers in the channel between u_seg_hi and u_seg_lo,
which opens only at its ends, are clocked through entry buffers at the
channel's east end, fed from near the top of their clock domains.

Power grid
----------

A core ring, joined by every VDD and VSS pad, feeds a core grid of
TopMetal1 and TopMetal2 straps. The VDD and VSS rings are 10 um wide and
keep 5 um apart, as the kit's rule TM2.bR asks beside a TopMetal2 line wider
than 5 um over a parallel run of more than 50 um. Metal5 straps cross each SRAM's Metal4
supply pins. On the east and west sides, TopMetal2 straps at the grid's pitch
cross from the ring to the rails inside the pads, so they join every pad of
those sides. On the north and south sides each core supply pad has a strap of
its own: VDD (the outer ring) on TopMetal2 onto the pad's rail, and VSS on
TopMetal1 under the VDD ring onto its rail. These straps are at most 20 um
wide, below the width at which the top metals need slits, and the VSS strap
keeps 3 um from every TopMetal1 stripe of the grid, so that its TopVia2 cuts
never meet the grid's.

Static IR drop is limited to 2% per rail at 1.25 times the higher of two
workloads, the functional peak and shift with random data. It is judged as
1.6% at the workload's own power at the slow corner, since 2% / 1.25 = 1.6%.
The functional workload's activity comes from the testbench's workload run,
and the shift workload's from a shift simulation of the final netlist.

Pad ring supply
---------------

The IOVDD and IOVSS rails run through every pad cell, corner and I/O filler
on Metal3 to TopMetal2, so the ring closes around the die. Five IOVDD and
four IOVSS pads feed it (see the Pad ring table). The output pads charge
their 10 pF board loads from IOVDD and discharge them into IOVSS, and the
input pads draw almost nothing from IOVDD. Every pad also draws a small
current from the core VDD for its level shifters.

The 2% static-drop limit holds for each ring rail as for the core rails, at
1.25 times the higher workload. ``make io_supply`` checks it in ``make
signoff`` from the final DEF and the kit's views:

#. Each pad's average current per workload and corner comes from the toggle
   rate of its port, C x V per edge into 10 pF, and the kit's I/O Liberty
   for the pad's own internal and leakage power. The functional rates are
   those that sign-off's power reads (dose_clk toggles every cycle at
   57.5 MHz). The shift rates come from the shift workload's VCD, in which
   every output toggles at about 12.5 MHz.
#. The ring is solved as a resistor network with one node per cell and
   layer. The rail strips come from the kit's I/O LEF, sheet and cut
   resistances from the technology LEF, and the via cuts between the layers
   of each cell from the kit's I/O GDS. The supply pads are ideal sources at
   their bond pads, and every other pad is a current sink at its place.
#. The east side's simultaneous switching is simulated in ngspice with the
   kit's pad netlists and device models, the ring resistances of step 2 and
   an inductance L per pin (bond wire and lead), swept from 1 to 10 nH.

The shift workload governs, at 5.25 mA of IOVDD current at the fast corner
(3.6 V), against 2.75 mA for the functional one. At 1.25 times that, the
worst drop is 0.18 mV on IOVDD and 0.30 mV on IOVSS, below 0.01% of the
supply.

Simultaneous switching is the binding limit. The budget is the input pad's
switching point (0.56 to 0.61 V from slow to fast, found by a DC sweep of
sg13g2_IOPadIn, since the kit's I/O documents give none) less 0.1 V. When
dose_data[15:0] and dose_clk switch together, the ground bounce at the east
IOVSS pad stays within that budget up to 1.30 nH per I/O supply pin at the
fast corner, 2.82 nH at typical and 7.71 nH at slow. Wire-bonded packages
usually give 1 to 10 nH per pin, so the package requirement in the
integration notes applies. sg13g2_IOPadOut4mA on the dose outputs raises the
fast-corner limit to 3.17 nH, and an added east IOVDD and IOVSS pair to
1.47 nH. Neither reaches the usual range alone, and the east side has no room
for the pair.

Timing constraints
==================

Each mode has its own SDC. Setup is checked at the slow corner (1.08 V,
125 C) and hold at the slow and fast (1.32 V, -40 C) corners, with 5% OCV.
Board drivers are sg13g2_buf_4 and board loads 10 pF.

.. table:: Port budgets (func)

   ======================================  =============================  ============  ========
   ports                                   reference                      max           min
   ======================================  =============================  ============  ========
   edge_data, edge_valid                   edge_clk rising, at the pin    input 4.5 ns  input 0
   dose_data, dose_line_start, dose_valid  dose_clk rising, at its pin    output 8 ns   output 0
   spi_mosi, spi_cs_n                      spi_sclk falling, captured on  input 8 ns    input 0
                                           the rising edge
   spi_miso                                spi_sclk, launched on the      output 8 ns   output 0
                                           falling edge
   ======================================  =============================  ============  ========

The edge input leaves 10 - 4.5 - 0.26 = 5.24 ns for the pad and the path to
the capture flop. The dose outputs are launched on the core edge at which
dose_clk rises and captured at the next rising edge of dose_clk, which leaves
17.39 - 8 - 0.26 = 9.13 ns for the data path less the clock path. With a
minimum output delay of 0, hold delay is added to these outputs as needed.
SPI leaves 20 - 8 - 0.26 = 11.74 ns in the half cycle. Every crossing
between clock domains and every asynchronous path, including edge_ready,
dose_ready and rst_n, is bounded at 8.695 ns.
spi_cs_n clears the SPI shifter asynchronously and reaches the core through
a synchronizer, so it is bounded at 8.695 ns like the other asynchronous
inputs rather than timed against spi_sclk.
An output pad takes about 4.3 ns into 10 pF at the slow corner. Hold
buffers must stay under 8% of the standard-cell area.

In shift mode the scan inputs edge_data[7:0] and scan outputs
dose_data[7:0] are timed against their group's shift clock. The tester
changes a scan input 10 to 20 ns after its group's clk_core edge, in the
middle of the group's 40 ns period, and strobes a scan output in the 8 ns
before the group's next edge (output delay 8 ns, minimum 0). The input window
is placed away from the edge because the group clock reaches the chain heads
3.2 to 3.35 ns after it. A window opening at the edge left each head's hold
to about 3.4 ns of delay cells at the fast corner, and those cells are
limited by the func bound on the same pins. In capture mode the tester applies the inputs long
before the capture edge, so they are only bounded at 8.695 ns, and it strobes
every output 8 ns before the next 40 ns clk_core edge.

Timing exceptions
-----------------

Every path exception of the three SDC files is listed below with the reason
written above it in the SDC and the number of endpoints that its paths reach
in each mode. A set_max_delay and the set_false_path -hold that follows it
name the same paths, so they share a row, and an exception that is the same
in shift and capture is listed once. The counts are taken by the timer on the
final database of the run that each table names, with the mode's SDC at the
slow corner and no exception in force, so that no exception hides the reach
of another. An endpoint is a pin at which the timer ends a path: an output
port, a D, SCD or reset pin of a flop, a memory pin, the input of a bond pad or
antenna diode on a port's net, or another pin (a clock gate's enable, or a
logic input at which case analysis stops the path). Both tables are written
by ``scripts/exception_table.py``, which fails when an exception in an SDC
file is not read, names an object that does not exist or reaches no
endpoint.

.. include:: exceptions.inc

No exception takes the setup check off a functional path. Each set_max_delay
keeps a bound of one core period on a crossing or an asynchronous port and
goes with a false path for hold alone. The multicycle pair moves the dose
outputs' checks to the dose_clk edge that captures them. The only full false
path is in shift mode and ends at the D pins of the edge port's capture
flops, which load their SCD input while shift_en is high. The SCD pins under
the func bounds are links of the scan chains between clock domains, which
carry data only in shift. Among the D pins under the bound from edge_clk to
clk_core are ingest's record registers, which take the beat FIFO's words
only after the write pointer has crossed its synchronizer. In shift and
capture rst_n drives every asynchronous reset directly, so its bound reaches
the reset pin of nearly every flop.

The sign-off report counts the same pairs of exception and endpoint. Its
excepted_endpoints figure counts an endpoint once for each exception that
reaches it and once in each mode, as the last column of the second table
does, and its timed_endpoints figure is the sum of the first column. In run
full37 both figures equal these sums (18,818 and 42,289). The
endpoints under some exception, each counted once in each mode, come to
about half of that sum, because every bound and its hold false path reach the same endpoints. The six
set_case_analysis commands that select the modes are counted among
sign-off's exceptions (35 in run full37), but they
reach no endpoint of their own and are not in the table, which holds the
other 29.
