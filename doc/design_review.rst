=======================
Briar-VRC design review
=======================

The plan was reviewed twice before design work started. Every finding below
was shown with a case that fails under the plan as it then stood, and the
plan was changed for each one. Rows R1 to R9 come from the first review and
S1 to S5 from the second. Row T1 was added with release 1.3, whose hand-off
until then carried no test patterns, row T2 with release 1.4 and row T3 with
release 1.5. The runs named in the last column are testbench
runs by their plusargs unless stated otherwise.

A later change to the architecture gets the same review before it is built.

.. list-table:: Findings
   :header-rows: 1
   :widths: 4 16 34 7 24 15

   * - id
     - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - SRAMs hold random or stale data after reset
     - After power-up u_bin returns a random head, so the first edge is
       linked to random records, and the first line in each row buffer adds
       dose onto random bytes. A core reset in mid-line leaves half a line
       of dose behind.
     - high
     - A 512-cycle initialization pass after rst_n and every core reset
       zeroes u_bin and both row buffers and builds the free list, with
       edge_ready and dose_valid low.
     - +test=reset_chip, +test=reset_core, +test=reset_min, four-state run
       (scripts/four_state.sh)
   * - R2
     - SPI slave cannot leave reset or answer a read on mode 0's idle clock
     - rst_n is released while spi_sclk idles. A synchronizer clocked by
       spi_sclk releases on the second edge of the first frame, so two
       command bits are lost. A read has 20 ns between its last address bit
       and its first data bit, too little to reach the core and come back.
     - high
     - The SPI shift logic is reset asynchronously while rst_n is low or
       spi_cs_n is high, the register file runs on the core clock, and a
       read has a turnaround byte.
     - +test=spi, +test=reset_chip
   * - R3
     - Resetting one side of the edge FIFO corrupts records
     - With write pointer 8, read pointer 5 and five beats in the assembler,
       an edge-side reset zeroes the write pointer and the core reads 11
       stale beats. A reset after beat 3 of a record misframes every later
       record.
     - high
     - The FIFO, both pointers, their synchronizers and ingest's beat counter
       form one reset unit that either reset bit clears on both sides.
       edge_ready stays low until both sides are released, and the
       controller restarts on a record boundary.
     - +test=reset_input, +test=reset_core, +test=reset_min
   * - R4
     - Group shares of 24 to 26% cannot give chains within 5%
     - Groups of 24% and 26% give chains of 12% and 13% of the scan flops,
       8.3% apart. With whole units in a group only one group can be tuned.
     - high
     - The group map is set per register bank, with split parameters in
       sort_array, intersect and ingest, and tuned to 24.4 to 25.6% per
       group.
     - CI floorplan check (scripts/check_targets.py) on the placed design,
       and the chain check (scripts/check_chains.py) on the stitched chains
   * - R5
     - Ingest cannot keep the west port's full rate
     - A record arrives every 9.2 core cycles at full rate. A radix-4 divider
       needs about 13 cycles for a 24-bit quotient, and the walk holds the
       segment store for over 100 cycles a line, so edge_ready falls every
       line.
     - high
     - The divider retires four quotient bits a cycle, and during the walk
       the segment store runs a fixed three-cycle frame with one cycle for
       ingest.
     - +test=workload (beats accepted against offered, edge_ready high in
       steady state)
   * - R6
     - Core too small, north macro row does not fit
     - 5,000 scan flops at 64 um2 are 0.32 mm2 alone, so the cells come to
       about 0.7 mm2 instead of 0.55 mm2. u_seg_lo and both active-list
       macros with two 40 um gaps need 1,338 um of a 1,320 um core.
     - high
     - The core is about 1.46 mm by 1.90 mm at 52% utilization, and its
       final outline follows the synthesized area.
     - first floorplan run, CI floorplan check (scripts/check_targets.py),
       which also holds every memory inside the core and clear of the
       others' halos (runs/flow_checks_01.rst)
   * - R7
     - Clock insertion budget ignores the distance to the far corner
     - The northeast registers lie about 3.5 mm from the southwest clock pad.
       At 1.2 ns/mm the wire alone exceeds the 3.5 ns limit.
     - medium
     - The budget is set by distance at about 0.4 ns/mm, with a planned
       trunk and root and the test clock muxes at the root.
     - first clock tree run (runs/cts_01.rst) and scripts/clock_report.tcl
       on the routed chip, per mode and shift group
   * - R8
     - The output stream has no margin
     - 1,024 beats at half the core clock take exactly 2,048 cycles, so one
       idle beat at a buffer swap makes every line late.
     - medium
     - dose_port reads the next buffer's first word before the last beat of
       the current one.
     - +test=workload (FIGURE line_cycles, the longest interval)
   * - R9
     - A falling-edge flop on the SPI output breaks shift
     - In shift a group gate passes one 5 ns pulse. A falling-edge flop
       behind a rising-edge flop takes the new value within that pulse, so
       its chain is one stage short.
     - medium
     - The MISO flop is a rising-edge flop on inverted spi_sclk in function
       mode and on its group clock in test mode.
     - shift simulation of the routed netlist (scripts/shift_sim.sh), which
       passes every chain
   * - S1
     - A scan line's edges have no completion condition
     - Line 10 is started while an edge with y0 = 10 is still in the beat
       FIFO. The edge lands in a bin that has already been walked and is
       lost, or the line waits for edges that never come.
     - high
     - Fence records, with the look-ahead of 256 lines, the late and
       far-ahead rules and the limit of 512 live edges.
     - +test=basic, +test=limits
   * - S2
     - Raising spi_cs_n right after the last rising edge can erase a write
     - The controller raises spi_cs_n a few nanoseconds after the 24th
       rising edge. The frame reset clears the shift register before the
       core has taken the data, and the write is lost.
     - high
     - Address and data are copied into holding flops at the 24th edge and
       a request toggle flips. Both are reset by rst_n only.
     - +test=spi (spi_cs_n raised 20 ns after the 24th edge at eight phases
       of the core clock)
   * - S3
     - An input-port reset loses records that the controller has fully sent
     - Three records have been sent in full and wait in the beat FIFO when
       the input-port reset clears it. The controller cannot tell which
       records to send again.
     - high
     - The RECORDS counter counts records taken by ingest and survives the
       input-port reset. The controller resumes at record RECORDS.
     - +test=reset_input
   * - S4
     - A core reset can put a runt pulse on dose_clk
     - A core reset that also clears the divider while dose_clk is high cuts
       the high phase short, and the beat on the pins changes outside the
       8 ns output window.
     - high
     - The divider and the output stage are reset by rst_n only, and the
       core reset first drops dose_valid at a launch edge.
     - +test=dose_reset, +test=reset_core
   * - S5
     - Releasing rst_n in mid-frame can turn the rest of a frame into a false
       write
     - rst_n rises just after the first rising edge of a read of ID while
       spi_mosi idles high. The remaining 31 edges decode as a write of
       0xFFFF to CONTROL, which starts a core reset.
     - medium
     - The core takes SPI requests only after it has seen spi_cs_n high for
       4 core cycles after reset.
     - +test=spi, +test=reset_chip
   * - T1
     - The hand-off has no test patterns and no fault coverage
     - The hand-off gives the chain order, the test pin map and the
       tester's set-up, but no patterns. Nobody can say which faults the
       scan design tests, and capture mode is never simulated on the
       netlist: the shift simulation only flushes the chains.
     - high
     - A stuck-at ATPG of the project's own writes STIL patterns and a
       coverage report by fault class from the final netlist, and every
       pattern is simulated on that netlist through the STIL file, with
       the flush and the first capture patterns also run with the slow and
       fast corners' delays.
     - make atpg, make pattern_sim (both in make signoff), make timing_sim,
       make fault_check, make atpg_cases
   * - T2
     - The I/O supply is not analysed
     - Sign-off's IR drop covers the core's VDD and VSS and leaves out the
       pads' own current. The 21 outputs charge 10 pF board loads from
       IOVDD, and on the east side 17 of them switch on the same dose_clk
       edge with one IOVDD and one IOVSS pad beside them. Neither the ring's
       drop nor the ground bounce, and so neither the package inductance nor
       the board decoupling, is known.
     - high
     - The pad currents, a resistor model of the ring and an ngspice
       simulation of the east side's switching with the kit's pad netlists
       give the drop per rail, the current per supply pad and the largest
       inductance per I/O supply pin. The bounce limit, 1.30 nH at the fast
       corner, is below the usual wire-bond range and stays open with the
       package requirement.
     - make io_supply (in make signoff), make io_ring_cases
   * - T3
     - Fault classes kinder than usual practice
     - The reset pins stuck at their inactive value count as blocked only
       because capture holds rst_n high, though the tester drives rst_n. A
       quarter of the detected classes rest on a rule found by tracing the
       netlist, checked in simulation only on the faults that the injection
       draws, and the clock gates' test enables stuck-at 0, which the first
       flush shows, count as not detected.
     - high
     - Blocked and tied come only from test_mode and the design's ties.
       Reset patterns pulse rst_n between load and unload. A sequential
       fault simulation of the flush in shift mode decides detection by
       implication, and the tracing rule stays as a cross-check whose misses
       are listed. The memories are modelled by their function and checked
       against the kit's model.
     - make atpg, make pattern_sim, make timing_sim (all in make signoff),
       make fault_check, make atpg_cases
