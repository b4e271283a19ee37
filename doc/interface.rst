====================
Briar-VRC interface
====================

This document gives what you see at the pins and registers of Briar-VRC. The
function, the record formats, the resets and the port budgets are given in
the Briar-VRC specification. Bit 0 is the least significant bit, and "high"
means a logic 1 at the pin.

Ports
=====

Every port has its own pad. Inputs and outputs are single-ended CMOS, and
board loads are 10 pF.

.. table:: Chip ports

   ===============  ===  =====  ========  =====  ===============================================
   port             dir  width  clock     reset  function
   ===============  ===  =====  ========  =====  ===============================================
   clk_core         in   1                       core clock, 115 MHz in function mode, 100 MHz
                                                 in shift and 25 MHz in capture
   rst_n            in   1      async            chip reset, active low, at least 20 ns
   test_mode        in   1      static           1 selects scan test
   scan_en          in   1      static           1 selects shift while test_mode is 1
   edge_clk         in   1                       clock of at most 100 MHz forwarded by the
                                                 controller, must run while rst_n is high
   edge_data        in   16     edge_clk         beat data, sampled on the rising edge
   edge_valid       in   1      edge_clk         beat valid
   edge_ready       out  1      edge_clk  0      almost-full flag of the beat FIFO
   dose_clk         out  1      core / 2  0      57.5 MHz forwarded clock, 50% duty
   dose_data        out  16     dose_clk  0      two pixels a beat
   dose_line_start  out  1      dose_clk  0      high with beat 0 of a line
   dose_valid       out  1      dose_clk  0      beat valid
   dose_ready       in   1      async            almost-full flag of the receiver
   spi_sclk         in   1                       SPI clock, mode 0, at most 25 MHz, low while
                                                 idle
   spi_cs_n         in   1      spi_sclk         SPI chip select, active low
   spi_mosi         in   1      spi_sclk         SPI data in, sampled on the rising edge
   spi_miso         out  1      spi_sclk  0      SPI data out, changes on the falling edge, low
                                                 while spi_cs_n is high
   ===============  ===  =====  ========  =====  ===============================================

The reset column gives the value while rst_n is low. dose_clk starts to
toggle within 3 core cycles after rst_n rises and then runs without a break
in function mode, core and input-port resets included. While dose_valid is
low, dose_data and dose_line_start carry no meaning.

.. table:: Port timing (function mode)

   ======================================  =====================================================
   ports                                   timing at the pins
   ======================================  =====================================================
   edge_data, edge_valid                   changed by the controller between 0 and 4.5 ns after
                                           a rising edge of edge_clk and sampled at the next
                                           rising edge
   dose_data, dose_line_start, dose_valid  launched at a rising edge of dose_clk, sampled by the
                                           receiver at the next rising edge, which they meet
                                           with 8 ns of setup and 0 ns of hold
   spi_mosi, spi_cs_n                      valid at most 8 ns after the falling edge of
                                           spi_sclk, sampled on the rising edge
   spi_miso                                launched on the falling edge of spi_sclk, valid 8 ns
                                           before the next rising edge
   edge_ready, dose_ready, rst_n           asynchronous to their receivers
   ======================================  =====================================================

In test mode edge_clk and spi_sclk are not used. Scan pins are described in
Test pins below.

Registers
=========

Registers are 16 bits wide and are reached over SPI. Bits that are not
listed read 0. Addresses that are not listed read 0 and ignore writes. The
writable registers and ERROR are reset by rst_n alone, so the core and
input-port resets leave them as they are, CONTROL included.

