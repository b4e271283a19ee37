# Briar-VRC floorplan

source flow/load.tcl
load_stage 1_synth.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Keep the forwarded clock buffer
# Buffer removal would otherwise strip the clock_buffer wrapper cell that drives the dose_clk pad.
set dose_buffer [get_cells -quiet u_core/u_test_ctrl/u_dose_clk_buf/*]
if {[llength $dose_buffer] != 1} {
    error "floorplan: dose clock buffer not found"
}
set_dont_touch $dose_buffer

# Spread tie cells
repair_tie_fanout -separation 5 [lindex [get_lib_pins */sg13g2_tielo/L_LO] 0]
repair_tie_fanout -separation 5 [lindex [get_lib_pins */sg13g2_tiehi/L_HI] 0]

# Remove synthesis buffers
remove_buffers
unset_dont_touch $dose_buffer

# Count logic cells per unit
# Buffers and tie cells are left out, because repair and placement add and move them freely.
set unit_cells [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [regexp {^sg13g2_(buf|tiehi|tielo)} [$master getName]]} {
        continue
    }
    set path [split [$inst getName] /]
    set unit [lindex {briar_vrc briar_core} [llength $path]-1]
    if {[llength $path] > 2} {
        set unit [lindex $path 1]
    }
    dict incr unit_cells $unit
}
dict for {unit count} $unit_cells {
    puts [format "floorplan: %-16s %6d logic cells" $unit $count]
}
puts "floorplan: [tcl::mathop::+ {*}[dict values $unit_cells]] logic cells in all"

# Sum cell and macro areas
set macro_area 0.0
set cell_area 0.0
set scan_growth 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master isPad]} {
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set twin [regsub {^sg13g2_(dfrbp)} [$master getName] {sg13g2_s\1}]
    if {$twin ne [$master getName] && ![string match u_core/u_test_ctrl/stagger_count* [$inst getName]]} {
        set twin_master [$db findMaster $twin]
        set twin_area [expr {double([$twin_master getWidth]) * [$twin_master getHeight] / $dbu / $dbu}]
        set scan_growth [expr {$scan_growth + $twin_area - $area}]
        incr flop_count
    }
}

# Estimate the core area at 52% utilization
# Cells get their scan twins next, and the clock tree and repair add about 15% on top, so the estimate counts that final area.
set target_utilization 0.52
set growth_allowance 1.15
set planned_cells [expr {($cell_area + $scan_growth) * $growth_allowance}]
set core_area [expr {($macro_area + $planned_cells) / $target_utilization}]

# Set the die height from the east pads
# Twenty-four 80 um pads, two 180 um corners, the bond pad and seal ring band of 140 um on each end, and 80 um of I/O filler.
set io_offset 140.0
set corner_size 180.0
set pad_width 80.0
set ring_gap 60.0
set die_height [expr {2 * ($io_offset + $corner_size) + 24 * $pad_width + 80.0}]
set core_margin [expr {$io_offset + $corner_size + $ring_gap}]
set core_height [expr {$die_height - 2 * $core_margin}]

# Derive the core width
# The die width of 2,144 um is the outline fixed at RTL freeze for 52% utilization, so a later netlist keeps it and the core takes the width it leaves. The north macro row (u_seg_lo, u_ael_a, u_ael_b and two 40 um gaps) sets the least width.
set site_width 0.48
set row_height 3.78
set north_row [expr {784.48 + 40.0 + 236.8 + 40.0 + 236.8}]
set die_width 2144
set core_width [expr {floor(($die_width - 2 * $core_margin) / $site_width + 1e-6) * $site_width}]
if {$core_width < $north_row} {
    error [format "floorplan: the core is %.2f um wide, narrower than the north macro row" $core_width]
}
set core_height [expr {floor($core_height / $row_height) * $row_height}]
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]

puts [format "floorplan: macros %.0f um2, cells %.0f um2, scan growth %.0f um2 over %d flops" $macro_area $cell_area $scan_growth $flop_count]
puts [format "floorplan: planned cells (%.0f + %.0f) x %.2f = %.0f um2" $cell_area $scan_growth $growth_allowance $planned_cells]
puts [format "floorplan: core (%.0f + %.0f) / %.2f = %.0f um2 wanted, %.0f um2 in the fixed outline, %.1f%% planned utilization" $macro_area $planned_cells $target_utilization $core_area [expr {$core_width * $core_height}] [expr {100.0 * ($macro_area + $planned_cells) / ($core_width * $core_height)}]]

# Create the die, core and rows
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin $core_right $core_top]

