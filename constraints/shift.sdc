# Briar-VRC scan shift mode

# Core clock from the tester
create_clock -name clk_core -period 10.0 [get_ports clk_core]

# Staggered group clocks
# Each group clock gate passes one pulse in four core cycles, group k on core edge 2k+1, so group k shifts at 25 MHz a quarter period after group k-1.
for {set group 0} {$group < 4} {incr group} {
    set gate_pin [get_pins -quiet u_core/u_test_ctrl/u_group_gate${group}/*/GCLK]
    if {[llength $gate_pin] != 1} {
        error "shift.sdc: expected one output of group clock gate $group, found [llength $gate_pin]"
    }
    set first_edge [expr {2 * $group + 1}]
    create_generated_clock -name shift_clk_g${group} -source [get_ports clk_core] \
        -edges [list $first_edge [expr {$first_edge + 1}] [expr {$first_edge + 8}]] $gate_pin
}

# Set uncertainty
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Select scan shift
# Shift runs with test mode and scan enable both high, which also parks the edge and SPI clock muxes on their group clocks.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan inputs and outputs by chain
# The tester changes each scan input 10 to 20 ns after its group's clk_core edge, in the middle of the group's 40 ns period. A window that opened at the edge left each chain head's hold to be made up by delay cells, about 3.4 ns of them for the clock's insertion at the fast corner, and the func bound on the same pins limits those cells.
for {set chain 0} {$chain < 8} {incr chain} {
    set group_clock shift_clk_g[expr {$chain / 2}]
    set_input_delay -clock $group_clock -max 20.0 [get_ports "edge_data\[$chain\]"]
    set_input_delay -clock $group_clock -min 10.0 [get_ports "edge_data\[$chain\]"]
    set_output_delay -clock $group_clock -max 8.0 [get_ports "dose_data\[$chain\]"]
    set_output_delay -clock $group_clock -min 0.0 [get_ports "dose_data\[$chain\]"]
}

# Cut scan-in pads from the edge port's data pins
# Scan-in pads also feed the D pins of the edge port's capture flops, some on another group's clock. With scan_en held high every scan flop loads its scan input (the cell's next state is SCE ? SCD : D), so nothing travels to those D pins in this mode, and the paths are cut there alone.
set_false_path -from [get_ports {edge_data[0] edge_data[1] edge_data[2] edge_data[3] edge_data[4] edge_data[5] edge_data[6] edge_data[7]}] -to [get_pins -hierarchical u_core/u_edge_port/edge_data_q*/D]

# Held functional inputs
# The tester holds every functional input still while it shifts, so these are only bounded to one core period.
set held_inputs [get_ports {edge_valid spi_mosi spi_cs_n}]
for {set bit 8} {$bit < 16} {incr bit} {
    lappend held_inputs {*}[get_ports "edge_data\[$bit\]"]
}
set_max_delay 8.695 -ignore_clock_latency -from $held_inputs
set_false_path -hold -from $held_inputs

# Masked functional outputs
# The tester ignores the functional outputs while it shifts, so these are only bounded to one core period.
set masked_outputs [get_ports {dose_line_start dose_valid dose_clk spi_miso}]
for {set bit 8} {$bit < 16} {incr bit} {
    lappend masked_outputs {*}[get_ports "dose_data\[$bit\]"]
}
set_max_delay 8.695 -ignore_clock_latency -to $masked_outputs
set_false_path -hold -to $masked_outputs

# Asynchronous ports
# rst_n, dose_ready and edge_ready each meet a synchronizer or a reset pin on the far side, so only their delay is bounded, to one core period.
set_max_delay 8.695 -ignore_clock_latency -from [get_ports {rst_n dose_ready}]
set_false_path -hold -from [get_ports {rst_n dose_ready}]
set_max_delay 8.695 -ignore_clock_latency -to [get_ports edge_ready]
set_false_path -hold -to [get_ports edge_ready]
