include = "signoff/briar_vrc.limits.toml"
design = "design.json"
patience = 4

[vars]
stage = "final"

[files]
synth = "build/briar_vrc/1_synth.v"
odb = "build/briar_vrc/$stage.odb"
gds = "build/briar_vrc/final.gds"

# The kit's recommended rule TM2.bR, which its sign-off deck leaves out
[decks]
own = ["flow/tm2_wide_space.drc"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Corners with the pad library
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Memories
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Scan ports in shift, timed against their group clocks
# The tester drives each scan input 10 to 20 ns after its group's clk_core
# edge, in the middle of the 40 ns shift period (the specification's tester
# set-up), and strobes each scan output within 8 ns of the edge
[[timing.port]]
name = ["edge_data"]
modes = ["shift"]
input_ns = [10.0, 20.0]

[[timing.port]]
name = ["dose_data"]
modes = ["shift"]
output_ns = [0.0, 8.0]

# Output pads into the 10 pF board load
[[timing.macro_pin]]
name = ["u_pad_dose_data_*/pad", "u_pad_dose_line_start/pad", "u_pad_dose_valid/pad", "u_pad_dose_clk/pad", "u_pad_edge_ready/pad", "u_pad_spi_miso/pad"]
reason = "The output pads' Liberty limits (about 2 pF and 1.2 ns) lie below the 10 pF board load that the specification sets, while their delay tables reach 10 pF and more."

# Crossings in function mode
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_n", "spi_cs_n"]
to = ["u_core.u_spi_regs.u_slave.*"]
reason = "The SPI slave's shift logic is cleared asynchronously while rst_n is low or spi_cs_n is high, with no synchronizer, because mode 0 gives no spi_sclk edge between frames. Its holding flops are cleared by rst_n only. The core accepts no request until it has seen spi_cs_n high after its own reset."

[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n", "dose_ready"]
reason = "Outside pins, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_edge_port.u_fifo.read_gray", "u_core.u_edge_port.u_fifo.write_gray", "u_core.u_edge_port.u_fifo.read_binary[5]", "u_core.u_edge_port.u_fifo.write_binary[5]", "u_core.u_edge_port.overrun_toggle", "u_core.u_reset_ctrl.edge_accept_enable_q", "u_core.u_spi_regs.read_seen", "u_core.u_spi_regs.u_slave.read_toggle", "u_core.u_spi_regs.u_slave.write_toggle"]
reason = "Gray-coded FIFO pointers (the top binary bit is the Gray code's own top bit), toggles and level flags, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_reset_ctrl.input_path_reset_q", "u_core.u_edge_port.u_path_reset_sync.stage2_q"]
reason = "The chip reset and the input-path reset, asserted asynchronously and released through a reset synchronizer in each domain"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_edge_port.u_fifo.g_entry[*].beat_q"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_regs.u_slave.write_addr", "u_core.u_spi_regs.u_slave.write_data", "u_core.u_spi_regs.u_slave.read_addr"]
reason = "Held address and data, taken by the core only after the request toggle has crossed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_regs.read_data_hold"]
reason = "Held read data, loaded into the MISO shifter only after the answer toggle has crossed its synchronizer in the SPI clock domain"

# Crossings in scan test
[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["rst_n", "edge_data", "edge_valid", "spi_mosi", "spi_cs_n", "dose_ready"]
reason = "In test mode every domain takes a group clock, the reset synchronizers are bypassed so that rst_n drives the flops directly, and the tester holds the functional inputs still while it shifts and captures"

# Scan stitched after placement
[[inserted]]
hold = { test_mode = 0 }
stage = "layout"
reason = "Scan flops are swapped in before the power grid and stitched after placement; function mode holds test_mode low and leaves scan_en free, since every scan enable is scan_en gated by test_mode, so the chains are compared there with scan_en at either level, and the shift simulation tests them in shift."

# Outputs strobed by the tester in capture
[[timing.port]]
name = ["dose_data", "dose_line_start", "dose_valid", "dose_clk", "spi_miso"]
modes = ["capture"]
output_ns = [0.0, 8.0]