.. table:: Register map

   ====  ============  ======  ======  =========================================================
   addr  name          access  reset   fields
   ====  ============  ======  ======  =========================================================
   0x00  ID            RO      0x5652
   0x01  CONTROL       RW      0x0000  [0] core_reset, [1] input_reset
   0x02  STATUS        RO              [0] init_busy, [1] core_in_reset, [2] input_in_reset, [3]
                                       line_active, [4] free_list_empty, [5] waiting_for_fence
   0x03  DOSE          RW      0x0080  [7:0] fill dose at weight 1.0
   0x04  CORNER_LINES  RW      0x0000  [7:0] reach of the velocity profile in lines
   0x05  VMIN          RW      0x0100  [8:0] velocity at a corner, 0.8 fixed point
   0x06  VSTEP         RW      0x0000  [7:0] velocity increase per line from a corner
   0x07  CONTOUR       RW      0x0000  [7:0] contour dose at weight 1.0
   0x08  LINE          RO      0x0000  [15:0] cur, the next line to process
   0x09  FENCE         RO      0xFFFF  [15:0] the last fence to take effect
   0x0A  RECORDS       RO      0x0000  [15:0] records taken since the last rst_n or core reset
   0x0B  ERROR         RW1C    0x0000  [0] late_edge, [1] far_edge, [2] bad_record, [3]
                                       sort_overflow, [4] odd_crossings, [5] beat_overrun
   ====  ============  ======  ======  =========================================================

LINE, FENCE and RECORDS show core state and return to their reset values
after a core reset as well. FENCE reads 0xFFFF both before the first fence and after a fence for
line 65,535. While an accepted fence waits in ingest, FENCE reads the one before it (see Ingest
rules in the Briar-VRC specification).

.. table:: STATUS bits

   ===  =================  ============================================================
   bit  name               high while
   ===  =================  ============================================================
   0    init_busy          the initialization pass runs
   1    core_in_reset      the core reset sequence runs, before its initialization pass
   2    input_in_reset     the input path is held in reset or has not yet been released
   3    line_active        a line is being walked or filled
   4    free_list_empty    the segment store has no free slot
   5    waiting_for_fence  intersect is idle, no fence covers line cur, and the
                           initialization pass has ended
   ===  =================  ============================================================

During a core reset, until its initialization pass starts, STATUS reads 0x16
(core_in_reset, input_in_reset and free_list_empty).

The ERROR bits are set by the events given in the sections Ingest rules and
Sorting and pairing of the Briar-VRC specification, and beat_overrun by a
beat that arrives while the beat FIFO is full. The bits are sticky. Writing 1
to a bit clears it, and writing 0 leaves it.

SPI
===

SPI runs in mode 0 (spi_sclk low while idle, data sampled on the rising edge
and changed on the falling edge), most significant bit first. A frame starts
when spi_cs_n falls and begins with a command byte ``{rw, addr[6:0]}``, where
rw is 1 for a read.

.. table:: Frames

   =====  ============  ==================================  =============================
   frame  rising edges  MOSI                                MISO
   =====  ============  ==================================  =============================
   write  24            command (rw = 0), then data[15:0]   no meaning
   read   32            command (rw = 1), then 8 bits that  no meaning for 16 edges, then
                        are ignored                         data[15:0]
   =====  ============  ==================================  =============================

A write takes effect at its 24th rising edge, and the core applies it within
4 core cycles. In a read, the core takes the register value in one core
cycle within 4 core cycles of the 8th rising edge. The second byte is a
turnaround byte that gives the answer time to cross into the spi_sclk
domain. data[15] is valid on spi_miso after the falling edge that follows
the 16th rising edge, so you sample it at the 17th.

.. table:: SPI timing rules

   ===========================================================  ===============================
   rule                                                         value
   ===========================================================  ===============================
   spi_sclk period                                              at least 40 ns
   spi_cs_n high between frames                                 at least 100 ns
   first frame after rst_n rises                                may begin 100 ns after the rise
   frame in progress when rst_n rises                           ignored up to its end, when
                                                                spi_cs_n rises
   spi_cs_n rising right after the 24th rising edge of a write  the write still takes effect
   clocks after the 24th (write) or 32nd (read)                 ignored
   frame that ends before its last rising edge                  ignored, and a read returns
                                                                nothing
   frames during a core or input-port reset                     served as usual
   spi_sclk running while spi_cs_n is high                      ignored, and spi_miso stays low
   ===========================================================  ===============================

