Test-mode run and both mutant draws
===================================

Runs ``bench_05``, ``function_05`` and ``seed2_05``, on the RTL of the freeze
and the bench of commit ``18e9d8c``, three jobs each, each with its own output
folder:

- ``signoff run signoff/briar_vrc.toml --only lock,design,bench -j 3``
- ``make mutants NUM_CORES=3``, the sign-off draw (seed 1) with coverage
- ``signoff run signoff/briar_vrc.toml --only lock,design,bench,mutants
  --seed 2 -j 3``

The second draw had left two survivors in test-mode logic that no RTL run
drove (``runs/mutants_04.rst``): 22, a reset synchronizer that loses its
test-mode bypass, and 23, shift mode decoded from test_mode alone, so that
capture clocks the groups in turn.

The test_mode run
-----------------

The test-mode phase of the reset_chip run becomes a run of its own,
``+test=test_mode``, and is extended to the rules of the specification's
sections Clocks and modes, Scan and Resets. The bench check allows twelve
runs at most, so the saturate case now runs first in the limits run, from
the same power-on reset as before, and ``+test=saturate`` is gone from
design.json.

The run starts in function mode and waits for edge_ready. It then enters
capture and shift in turn, each time with rst_n low, and releases rst_n at a
falling clk_core edge. edge_clk and spi_sclk keep running throughout, and
edge_data is held at all ones (the old phase let the controller drive random
data there). In capture, one SPI write of DOSE is clocked in on clk_core with
spi_cs_n high, and the run leaves test mode with rst_n high and reads DOSE
over SPI in function mode. In shift, a read of ID is clocked in on group 3's
pulses, and rst_n is then pulled low between two edges. The run ends with a
release of rst_n in function mode.

.. list-table:: Test-mode rules at the ports
   :header-rows: 1
   :widths: 22 40 38

   * - rule
     - seen at the ports as
     - checked
   * - entry into test mode
     - outputs at their reset values while rst_n is low, apart from
       dose_data[7:0], which carries chain ends, and no output moves on
       edge_clk or spi_sclk
     - in both modes, before the release and after it
   * - shift: one group pulse in four edges, group k on edges k + 1, k + 5,
       ... after rst_n rises
     - an output of group k moves only at those rising clk_core edges
     - edge_ready (group 0), spi_miso, dose_clk and the dose port (group 3)
       on the RTL; dose_data[c] (group c / 2) only on a stitched netlist
   * - capture: every group on every edge
     - dose_clk toggles at every rising clk_core edge, and edge_ready rises
       within 516 core and 4 edge_clk cycles
     - every edge up to edge_ready; edge_ready by edge 520 (the RTL: edge
       516); the DOSE write with a bit on every edge
   * - edge and SPI domains on group clocks
     - edge_ready and spi_miso move only at clk_core edges, in their slots
       in shift, and the SPI domain takes bits at clk_core edges
     - in both modes; the DOSE write in capture with spi_sclk running
   * - reset bypass, core and SPI sides
     - the dose_clk divider toggles at the first edge, the SPI frame runs
       with spi_cs_n high, and outputs reset before the next edge
     - capture from the release; the DOSE write framed from the release;
       rst_n pulled low between edges in shift
   * - reset bypass, edge side
     - not observable
     - see mutant 22 below
   * - memories disabled
     - not observable
     - see below

Groups 1 and 2 drive no output pin of the RTL, whose scan-out mux inputs are
tied low, so their slots are seen only at dose_data[2] to dose_data[5] of a
stitched netlist. That netlist shows chain contents on the outputs in shift,
so shift checks only where outputs move, and values are checked in capture,
where the netlist behaves as the RTL.

A memory disabled in test mode differs from an enabled one only in its
contents. These reach the pins only through function-mode traffic, and the
interface's ways back to function mode (rst_n, a core reset) run the
initialization pass, which rewrites u_bin and both row buffers, while the
segment store is read only at slots written after the pass. Leaving test
mode without a reset would show stale data in a line, but the specification
gives that sequence no expected output.

The run was also tried outside ``signoff`` on scratch copies of the RTL, each
with one change, built as the bench check builds the bench (the bench of
``cc1b7ff``, and of ``18e9d8c`` for the unchanged copy, mutant 23 and the
edge-domain chip reset synchronizer). None of these copies was committed.