# Read back the core on the site grid
set core_box [$block getCoreArea]
set core_left [expr {double([$core_box xMin]) / $dbu}]
set core_bottom [expr {double([$core_box yMin]) / $dbu}]
set core_right [expr {double([$core_box xMax]) / $dbu}]
set core_top [expr {double([$core_box yMax]) / $dbu}]
puts [format "floorplan: core %.2f x %.2f um, die %.0f x %.0f um" [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] $die_width $die_height]

# Create routing tracks
# Metal1 to Metal5 use the cell grid (0.48 um across, 0.42 um up), which the platform's own pitches miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Limit signal layers
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Connect pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Create pad rows
make_fake_io_site -name IOLibSite -width 1 -height $corner_size
make_fake_io_site -name IOLibCSite -width $corner_size -height $corner_size
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

# Place one side of pads with equal gaps
# Every gap is at least a few microns, so no two pads abut and each gap takes I/O filler.
proc place_side {row start end names} {
    set count [llength $names]
    set gap [expr {($end - $start - 80.0 * $count) / ($count + 1)}]
    if {$gap < 1.0} {
        error "floorplan: $count pads do not fit on $row"
    }
    set index 0
    foreach name $names {
        if {[[ord::get_db_block] findInst $name] eq "NULL"} {
            error "floorplan: pad $name not found"
        }
        set location [expr {round($start + $gap * ($index + 1) + 80.0 * $index)}]
        place_pad -row $row -location $location $name
        incr index
    }
}

# Order the bits of a pad bus
proc bus_pads {port first last} {
    set names {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend names u_pad_${port}_$bit
    }
    return $names
}

set row_start [expr {$io_offset + $corner_size}]

# West pads, south to north
set west_pads [concat u_pad_iovss_w0 u_pad_edge_ready u_pad_iovdd_w0 u_pad_edge_valid \
    [bus_pads edge_data 0 7] u_pad_vss_w0 u_pad_edge_clk u_pad_vdd_w0 [bus_pads edge_data 8 15]]
place_side IO_WEST $row_start [expr {$die_height - $row_start}] $west_pads

# East pads, south to north
set east_pads [concat [bus_pads dose_data 0 7] u_pad_iovss_e0 u_pad_dose_clk u_pad_iovdd_e0 \
    [bus_pads dose_data 8 15] u_pad_dose_line_start u_pad_dose_valid u_pad_dose_ready u_pad_vdd_e0 u_pad_vss_e0]
place_side IO_EAST $row_start [expr {$die_height - $row_start}] $east_pads

# North pads, west to east
set north_pads {u_pad_vdd_n0 u_pad_spi_sclk u_pad_spi_cs_n u_pad_vss_n0 u_pad_spi_mosi u_pad_spi_miso
    u_pad_vdd_n1 u_pad_vss_n1 u_pad_iovdd_n0 u_pad_iovss_n0 u_pad_iovdd_n1}
place_side IO_NORTH $row_start [expr {$die_width - $row_start}] $north_pads

# South pads, west to east
set south_pads {u_pad_clk_core u_pad_vss_s0 u_pad_vdd_s0 u_pad_rst_n u_pad_test_mode u_pad_scan_en
    u_pad_vdd_s1 u_pad_vss_s1 u_pad_iovdd_s0 u_pad_iovss_s0}
place_side IO_SOUTH $row_start [expr {$die_width - $row_start}] $south_pads

# Check that every pad is placed
set pad_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isPad]} {
        if {![$inst isPlaced]} {
            error "floorplan: pad [$inst getName] has no place on the ring"
        }
        incr pad_count
    }
}
if {$pad_count != 68} {
    error "floorplan: expected 68 pads, found $pad_count"
}

# Finish the ring
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 u_pad_* -offset {5.0 -70.0}
remove_io_rows

# Find the memories
set memories [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set memories [lindex [split [$inst getName] /] 1] $inst
    }
}
foreach wrapper {u_seg_lo u_seg_hi u_bin u_ael_a u_ael_b u_row_a u_row_b} {
    if {![dict exists $memories $wrapper]} {
        error "floorplan: no macro under u_core/$wrapper"
    }
}
if {[dict size $memories] != 7} {
    error "floorplan: expected 7 macros, found [dict size $memories]"
}

