# Briar-VRC hand-off views

source flow/load.tcl
set corner $::env(HANDOFF_CORNER)
set out_dir $::env(HANDOFF_DIR)

# Load the final chip at one corner
# Each corner's model is written in a session of its own, because with several corners loaded a fast model takes the slow corner's clock-to-output.
load_stage final.odb $corner
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)
puts "handoff: $corner corner loaded with $::env(HANDOFF_SPEF)"

# Write the timing model
# The model is written in func mode with the board drivers and loads that the specification sets, so every arc includes the port's driving cell.
write_timing_model -library_name briar_vrc_$corner -cell_name briar_vrc $out_dir/briar_vrc_$corner.lib
puts "handoff: wrote $out_dir/briar_vrc_$corner.lib"

# Write the abstract and netlists once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/briar_vrc.lef
    puts "handoff: wrote $out_dir/briar_vrc.lef"

    write_verilog $out_dir/briar_vrc.v
    puts "handoff: wrote $out_dir/briar_vrc.v"

    write_verilog -include_pwr_gnd $out_dir/briar_vrc_supplies.v
    puts "handoff: wrote $out_dir/briar_vrc_supplies.v"
}
