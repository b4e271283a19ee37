# Briar-VRC final database

source flow/load.tcl
load_stage 8_eco_capture.odb
check_supply_pins finish

# Write the netlist and the DEF for streaming
write_verilog build/briar_vrc/final.v
write_def build/briar_vrc/final.def

save_stage final.odb