The SPI side holds the address and data of a write in flops that only rst_n
resets, and flips a request toggle that the core synchronizes. spi_cs_n
resets only the shift register and bit counter, so raising it cannot undo a
write that has reached its 24th edge. After reset the core takes requests
only once it has seen spi_cs_n high for 4 core cycles, so the remainder of a
frame cut by rst_n cannot turn into a false write.

Edge port
=========

A beat is transferred at each rising edge of edge_clk at which edge_valid is
high. A record is 8 beats, beat 0 first (bits [15:0]), and its beats need
not be consecutive. The first beat after any reset must be beat 0 of a
record.

edge_ready is high while the beat FIFO holds at most 20 of its 32 beats, as
counted on the edge_clk side, and the input path is out of reset and
initialized. Send beats only while you see edge_ready high. After edge_ready
falls at the pin you may still send at most 8 beats, which the FIFO accepts.
A beat that finds the FIFO full is dropped and sets ERROR.beat_overrun, and
the record framing is then lost until an input-port reset.

At the full rate of one beat every edge_clk cycle, ingest keeps up, so
edge_ready stays high as long as no accepted edge stalls on the look-ahead
or on an empty free list.

Beats that arrive while the input path is in reset are discarded. edge_ready
is low while rst_n is low, and falls within 4 edge_clk cycles after the core
applies a write that sets core_reset or input_reset. It stays low until the
reset has ended and, after rst_n or a core reset, until the initialization
pass is over. The Resets section of the Briar-VRC specification gives the
time to edge_ready. To resume after an input-port reset, wait for edge_ready
high, read RECORDS, and send from record number RECORDS on. After rst_n or a
core reset, start again from record 0 of the job.

Dose port
=========

dose_port sends a line as 1,024 beats with dose_valid high, dose_line_start
high with beat 0, and pixels ``2j`` and ``2j + 1`` of the line in
dose_data[7:0] and dose_data[15:8] of beat ``j``. The outputs change only
just after a rising edge of dose_clk, and you sample them at the next rising
edge. A beat is transferred at each rising edge of dose_clk at which you see
dose_valid high. Lines follow each other without an idle beat when the next
line is ready, and dose_valid is low while no line is ready.

dose_ready is your almost-full flag and is asynchronous to the chip. You
sample at most 4 more beats after it falls at the pin, which you must
accept, and the chip then holds dose_valid low until it sees dose_ready high
again. The line continues where it stopped, and dose_line_start is not
repeated.

dose_valid and dose_line_start are low while rst_n is low and until a line
is ready after it. A core reset drops dose_valid at a rising edge of
dose_clk within 7 core cycles of the write's 24th rising spi_sclk edge, so
every beat you see is complete, and the line in progress is abandoned. The
input-port reset leaves the dose port alone.

Test pins
=========

.. table:: Modes

   =========  =======  ========  =================================================
   test_mode  scan_en  mode      clk_core
   =========  =======  ========  =================================================
   0          any      function  115 MHz
   1          1        shift     100 MHz, each group shifting on every fourth edge
   1          0        capture   25 MHz, every group on every edge
   =========  =======  ========  =================================================

In test mode chain ``c`` (0 to 7) shifts in on edge_data[c] and out on
dose_data[c]. rst_n drives every asynchronous reset directly, so hold it
high while you shift and capture. The synchronizers are bypassed and every
SRAM is disabled. The other outputs
carry scan contents and have no meaning. The stagger order of the groups is
given in the Scan section of the Briar-VRC specification.

Where requests meet
===================

This section lists every place where two requests can reach one address or
resource, with the outcome, or a statement that the order is free.

Segment store, ingest write against walk read
---------------------------------------------