# Place a macro on the row grid, inside the core
# place_macro moves a macro by up to one track to align its pins, which pushed u_ael_b, flush with the east edge, 0.1 um past the core. A macro that ends up outside is moved in by whole sites and rows, which keeps both its pins on their tracks and its origin on the row grid.
proc place_memory {inst x y orientation} {
    set x [expr {$::core_left + floor(($x - $::core_left) / $::site_width + 1e-6) * $::site_width}]
    set y [expr {$::core_bottom + floor(($y - $::core_bottom) / $::row_height + 1e-6) * $::row_height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus PLACED

    # Pull it back inside the core
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set site [expr {round($::site_width * $dbu)}]
    set row [expr {round($::row_height * $dbu)}]
    set box [$inst getBBox]
    set shift_x 0
    set shift_y 0
    if {[$box xMax] > round($::core_right * $dbu)} {
        set shift_x [expr {-$site * int(ceil(double([$box xMax] - round($::core_right * $dbu)) / $site))}]
    }
    if {[$box yMax] > round($::core_top * $dbu)} {
        set shift_y [expr {-$row * int(ceil(double([$box yMax] - round($::core_top * $dbu)) / $row))}]
    }
    if {$shift_x != 0 || $shift_y != 0} {
        lassign [$inst getLocation] origin_x origin_y
        $inst setLocation [expr {$origin_x + $shift_x}] [expr {$origin_y + $shift_y}]
        puts [format "floorplan: moved %s by %.2f um in x and %.2f um in y to keep it inside the core" [$inst getName] [expr {double($shift_x) / $dbu}] [expr {double($shift_y) / $dbu}]]
    }

    # Check the result
    set box [$inst getBBox]
    if {[$box xMin] < round($::core_left * $dbu) || [$box yMin] < round($::core_bottom * $dbu)
        || [$box xMax] > round($::core_right * $dbu) || [$box yMax] > round($::core_top * $dbu)} {
        error "floorplan: [$inst getName] lies outside the core"
    }
    $inst setPlacementStatus FIRM
}

# Size a macro
proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

set seg_lo [dict get $memories u_seg_lo]
set seg_hi [dict get $memories u_seg_hi]
set bin [dict get $memories u_bin]
set ael_a [dict get $memories u_ael_a]
set ael_b [dict get $memories u_ael_b]
set row_a [dict get $memories u_row_a]
set row_b [dict get $memories u_row_b]
lassign [macro_size $seg_lo] seg_width seg_height
lassign [macro_size $ael_a] ael_width ael_height
lassign [macro_size $bin] bin_width bin_height
lassign [macro_size $row_a] row_width row_height_macro

# Segment store in the northwest
# The two halves face each other across an 80 um channel that holds their shared read flops.
set segment_channel 80.0
place_memory $seg_lo $core_left [expr {$core_top - $seg_height}] R0
place_memory $seg_hi $core_left [expr {$core_top - 2 * $seg_height - $segment_channel}] MX

# Active lists in the northeast
place_memory $ael_b [expr {$core_right - $ael_width}] [expr {$core_top - $ael_height}] R0
place_memory $ael_a [expr {$core_right - 2 * $ael_width - 40.0}] [expr {$core_top - $ael_height}] R0

# Bin table on the west edge below the segment store, pins down to ingest
place_memory $bin $core_left [expr {$core_top - 2 * $seg_height - $segment_channel - 60.0 - $bin_height}] R0

# Row buffers in the southeast
# The pair faces the span and output channel, which opens onto the east pads.
set row_channel 100.0
place_memory $row_b [expr {$core_right - $row_width}] $core_bottom MX
place_memory $row_a [expr {$core_right - $row_width}] [expr {$core_bottom + $row_height_macro + $row_channel}] R0

# Keep cells 20 um from every macro
foreach inst [dict values $memories] {
    set_macro_halo -macro_name [$inst getName] -halo {20 20 20 20}
}
cut_rows -halo_width_x 20 -halo_width_y 20

# Write the sizing record
set record [open build/briar_vrc/floorplan.json w]
puts $record "\{"
puts $record [format {  "macro_area_um2": %.1f,} $macro_area]
puts $record [format {  "cell_area_um2": %.1f,} $cell_area]
puts $record [format {  "scan_growth_um2": %.1f,} $scan_growth]
puts $record [format {  "scan_flops": %d,} $flop_count]
puts $record [format {  "growth_allowance": %.2f,} $growth_allowance]
puts $record [format {  "target_utilization": %.2f,} $target_utilization]
puts $record [format {  "core_width_um": %.2f,} [expr {$core_right - $core_left}]]
puts $record [format {  "core_height_um": %.2f,} [expr {$core_top - $core_bottom}]]
puts $record [format {  "die_width_um": %.2f,} $die_width]
puts $record [format {  "die_height_um": %.2f} $die_height]
puts $record "\}"
close $record

save_stage 2_floorplan.odb
