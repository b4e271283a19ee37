# Briar-VRC limits from the specification
kind = "block"
kit = "ihp-sg13g2"

# Ceiling: twice the planned 30,000 cells
cells = 60000

# 2% per rail at 1.25 times the workload's power
[limits]
ir_drop_pct = 1.6

# Crossings and asynchronous paths: one core period
[timing]
max_delay_ns = 8.695

# Core clock by mode
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 8.695

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["clk_core"]
modes = ["capture"]
period_ns = 40.0

# Staggered shift clocks, one pulse in four
[[timing.clock]]
name = ["shift_clk_g*"]
modes = ["shift"]
period_ns = 40.0
optional = true

# Interface clocks
[[timing.clock]]
name = ["edge_clk"]
modes = ["func"]
period_ns = 10.0

[[timing.clock]]
name = ["spi_sclk"]
modes = ["func"]
period_ns = 40.0

[[timing.clock]]
name = ["dose_clk"]
modes = ["func"]
period_ns = 17.39

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.26]

# West edge input
[[timing.port]]
name = ["edge_data", "edge_valid"]
modes = ["func"]
input_ns = [0.0, 4.5]

# East dose output
[[timing.port]]
name = ["dose_data", "dose_line_start", "dose_valid"]
modes = ["func"]
output_ns = [0.0, 8.0]

# North SPI, against the falling edge
[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = ["spi_miso"]
modes = ["func"]
output_ns = [0.0, 8.0]

# Board drivers and loads
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10000.0

# Static IR drop at the slow corner
[power]
corner = "slow_1p08V_125C"

# Core grid on TopMetal1 and TopMetal2. The signal layers, Metal1 to Metal5,
# are the project's own route layer check: this check counts ports, and the
# chip's ports are its bond pads on TopMetal2
[routing]
top_supply_layer = "TopMetal2"

# Filled chip
[decks]
density = true

# Sustained rate: one line every 2,048 core cycles
[[goal]]
figure = "bench_line_cycles"
max = 2048

# Outline at the 52% starting utilization, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 5660160
