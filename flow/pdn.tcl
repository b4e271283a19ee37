# Briar-VRC power grid

source flow/load.tcl
load_stage 2_scan.odb

# Connect cells, memories and pads
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {u_core/.*/u_macro} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {u_core/.*/u_macro} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {u_core/.*/u_macro} -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
check_supply_pins pdn
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid on the two top metals
define_pdn_grid -name core_grid -voltage_domains CORE

# Core ring fed by every core supply pad
# The VDD and VSS rings are 10 um wide and run side by side, so they keep 5 um apart: the kit's rule TM2.bR asks 5 um beside a TopMetal2 line wider than 5 um over a run of more than 50 um (checked by flow/tm2_wide_space.drc). TopMetal1 keeps the same space, so that the sides meet at the corners.
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 -core_offsets 6.0 -connect_to_pads

# Cell rails and top straps
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 3.0 -pitch 50.4 -offset 12.6 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 3.0 -pitch 50.4 -offset 12.6 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# Memory grid
# The SRAM supply pins are upright Metal4 bars, which the core grid never reaches, so Metal5 straps cross them and rise to TopMetal1.
define_pdn_grid -name memory_grid -macro -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid memory_grid -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid memory_grid -layers {Metal4 Metal5}
add_pdn_connect -grid memory_grid -layers {Metal5 TopMetal1}

pdngen

# Join the north and south supply pads to the core ring
# pdngen links the ring to the pads' rails only on the east and west sides, where its TopMetal2 straps cross the ring's TopMetal1 sides. Each core supply pad on the north and south sides gets a strap of its own: VDD, whose ring is the outer one, on TopMetal2 straight onto the pad's TopMetal2 rail pin, and VSS on TopMetal1 under the VDD ring onto the pad's TopMetal1 rail, with TopVia2 cuts where it crosses the VSS ring. Straps are at most 20 um wide, because the top metals need slits above 30 um (Slt.c), and the VSS strap keeps 3 um from every TopMetal1 stripe, so that its cuts never meet the grid's own.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set clearance [expr {3 * $dbu}]
set top_via [$tech findVia TopVia2EWNS]
set via_pitch [expr {round(2.0 * $dbu)}]
set strap_width [expr {20 * $dbu}]

proc ring_side {net_name side} {
    set found "NULL"
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box getWireShapeType] ne "RING" || [$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "TopMetal2"} {
                continue
            }
            if {$found eq "NULL" || ($side eq "north" && [$box yMin] > [$found yMin]) || ($side eq "south" && [$box yMin] < [$found yMin])} {
                set found $box
            }
        }
    }
    return $found
}

proc rail_pin {inst pin_name layer_name} {
    set core [[ord::get_db_block] getCoreArea]
    set core_y [expr {([$core yMin] + [$core yMax]) / 2}]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX}} {
        error "pdn: [$inst getName] has orientation $orient, expected R0 or MX"
    }
    set best {}
    foreach mpin [[[$inst getMaster] findMTerm $pin_name] getMPins] {
        foreach geometry [$mpin getGeometry] {
            if {[$geometry getTechLayer] eq "NULL" || [[$geometry getTechLayer] getName] ne $layer_name} {
                continue
            }
            if {$orient eq "R0"} {
                set y0 [expr {[$box yMin] + [$geometry yMin]}]
                set y1 [expr {[$box yMin] + [$geometry yMax]}]
            } else {
                set y0 [expr {[$box yMax] - [$geometry yMax]}]
                set y1 [expr {[$box yMax] - [$geometry yMin]}]
            }
            set distance [expr {abs(($y0 + $y1) / 2 - $core_y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance [expr {[$box xMin] + [$geometry xMin]}] $y0 [expr {[$box xMin] + [$geometry xMax]}] $y1]
            }
        }
    }
    return [lrange $best 1 end]
}

set linked 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMin] >= [$core yMax]} {
        set side north
    } elseif {[$box yMax] <= [$core yMin]} {
        set side south
    } else {
        continue
    }

    # Strap a VDD pad on TopMetal2
    if {$master eq "sg13g2_IOPadVdd"} {
        set ring [ring_side VDD $side]
        lassign [rail_pin $inst vdd TopMetal2] rail_x0 rail_y0 rail_x1 rail_y1
        set x0 [expr {($rail_x0 + $rail_x1) / 2 - $strap_width / 2}]
        set x1 [expr {$x0 + $strap_width}]
        if {$side eq "north"} {
            set y0 [$ring yMin]
            set y1 $rail_y1
        } else {
            set y0 $rail_y0
            set y1 [$ring yMax]
        }
        set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
        odb::dbSBox_create $swire [$tech findLayer TopMetal2] $x0 $y0 $x1 $y1 STRIPE
        incr linked
        continue
    }

    # Strap a VSS pad on TopMetal1 between the VDD stripes
    set ring [ring_side VSS $side]
    lassign [rail_pin $inst vss TopMetal1] rail_x0 rail_y0 rail_x1 rail_y1
    if {$side eq "north"} {
        set y0 [$ring yMin]
        set y1 $rail_y1
    } else {
        set y0 $rail_y0
        set y1 [$ring yMax]
    }
    set free [list [list [expr {[$box xMin] + 5 * $dbu}] [expr {[$box xMax] - 5 * $dbu}]]]
    foreach swire [concat [[$block findNet VDD] getSWires] [[$block findNet VSS] getSWires]] {
        foreach wire [$swire getWires] {
            if {[$wire getTechLayer] eq "NULL" || [[$wire getTechLayer] getName] ne "TopMetal1" || [$wire yMax] < $y0 || [$wire yMin] > $y1} {
                continue
            }
            set blocked_x0 [expr {[$wire xMin] - $clearance}]
            set blocked_x1 [expr {[$wire xMax] + $clearance}]
            set kept {}
            foreach interval $free {
                lassign $interval free_x0 free_x1
                if {$blocked_x1 <= $free_x0 || $blocked_x0 >= $free_x1} {
                    lappend kept $interval
                    continue
                }
                if {$blocked_x0 > $free_x0} {
                    lappend kept [list $free_x0 $blocked_x0]
                }
                if {$blocked_x1 < $free_x1} {
                    lappend kept [list $blocked_x1 $free_x1]
                }
            }
            set free $kept
        }
    }
    set widest {0 0}
    foreach interval $free {
        if {[lindex $interval 1] - [lindex $interval 0] > [lindex $widest 1] - [lindex $widest 0]} {
            set widest $interval
        }
    }
    lassign $widest free_x0 free_x1
    if {$free_x1 - $free_x0 < 10 * $dbu} {
        error "pdn: no room for a VSS strap to [$inst getName]"
    }
    set width [expr {min($strap_width, $free_x1 - $free_x0)}]
    set x0 [expr {($free_x0 + $free_x1) / 2 - $width / 2}]
    set x1 [expr {$x0 + $width}]
    set swire [odb::dbSWire_create [$block findNet VSS] ROUTED]
    odb::dbSBox_create $swire [$tech findLayer TopMetal1] $x0 $y0 $x1 $y1 STRIPE
    for {set x [expr {$x0 + $dbu}]} {$x + $dbu <= $x1} {incr x $via_pitch} {
        for {set y [expr {[$ring yMin] + $dbu}]} {$y + $dbu <= [$ring yMax]} {incr y $via_pitch} {
            odb::dbSBox_create $swire $top_via $x $y STRIPE
        }
    }
    incr linked
}
puts "pdn: strapped $linked north and south supply pads to the core ring"

# Check the supplies
# Cells are not placed yet, so only the fixed pads, macros and grid are checked here.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 3_pdn.odb
