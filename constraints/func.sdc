# Briar-VRC functional mode

# Core clock
create_clock -name clk_core -period 8.695 [get_ports clk_core]

# Edge input clock
create_clock -name edge_clk -period 10.0 [get_ports edge_clk]

# SPI clock
create_clock -name spi_sclk -period 40.0 [get_ports spi_sclk]

# Forward the dose clock
# The divided clock is defined at the output port, after the divider flop, its buffer and the pad, because the tree builder stops on a generated clock at a register output. The receiver sees this pin, so the dose outputs are timed against it.
create_generated_clock -name dose_clk -source [get_ports clk_core] -divide_by 2 [get_ports dose_clk]

# Set uncertainty
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Select functional mode
# test_mode low selects function mode at either level of scan_en, since scan_en reaches the design only through its gate with test_mode. scan_en is also set low to give the static pin a value, and its level changes no path here.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Edge port inputs
set edge_inputs [get_ports {edge_data[*] edge_valid}]
set_input_delay -clock edge_clk -max 4.5 $edge_inputs
set_input_delay -clock edge_clk -min 0.0 $edge_inputs

# Dose port outputs
set dose_outputs [get_ports {dose_data[*] dose_line_start dose_valid}]
set_output_delay -clock dose_clk -max 8.0 $dose_outputs
set_output_delay -clock dose_clk -min 0.0 $dose_outputs

# Launch dose outputs with dose_clk
# The output flops load only on the core edge at which dose_clk rises, so setup is taken from that edge (two core periods to the next rise) and hold from the next launch edge. The bench asserts in every run that the dose outputs change only at a dose_clk rising launch edge.
set_multicycle_path -setup 2 -start -from [get_clocks clk_core] -to [get_clocks dose_clk]
set_multicycle_path -hold 1 -start -from [get_clocks clk_core] -to [get_clocks dose_clk]

# SPI data input, launched on the falling edge
set_input_delay -clock spi_sclk -clock_fall -max 8.0 [get_ports spi_mosi]
set_input_delay -clock spi_sclk -clock_fall -min 0.0 [get_ports spi_mosi]

# SPI output, sampled on the rising edge
# MISO leaves on the falling edge and the master samples it on the next rising edge, so the budget is taken from the 20 ns half cycle.
set_output_delay -clock spi_sclk -max 8.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# Asynchronous ports
# rst_n, dose_ready and edge_ready each meet a synchronizer on the far side, so only their delay is bounded, to one core period.
# spi_cs_n clears the SPI shifter asynchronously and is sampled by a core synchronizer, and a budget against spi_sclk would count its 8 ns into the core bound.
set_max_delay 8.695 -ignore_clock_latency -from [get_ports {rst_n dose_ready spi_cs_n}]
set_false_path -hold -from [get_ports {rst_n dose_ready spi_cs_n}]
set_max_delay 8.695 -ignore_clock_latency -to [get_ports edge_ready]
set_false_path -hold -to [get_ports edge_ready]

# Core and edge clock crossings
# The beat FIFO pointers and the reset handshakes cross through synchronizers, and the FIFO words are read only once the synchronized write pointer shows them written, so these paths are bounded to one core period.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks edge_clk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks edge_clk]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks edge_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks edge_clk] -to [get_clocks clk_core]

# Core and SPI clock crossings
# Register writes and reads cross as held words with toggles through synchronizers, so these paths are bounded to one core period.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks spi_sclk]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk_core]
