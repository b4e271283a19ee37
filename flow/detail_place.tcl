# Briar-VRC detailed placement

source flow/load.tcl
load_stage 4_global_place.odb

# Place each memory's read flops at its data pins
# Read data arrives late in the cycle (5.1 to 6.9 ns at the slow corner), so each flop that an output pin drives directly is moved to just outside the halo in front of that pin, in two rows to leave room for the flops' width, and the legalizer then settles them.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo [expr {round(20.0 * [$block getDbUnitsPerMicron])}]
set moved 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set bit 0
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {![$term isOutputSignal] || $net == "NULL"} {
            continue
        }
        set loads [$net getITerms]
        if {[llength $loads] != 2} {
            continue
        }
        foreach load $loads {
            set flop [$load getInst]
            if {$flop == $inst || ![string match sg13g2_*df* [[$flop getMaster] getName]] || [[$load getMTerm] getName] != "D"} {
                continue
            }
            lassign [$term getAvgXY] found pin_x pin_y
            set width [[$flop getMaster] getWidth]
            set offset [expr {$halo + ($bit % 2) * $row_height}]
            if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
                set y [expr {[$box yMin] - $offset - $row_height}]
            } else {
                set y [expr {[$box yMax] + $offset}]
            }
            $flop setLocation [expr {$pin_x - $width / 2}] $y
            $flop setPlacementStatus PLACED
            incr bit
            incr moved
        }
    }
}
puts "detail place: moved $moved read flops to their memory pins"

# Estimate wires
estimate_parasitics -placement

# Free the test straps
# Every mode holds test_mode and scan_en constant, and the repairer skips nets under case analysis, so they are freed here to get their nets buffered.
unset_case_analysis [get_ports {test_mode scan_en}]

# Repair slew, capacitance and fanout
repair_design

# Legalize
detailed_placement
optimize_mirroring
check_placement

# Connect the repair buffers' supplies
global_connect
check_supply_pins "detail place"

save_stage 4_place.odb