.. list-table:: The test_mode run on changed copies of the RTL
   :header-rows: 1
   :widths: 45 55

   * - copy
     - test_mode run
   * - unchanged
     - BENCH PASS
   * - mutant 23, shift_mode = test_mode
     - FAIL: dose_clk 0 after edge 1 in capture, edge_ready not risen by
       edge 520, DOSE reads 0080
   * - group 3's gate open in slot 2 instead of slot 3
     - FAIL: dose_clk moves at edges 3, 7, 11 and on in shift
   * - core-domain reset synchronizer without its bypass
     - FAIL: dose_clk 0 after edge 1 in capture; in shift the stagger
       counter stays in reset and edge_ready never rises
   * - SPI frame reset by spi_cs_n in test mode
     - FAIL: DOSE reads 0080 after the capture write
   * - SPI domain clock mux held on spi_sclk
     - FAIL: DOSE reads 0080 after the capture write
   * - MISO clock mux held on inverted spi_sclk
     - FAIL: spi_miso moves between clk_core edges in shift
   * - edge port's path reset synchronizer without its bypass
     - BENCH PASS (mutant 22's class)
   * - edge-domain chip reset synchronizer without its bypass
     - BENCH PASS (mutant 22 as drawn)

Results
-------

The bench check passed all twelve runs (``PASS  bench  17 of 17 items
passed``), which simulate for 17.3 s together in run bench_05. The draws
ended:

.. code-block:: text

   run function_05
   PASS  mutants      2 of 2 items passed, 512 s
           note: survivor 24 (all): rtl/sync_2ff.v:16: u_core.u_reset_ctrl.u_ack_sync.stage1_q stuck at 1
           note: survivor 90 (control): rtl/intersect_unit.v:425: u_core.u_intersect.ael_a_enable_q inverted
   all      96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
   control  95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

   run seed2_05
   PASS  mutants      2 of 2 items passed, 478 s
           note: survivor 14 (all): rtl/spi_slave.v:88: u_core.u_spi_regs.u_slave.read_addr[0] stuck at 1 ...
           note: survivor 22 (all): rtl/reset_sync.v:25: u_core.u_edge_port.u_path_reset_sync.test_mode stuck at 0
                 as the condition of 'test_mode ? rst_n_in : stage2_q', in the logic of
                 u_core.u_reset_ctrl.u_edge_reset_sync.rst_n_out
           note: survivor 95 (control): rtl/intersect_unit.v:207: u_core.u_intersect.walk_enable_q stuck at 0 ...
           note: survivor 109 (control): rtl/reset_ctrl.v:159: u_core.u_reset_ctrl.ack_seen stuck at 1
   all      93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

==========================  =========================  =========================
draw                        all logic (bar 85%)        control logic (bar 70%)
==========================  =========================  =========================
seed 1, run full21          29 of 30 (96.7%)           19 of 20 (95%)
seed 1, run function_05     29 of 30 (96.7%)           19 of 20 (95%)
seed 2, run mutants_seed2b  27 of 30 (90.0%)           18 of 20 (90%)
seed 2, run seed2_05        28 of 30 (93.3%)           18 of 20 (90%)
==========================  =========================  =========================

Coverage is unchanged at 98.76% of lines and 97.92% of branches (run
function_05). Mutant 23 is caught by the test_mode run. The first draw keeps
its survivors 24 and 90, and the second keeps 14, 95 and 109, for the reasons
in ``runs/mutants_01.rst``, ``runs/mutants_03.rst`` and
``runs/mutants_04.rst``.

Mutant 22 survives. The tool places it in the bypass mux of the edge-domain
chip reset synchronizer in reset_ctrl (the net is named after the edge
port's synchronizer because every test_mode pin is one net). Without the
bypass, the edge side leaves reset two clk_group[0] pulses after rst_n rises
instead of at once. In test mode the input path reset is held off, so these
two pulses are the whole difference. The edge side can show its release only
through edge_ready, through beats or through its reset acknowledge, which
the sequencer forgets at the end of the initialization pass. edge_ready is
also held low until that 512-cycle pass has ended, long after the two
pulses, and it rises at edge 516 in capture and at edge 2,061 in shift with
or without the change. In test mode no beats are transferred, because
edge_data carries scan-in data and the tester holds edge_valid still. No
port therefore shows the mutant on the RTL. This reasoning comes from
reading the RTL and from the two scratch copies above, not from a proof. On
a stitched netlist the synchronizer's second flop is a scan flop (chain 0),
so without the bypass, shifted data would reset the edge side during shift.
The gate-level shift simulation was not run with this change.

Not run: the gate-level simulation (gatesim) and the shift simulation
(``make shift_sim``). The new checks were written for a stitched netlist
from its structure (``scan/chains.txt``), but they have not been run on one.
