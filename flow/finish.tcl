# Briar-VRC final database

source flow/load.tcl
source flow/route_opens.tcl
load_stage 8_eco_capture.odb
check_supply_pins finish

# Stop on an open net
set open_nets [list_open_nets 8_eco_capture.odb finish]
if {[llength $open_nets] > 0} {
    error "finish: [llength $open_nets] nets are open"
}

# Write the netlist and the DEF for streaming
write_verilog build/briar_vrc/final.v
write_def build/briar_vrc/final.def

save_stage final.odb
