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

# Add spare cell groups
# Each 160 um tile of the core that holds 64 logic cells or more gets a group at the logic cell nearest its centre, and a tile of the intersection, sorter, span, row buffer or ingest units with 768 or more gets a second group, the two at the tile's quarter points. The groups go in before the repair, so every later stage legalizes round them, and each keeps its tie cells beside it.
# The tile was 200 um (100 and 1,200 cells) until the groups were kept out of the memory channels below; that dropped 10 of 53 groups in trial t12's placement, and spare gates and flops would have been 1.2% of the other standard cells. 160 um tiles, with both counts scaled to the tile's area, place 67 groups on the same placement, about 1.9%.
set dbu [$block getDbUnitsPerMicron]

# Keep the groups out of the channels between memories
# The channels between memories (39 to 98 um wide) hold the memories' interface logic, and in trial t12 the rows of the channel between u_seg_hi and u_seg_lo were 89.7% full with two spare groups in it, against 87.4% in run full25 without spares. The second ECO round's buffers there then made the legalizer push 363 cells, tie cells of the memories among them, up to 362 um out of the channel, and the reroute left antenna nets through six rounds. A group therefore takes only the place of a logic cell 50 um or more from every memory, which no point of a channel up to 100 um wide is.
set memory_clearance [expr {round(50.0 * $dbu)}]
set memory_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend memory_boxes [list [expr {[$box xMin] - $memory_clearance}] [expr {[$box yMin] - $memory_clearance}] \
            [expr {[$box xMax] + $memory_clearance}] [expr {[$box yMax] + $memory_clearance}]]
    }
}
proc clear_of_memories {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 0
        }
    }
    return 1
}
set core [$block getCoreArea]
set tile [expr {round(160.0 * $dbu)}]
set dense_units {u_intersect u_sort_array u_span_fill u_row_buffers u_ingest}
set tiles [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match sg13g2_fill* [$master getName]] || [string match TAP_* [$inst getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set key [list [expr {($x - [$core xMin]) / $tile}] [expr {($y - [$core yMin]) / $tile}]]
    dict lappend tiles $key $inst
}
set spare_mix {
    nand2_0 sg13g2_nand2_2 nand2_1 sg13g2_nand2_2 nor2_0 sg13g2_nor2_2 nor2_1 sg13g2_nor2_2
    inv_0 sg13g2_inv_4 inv_1 sg13g2_inv_4 mux2 sg13g2_mux2_2 xor2 sg13g2_xor2_1
    a21o sg13g2_a21o_2 buf sg13g2_buf_4 flop sg13g2_sdfrbpq_1
}
set group 0
set spare_cells 0
set held {}
foreach key [lsort -dictionary [dict keys $tiles]] {
    set members [dict get $tiles $key]
    if {[llength $members] < 64} {
        continue
    }
    set dense 0
    foreach inst $members {
        if {[lindex [split [$inst getName] /] 1] in $dense_units} {
            incr dense
        }
    }
    lassign $key column row
    set centre_x [expr {[$core xMin] + $column * $tile + $tile / 2}]
    set centre_y [expr {[$core yMin] + $row * $tile + $tile / 2}]
    if {$dense >= 768} {
        set anchors [list [list [expr {$centre_x - $tile / 4}] $centre_y] [list [expr {$centre_x + $tile / 4}] $centre_y]]
    } else {
        set anchors [list [list $centre_x $centre_y]]
    }
    foreach anchor $anchors {
        lassign $anchor anchor_x anchor_y

        # Take the nearest logic cell's place clear of the memories
        set best ""
        foreach inst $members {
            lassign [$inst getLocation] x y
            if {![clear_of_memories $x $y $memory_boxes]} {
                continue
            }
            set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                lassign [list $x $y] place_x place_y
            }
        }
        if {$best eq ""} {
            puts "detail place: tile $key has no logic cell clear of the memories, no spare group at [expr {$anchor_x / $dbu}] [expr {$anchor_y / $dbu}]"
            continue
        }
        set prefix [format spare_g%02d $group]

        # Create the tie cells and their nets
        foreach level {lo hi} {
            set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tie$level] ${prefix}_tie$level]
            $tie setLocation $place_x $place_y
            $tie setPlacementStatus PLACED
            set tie_net($level) [odb::dbNet_create $block ${prefix}_tie_$level]
            [$tie findITerm [expr {$level eq "lo" ? "L_LO" : "L_HI"}]] connect $tie_net($level)
        }

        # Create the spares with every input tied
        # Resets are tied inactive and every other input low, so the flop's clock pin loads no clock net. The flop alone is left free of dont_touch, because a dont_touch flop stops the tree builder.
        set offset 0
        foreach {function master_name} $spare_mix {
            set master [[ord::get_db] findMaster $master_name]
            set inst [odb::dbInst_create $block $master ${prefix}_$function]
            $inst setLocation [expr {$place_x + $offset}] $place_y
            $inst setPlacementStatus PLACED
            set offset [expr {$offset + [$master getWidth]}]
            foreach term [$inst getITerms] {
                set mterm [$term getMTerm]
                if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
                    continue
                }
                if {[string match *_B [$mterm getName]]} {
                    $term connect $tie_net(hi)
                } else {
                    $term connect $tie_net(lo)
                }
            }
            if {$function ne "flop"} {
                lappend held $inst
            }
            incr spare_cells
        }
        foreach level {lo hi} {
            lappend held [$block findInst ${prefix}_tie$level] $tie_net($level)
        }
        incr group
    }
}

# Power the spares and hold them
# A dont_touch instance takes no new connection, so the supplies are connected first.
global_connect
foreach object $held {
    $object setDoNotTouch true
}
puts "detail place: added $group spare groups of [expr {[llength $spare_mix] / 2}] cells, $spare_cells spares and [expr {2 * $group}] tie cells"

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
