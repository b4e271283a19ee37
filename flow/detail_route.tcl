# Briar-VRC detailed routing

source flow/load.tcl
load_stage 7_global_route.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Route on Metal2 to Metal5
# Metal1 is still reached for pin access.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set route_args [list -output_drc build/briar_vrc/logs/8_route_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Repair antennas left by routing
# A placement with spare cells left one net after three rounds of repair_antennas, so this stage escalates to diodes at the reported pins as the ECO reroutes do.
repair_antenna_rounds "detail route" $route_args

# Fill empty sites
# Decap cells are left out because they break Metal1 spacing (M1.b) beside routed wires.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# Check antennas and routing
set antenna_nets [check_antennas]
set violations [drt::detailed_route_num_drvs]

# Count signal nets without wires
# A port net joins only a bond pad and its I/O cell, which overlap, so nets with no pin on a core cell need no wire.
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set core_pins 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$master isPad] && ![$master isCover]} {
            incr core_pins
        }
    }
    if {$core_pins > 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
puts "detail route: $violations violations, $antenna_nets antenna nets, $unrouted unrouted nets"
if {$antenna_nets > 0 || $unrouted > 0} {
    error "detail route: antenna or open nets remain"
}

# Rename cells that share a net's name
rename_shared_names "detail route"

# Save before any extraction
# Extraction drops the router's patches, so the DEF and database are written first.
write_def build/briar_vrc/8_route.def
save_stage 8_route.odb