They use separate cycles of the three-cycle frame, so they never share a
cycle. A new edge is written into a slot taken from the free list, and a free
slot is on no active list and in no bin chain being walked, so the walk
never reads a record that ingest is writing.

Bin append against the walk of that bin
---------------------------------------

They cannot meet. Line ``cur`` starts only after a fence that covers it has
taken effect, and a fence takes effect only after every earlier record has
been written into its bin. An edge for line ``cur`` that arrives later is
late and is dropped. An edge for line ``cur + 256``, which shares the bin
index, waits in ingest until ``cur`` has advanced, so it lands in the bin
only after the bin has been read and cleared.

Bin service against an append on u_bin
--------------------------------------

Ingest finishes the bin update in progress and then serves intersect's
request, so the two never overlap. Because they address different bins, the
order is free.

Free-list push against pop
--------------------------

The walk pushes a retired slot in its write-back cycle while ingest may be
taking a slot for a new edge. Both complete. No slot is lost or handed out
twice, and the count of free slots changes by one for each push and pop.
Ingest must not take the old head while a push lands, because the pushed
slot's link already names it. Which slot ingest receives is free, since no
output depends on slot numbers. An ingest that finds the list empty waits
for the next push.

SPI write to a register in use
------------------------------

DOSE, CONTOUR, CORNER_LINES, VMIN and VSTEP are copied at the start of each
line, and a line uses only its copy. A write takes effect from the next line
that starts after the core has applied it. A write applied in the cycle of a
line start may or may not be in that line's copy, but each register is
taken whole. To give a line ``y`` new values, write them while LINE reads
``y`` and STATUS.waiting_for_fence is 1, and send the fence for ``y`` after
the frame has ended.

ERROR clear against a new error
-------------------------------

If a write of 1 to an ERROR bit and a new event for that bit fall in the same
core cycle, the bit stays set, so no event is lost.

SPI read against a changing register
------------------------------------

The value is taken in one core cycle, so all 16 bits belong to one moment.
RECORDS, LINE and FENCE can move on right after it.

CONTROL write during a reset sequence
-------------------------------------

The core reset covers the input path. If input_reset is still 1 when a core
reset ends, the input-port reset follows the initialization pass. Setting
core_reset again during the initialization pass starts the sequence over.

Back-to-back spans on one row buffer word
-----------------------------------------

A later read-add-write to a word that is still in flight takes the newest
in-flight value, so both spans count. The adds saturate at 255 and have
non-negative terms, so their order does not change the result.

Row buffer ports
----------------

A buffer is filled, streamed or cleared by one unit at a time, according to
its state. dose_port clears a word on port B only after its read data has
been captured, so the read and the clear of a word never share a cycle. The
design does not rely on a read and a write of one address in the same cycle
on a two-port row buffer, because the macro does not guarantee the read
data in that case.

Soft reset during a transfer
----------------------------

=========  ========================================  =========================================
port       input-port reset                          core reset
=========  ========================================  =========================================
edge port  beats in the FIFO and the partial record  every record not yet finished is dropped,
           are dropped, records already taken        RECORDS reads 0, the job starts again at
           finish, RECORDS gives the record to       line 0
           resume with
dose port  no effect                                 dose_valid falls at a rising edge of
                                                     dose_clk, the line is abandoned, dose_clk
                                                     keeps running
SPI        no effect, frames and registers are kept  no effect, frames and registers are kept
=========  ========================================  =========================================

rst_n during an SPI frame
-------------------------

The frame is lost. Its remainder after rst_n rises is ignored, including a
remainder of 24 or more clocks, because the core takes no request until it
has seen spi_cs_n high.

Almost-full skid
----------------

On the edge port the FIFO keeps room for the 8 beats that you may send after
edge_ready falls. A beat beyond those 8 may find the FIFO full, and is then
dropped with ERROR.beat_overrun. On the dose port you sample at most 4 beats
after dose_ready falls at the pin, and you must keep room for them.

