# Briar-VRC clock tree

source flow/load.tcl
load_stage 5_scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the root at the register centre
set sum_x 0.0
set sum_y 0.0
set registers 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_*df* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr registers
    }
}
set root_x [expr {$sum_x / $registers / $dbu}]
set root_y [expr {$sum_y / $registers / $dbu}]
puts [format "cts: clock root at (%.1f, %.1f) um, centre of %d registers" $root_x $root_y $registers]

# Memories and their halos
# No signal crosses a memory upright: an SRAM blocks Metal1 to Metal4, and its Metal5 straps run across it.
set halo_dbu [expr {round(20.0 * $dbu)}]
set ::memory_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::memory_boxes [list [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
            [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]
    }
}
proc in_memory_box {x y} {
    foreach box $::memory_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}
proc crosses_memory {x0 y0 x1 y1} {
    for {set step 0} {$step <= 64} {incr step} {
        if {[in_memory_box [expr {$x0 + ($x1 - $x0) * $step / 64.0}] [expr {$y0 + ($y1 - $y0) * $step / 64.0}]]} {
            return 1
        }
    }
    return 0
}
proc column_clear {x y0 y1} {
    set x_dbu [expr {round($x * $::dbu)}]
    foreach box $::memory_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x_dbu >= $bx0 && $x_dbu <= $bx1 && max($y0, $y1) * $::dbu >= $by0 && min($y0, $y1) * $::dbu <= $by1} {
            return 0
        }
    }
    return 1
}

# Build a buffered trunk from a clock pad to the root
# The first repeater sits at the core edge in front of the pad, and the others follow at an even pitch of at most 500 um, first away from the pad's side and then across, with the last one at the root driving every load of the pad's net.
proc build_trunk {pad_name prefix root_x root_y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set pad_pin [[$block findInst $pad_name] findITerm p2c]
    set pad_net [$pad_pin getNet]
    set pad_box [$pad_pin getBBox]
    set pad_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2.0 / $dbu}]
    set pad_y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2.0 / $dbu}]
    set core_left [expr {[$core xMin] / double($dbu) + 5.0}]
    set core_right [expr {[$core xMax] / double($dbu) - 5.0}]
    set core_bottom [expr {[$core yMin] / double($dbu) + 5.0}]
    set core_top [expr {[$core yMax] / double($dbu) - 5.0}]
    set start_x [expr {min(max($pad_x, $core_left), $core_right)}]
    set start_y [expr {min(max($pad_y, $core_bottom), $core_top)}]
    set vertical_first [expr {$pad_y < $core_bottom || $pad_y > $core_top}]

    # Keep the first leg clear of the memories
    # A pad above or below a memory would send the upright leg across it, and the router then takes each trunk net round the memory's end. In runs full18 and full21 the spi_sclk trunk, from the north pad above u_seg_lo, ran twice through the strip between the core ring and the segment store, beside the channel's clock nets, under its double width and spacing. The leg moves to the middle of the nearest band of the core clear of every memory and halo (x 1208 um for spi_sclk, between u_seg_lo and u_ael_a), and the pad's net runs along the core edge to it.
    if {$vertical_first && ![column_clear $start_x $start_y $root_y]} {
        set best {}
        foreach direction {-1 1} {
            set x $start_x
            while {$x >= $core_left && $x <= $core_right && ![column_clear $x $start_y $root_y]} {
                set x [expr {$x + $direction}]
            }
            if {$x < $core_left || $x > $core_right} {
                continue
            }
            set edge $x
            while {$x >= $core_left && $x <= $core_right && [column_clear $x $start_y $root_y]} {
                set x [expr {$x + $direction}]
            }
            set middle [expr {($edge + $x - $direction) / 2.0}]
            if {$best eq {} || abs($middle - $start_x) < abs($best - $start_x)} {
                set best $middle
            }
        }
        if {$best eq {}} {
            error "cts: no clear column for the $prefix trunk"
        }
        puts [format "cts: %s trunk leg moved from x %.0f to x %.0f, clear of the memories" $prefix $start_x $best]
        set start_x $best
    }
    set rise [expr {$root_y - $start_y}]
    set run [expr {$root_x - $start_x}]
    set length [expr {abs($rise) + abs($run)}]
    set segments [expr {max(1, int(ceil($length / 500.0)))}]
    set pitch [expr {$length / $segments}]
    puts [format "cts: %s trunk %.0f um from (%.0f, %.0f) in %d segments of %.0f um" $prefix $length $start_x $start_y $segments $pitch]

    # Place the repeaters
    set loads {}
    foreach pin [$pad_net getITerms] {
        if {[$pin isInputSignal]} {
            lappend loads $pin
        }
    }
    set buffer [[ord::get_db] findMaster sg13g2_buf_16]
    set previous $pad_net
    set nets [list $pad_net]
    for {set index 0} {$index <= $segments} {incr index} {
        set distance [expr {$index * $pitch}]
        set first_leg [expr {$vertical_first ? abs($rise) : abs($run)}]
        set along [expr {min($distance, $first_leg)}]
        set across [expr {max(0.0, $distance - $first_leg)}]
        if {$vertical_first} {
            set x [expr {$start_x + ($run < 0 ? -$across : $across)}]
            set y [expr {$start_y + ($rise < 0 ? -$along : $along)}]
        } else {
            set x [expr {$start_x + ($run < 0 ? -$along : $along)}]
            set y [expr {$start_y + ($rise < 0 ? -$across : $across)}]
        }
        set inst [odb::dbInst_create $block $buffer u_${prefix}_trunk_$index]
        $inst setLocation [expr {int($x * $dbu - [$buffer getWidth] / 2)}] [expr {int($y * $dbu)}]
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $previous
        if {$index == $segments} {
            set previous [odb::dbNet_create $block ${prefix}_root]
        } else {
            set previous [odb::dbNet_create $block ${prefix}_trunk_$index]
        }
        [$inst findITerm X] connect $previous
        lappend nets $previous
        lappend ::trunk_cells $inst
    }
    foreach pin $loads {
        $pin disconnect
        $pin connect $previous
    }
    return $nets
}

# Build the trunks
set trunk_cells {}
set trunk_nets {}
lappend trunk_nets {*}[build_trunk u_pad_clk_core clock $root_x $root_y]
lappend trunk_nets {*}[build_trunk u_pad_edge_clk edge_clock $root_x $root_y]
lappend trunk_nets {*}[build_trunk u_pad_spi_sclk spi_clock $root_x $root_y]
global_connect

# Give the trunks a double width and spacing rule
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach layer_name {Metal4 Metal5} {
    set layer [$tech findLayer $layer_name]
    lappend widths $layer_name [expr {2.0 * [$layer getWidth] / $dbu}]
    lappend spacings $layer_name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "cts: trunk nets [join [lmap net $trunk_nets {$net getName}] {, }]"

# Move the group gates and test clock muxes to the root
# The stagger counter and its decode go along, so the gate enables stay short.
set root_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match u_core/u_test_ctrl/u_scan_out_mux* $name] || [string match u_core/u_test_ctrl/u_dose_clk_buf* $name]} {
        continue
    }
    if {[string match u_core/u_test_ctrl/* $name]} {
        lappend root_cells $inst
    }
}
set origin_x [expr {int($root_x * $dbu)}]
set origin_y [expr {int($root_y * $dbu)}]
foreach inst $root_cells {
    $inst setLocation $origin_x $origin_y
}
puts "cts: moved [llength $root_cells] test clock cells to the root"
detailed_placement
foreach inst $trunk_cells {
    $inst setPlacementStatus FIRM
}

# Take the SRAM clock pins off the tree
# The tree builder would put the macros on a tree of their own with a different delay, so their pins join the register tree afterwards.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin_name {A_CLK B_CLK} {
        set pin [$inst findITerm $pin_name]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
            continue
        }
        lappend macro_pins $pin
        $pin disconnect
    }
}
puts "cts: took [llength $macro_pins] SRAM clock pins off the tree"

# Drive every clock gate and test clock mux output with a strong buffer
# The gate and mux cells are single strength, and a long first wire gave 0.5 ns slews at their outputs, so a buffer sits beside each one and the tree starts from it.
proc add_driver {inst output_name} {
    set block [ord::get_db_block]
    set output [$inst findITerm $output_name]
    set clock_net [$output getNet]
    set wrapper [regsub {/u_cell$} [$inst getName] {}]
    set drive [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $wrapper/u_drive]
    set box [$inst getBBox]
    $drive setLocation [$box xMax] [$box yMin]
    $drive setPlacementStatus PLACED
    set raw_net [odb::dbNet_create $block $wrapper/clk_raw]
    $output disconnect
    $output connect $raw_net
    [$drive findITerm A] connect $raw_net
    [$drive findITerm X] connect $clock_net
    return $raw_net
}
set gate_drivers 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
        add_driver $inst GCLK
        incr gate_drivers
    }
}
puts "cts: $gate_drivers clock gate drivers"

# Feed the test clock muxes straight from their group gates
# A mux at the bottom of its group's tree would put the whole depth of that tree ahead of its own, so it takes the gate output before the group's buffer.
foreach mux {u_edge_clk_mux u_spi_clk_mux u_miso_clk_mux} {
    set inst [$block findInst u_core/u_test_ctrl/$mux/u_cell]
    set group_pin [$inst findITerm A1]
    set group_driver [[[$group_pin getNet] getFirstOutput] getInst]
    set gate_net [[$group_driver findITerm A] getNet]
    $group_pin disconnect
    $group_pin connect $gate_net
    add_driver $inst X
    puts "cts: $mux takes [$gate_net getName]"
}
global_connect

# Build the tree below the root
# IHP's Liberty allows a fanout of 8 on clock nets too, so clusters hold at most 8 sinks.
estimate_parasitics -placement
clock_tree_synthesis -buf_list {sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
    -distance_between_buffers 200 -repair_clock_nets

# Take the tree builder's buffers off the root net
# The root repeater drives the four group gates and the stagger counter right beside it, and the builder's extra levels there only add delay.
set root_buffers {}
foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_.*_(clock|edge_clock|spi_clock)_root} [$inst getName]]} {
        lappend root_buffers [$inst getName]
    }
}
puts "cts: removing [llength $root_buffers] buffers from the root net"
if {[llength $root_buffers] > 0} {
    remove_buffers {*}$root_buffers
}

# Legalize the tree buffers
# The tree builder places buffers without regard to the memories, and one left over u_seg_hi looks from there as if all its loads lay across a memory. Legalized first, every buffer stands beside the memory, on the side where it will stay.
detailed_placement

# Keep tree buffers on the side of their loads
# An SRAM blocks Metal1 to Metal4 and its Metal5 straps run across it, so no signal crosses a memory upright, and the channel between u_seg_hi and u_seg_lo is entered only from its ends. In run full14 the tree builder put the last-level buffers of u_intersect's record registers, which lie in that channel, over u_seg_hi, and legalization moved them to its south side. Each of those leaf nets then ran about 1.3 mm round the memory, and the ECO's buffers for the slow sinks behind them set the func skew at 0.619 ns. So a buffer whose straight line to the centre of its loads crosses a memory or its halo moves to that centre when the centre lies clear of every halo, and the detour falls on the net above, which carries only buffer inputs. Passes repeat until nothing moves, since a moved buffer shifts its parent's centre. The tree builder's dummy loads (clkload*) stand beside their buffer to balance it, so they count for no centre and move with the buffer.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set tree_buffers {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
        lappend tree_buffers [list [$inst getName] $inst]
    }
}
set tree_buffers [lmap entry [lsort -index 0 $tree_buffers] {lindex $entry 1}]
set moved_buffers [dict create]
for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    foreach inst $tree_buffers {
        set sum_x 0.0
        set sum_y 0.0
        set loads 0
        set dummies {}
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            if {[string match clkload* [[$iterm getInst] getName]]} {
                lappend dummies [$iterm getInst]
                continue
            }
            lassign [centre [$iterm getInst]] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr loads
        }
        if {$loads == 0} {
            continue
        }
        set load_x [expr {$sum_x / $loads}]
        set load_y [expr {$sum_y / $loads}]
        if {[in_memory_box $load_x $load_y]} {
            continue
        }
        lassign [centre $inst] buffer_x buffer_y
        if {![crosses_memory $buffer_x $buffer_y $load_x $load_y]} {
            continue
        }
        set box [$inst getBBox]
        $inst setLocation [expr {round($load_x - [$box getDX] / 2.0)}] [expr {round($load_y - [$box getDY] / 2.0)}]
        foreach dummy $dummies {
            $dummy setLocation {*}[$inst getLocation]
        }
        puts [format "cts: %s moved from (%.1f, %.1f) to the centre of its %d loads at (%.1f, %.1f) um" [$inst getName] \
            [expr {$buffer_x / $dbu}] [expr {$buffer_y / $dbu}] $loads [expr {$load_x / $dbu}] [expr {$load_y / $dbu}]]
        dict set moved_buffers [$inst getName] 1
        incr moved
    }
    if {$moved == 0} {
        break
    }
}
puts "cts: [dict size $moved_buffers] tree buffers moved off the memories to the side of their loads"

# Split tree buffers whose loads lie on both sides of a memory
# A buffer with loads on both sides stays on one of them, and in run full16 two such last-level buffers still drove record registers in the channel round u_seg_hi, at 0.30 ns of slew before the ECO. The registers and gates across a memory from the buffer move to a twin on the same input net, placed at their centre, so every net into a register stays on one side and only nets that feed buffers go round. Tree buffers among the loads stay, since a twin for them would only add a level.
set twins 0
foreach inst $tree_buffers {
    lassign [centre $inst] buffer_x buffer_y
    set across {}
    set loads 0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        incr loads
        if {[string match clkbuf_* [[$iterm getInst] getName]]} {
            continue
        }
        lassign [centre [$iterm getInst]] x y
        if {[crosses_memory $buffer_x $buffer_y $x $y]} {
            lappend across $iterm
        }
    }
    if {[llength $across] == 0 || [llength $across] == $loads} {
        continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $across {
        lassign [centre [$iterm getInst]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set twin_x [expr {$sum_x / [llength $across]}]
    set twin_y [expr {$sum_y / [llength $across]}]
    if {[in_memory_box $twin_x $twin_y]} {
        puts [format "cts: %s keeps %d loads across a memory, whose centre lies in a halo" [$inst getName] [llength $across]]
        continue
    }
    set twin [odb::dbInst_create $block [$inst getMaster] [$inst getName]_side]
    set box [$inst getBBox]
    $twin setLocation [expr {round($twin_x - [$box getDX] / 2.0)}] [expr {round($twin_y - [$box getDY] / 2.0)}]
    $twin setPlacementStatus PLACED
    set twin_net [odb::dbNet_create $block [$inst getName]_side]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [[$inst findITerm A] getNet]
    [$twin findITerm X] connect $twin_net
    foreach iterm $across {
        $iterm disconnect
        $iterm connect $twin_net
    }
    puts [format "cts: %s gives %d of its %d loads across a memory to a twin at (%.1f, %.1f) um" [$inst getName] \
        [llength $across] $loads [expr {$twin_x / $dbu}] [expr {$twin_y / $dbu}]]
    incr twins
}
puts "cts: $twins tree buffers split at a memory"
global_connect

# Enter the segment store's channel from its east end
# The channel between u_seg_hi and u_seg_lo opens only at its ends, so a net from a tree buffer outside it to the buffers inside runs round u_seg_hi, while the balance below sees it as a straight line across. Each such net gets an entry buffer just past the channel's east end, which takes over the buffers inside: the net to it turns one corner round the memory and the net from it runs along the channel, both as the estimate draws them. Fed from the channel buffers' own parents (trial24), the entries made the channel 0.58 ns later than the estimate had shown, and the balance raised the whole tree by about half a nanosecond to meet it; fed from as near the root as the domain's fanout allows (trial25), they skip the levels between, and the global-route estimate gave 0.44 ns of skew against full21's 0.66 ns, with no later insertion.
set seg_hi_box [[$block findInst u_core/u_seg_hi/u_macro] getBBox]
set seg_lo_box [[$block findInst u_core/u_seg_lo/u_macro] getBBox]
set channel [list [$seg_hi_box xMin] [$seg_hi_box yMax] [$seg_hi_box xMax] [$seg_lo_box yMin]]
proc in_channel {inst} {
    lassign [centre $inst] x y
    lassign $::channel x0 y0 x1 y1
    return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}
set entry_x [expr {[$seg_hi_box xMax] + round(25.0 * $dbu)}]
set entry_y [expr {([$seg_hi_box yMax] + [$seg_lo_box yMin]) / 2}]
set entry_nets [dict create]
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || ![in_channel $inst]} {
        continue
    }
    set input_net [[$inst findITerm A] getNet]
    set driver [$input_net getFirstOutput]
    if {$driver eq "NULL" || [in_channel [$driver getInst]]} {
        continue
    }
    # Feed the entry from as near the root as its domain allows
    # The walk climbs the tree builder's buffers and stops below a net that already has 8 loads, the Liberty's fanout limit.
    set net $input_net
    while {1} {
        set up_driver [$net getFirstOutput]
        if {$up_driver eq "NULL" || ![string match clkbuf_* [[$up_driver getInst] getName]]} {
            break
        }
        set up [[[$up_driver getInst] findITerm A] getNet]
        if {[llength [$up getITerms]] > 8} {
            break
        }
        set net $up
    }
    dict lappend entry_nets [$net getName] [$inst findITerm A]
}
set entries 0
set chunks {}
foreach net_name [lsort [dict keys $entry_nets]] {
    set all [dict get $entry_nets $net_name]
    for {set first 0} {$first < [llength $all]} {incr first 8} {
        lappend chunks [list $net_name [lrange $all $first [expr {$first + 7}]]]
    }
}
foreach chunk $chunks {
    lassign $chunk net_name pins
    set entry [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] channel_entry_$entries]
    $entry setLocation $entry_x $entry_y
    $entry setPlacementStatus PLACED
    set entry_net [odb::dbNet_create $block channel_entry_$entries]
    $entry_net setSigType CLOCK
    [$entry findITerm A] connect [$block findNet $net_name]
    [$entry findITerm X] connect $entry_net
    foreach pin $pins {
        $pin disconnect
        $pin connect $entry_net
    }
    puts "cts: channel entry $entries takes [llength $pins] buffers of $net_name"
    incr entries
}
puts "cts: $entries channel entry buffers"
global_connect

# Hang the SRAM clock pins on the register tree
# Each pin joins the leaf net that clocks most of its wrapper's read flops, or the net above it when that leaf is full, so the macro is never clocked after the flops that take its data.
foreach pin $macro_pins {
    set wrapper [regsub {/u_macro$} [[$pin getInst] getName] {}]
    set leaf_counts [dict create]
    foreach inst [$block getInsts] {
        if {[string match $wrapper/* [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            dict incr leaf_counts [[[$inst findITerm CLK] getNet] getName]
        }
    }
    if {[dict size $leaf_counts] == 0} {
        error "cts: no read flops found for [[$pin getInst] getName]"
    }
    set leaf_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaf_counts] 0]
    set leaf [$block findNet $leaf_name]
    set target $leaf
    if {[llength [$target getITerms]] > 8} {
        set target [[[[$leaf getFirstOutput] getInst] findITerm A] getNet]
    }
    if {[llength [$target getITerms]] > 8} {
        error "cts: no room on the tree for [[$pin getInst] getName] [[$pin getMTerm] getName]"
    }
    $pin connect $target
    puts "cts: [[$pin getInst] getName] [[$pin getMTerm] getName] joins [$target getName]"
}

# Balance the register subtrees
# The tree builder balances each clock net on its own, so registers behind a functional clock gate came 0.3 to 0.5 ns after the ungated ones of their group, and the groups differed too. Test mode is set for this step so that every register takes the core clock through its group gate.
set_case_analysis 1 [get_ports test_mode]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Walk the tree below the group gates
# Each register subtree is recorded with whether it holds only buffers and registers, and with the test clock mux above it, if any.
proc walk_net {net domain} {
    set pure 1
    set sinks {}
    if {$net eq "NULL"} {
        return [list $pure $sinks]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            lassign [walk_buffer $load $domain] below_pure below_sinks
            set pure [expr {$pure && $below_pure}]
            lappend sinks {*}$below_sinks
        } elseif {[string match *lgcp* $master]} {
            walk_net [[$load findITerm GCLK] getNet] $domain
            set pure 0
        } elseif {[string match sg13g2_mux2* $master]} {
            walk_net [[$load findITerm X] getNet] $load
            set pure 0
        } elseif {[string match sg13g2_*df* $master] || [[$load getMaster] isBlock]} {
            lappend sinks $iterm
        }
    }
    return [list $pure $sinks]
}

proc walk_buffer {inst domain} {
    set result [walk_net [[$inst findITerm X] getNet] $domain]
    dict set ::subtrees $inst [concat $result [list $domain]]
    return $result
}

set subtrees [dict create]
for {set group 0} {$group < 4} {incr group} {
    walk_net [[[$block findInst u_core/u_test_ctrl/u_group_gate$group/u_cell] findITerm GCLK] getNet] none
}

# Measure a set of register pins
proc arrivals {sinks} {
    set total 0.0
    set latest -1e9
    set earliest 1e9
    foreach iterm $sinks {
        set arrival [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
        set total [expr {$total + $arrival}]
        set latest [expr {max($latest, $arrival)}]
        set earliest [expr {min($earliest, $arrival)}]
    }
    return [list [expr {$total / [llength $sinks]}] $earliest $latest]
}

proc subtree_arrivals {inst} {
    return [arrivals [lindex [dict get $::subtrees $inst] 1]]
}

# Add a delay cell in front of an input pin
proc add_delay {pin master name} {
    set block [ord::get_db_block]
    set delay [odb::dbInst_create $block $master $name]
    $delay setLocation {*}[[$pin getInst] getLocation]
    $delay setPlacementStatus PLACED
    set delayed_net [odb::dbNet_create $block $name]
    [$delay findITerm A] connect [$pin getNet]
    [$delay findITerm X] connect $delayed_net
    $pin disconnect
    $pin connect $delayed_net
}

# Choose the balance points
# A subtree is balanced as a whole once its registers lie within 0.08 ns of each other, and otherwise its branches are taken one by one. Registers that hang beside the branches get a buffer of their own first, so that they can be delayed apart from them.
proc balance_points {inst} {
    lassign [subtree_arrivals $inst] mean earliest latest
    lassign [dict get $::subtrees $inst] pure sinks domain
    set children {}
    set direct {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        set load [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[dict exists $::subtrees $load]} {
            if {[llength [lindex [dict get $::subtrees $load] 1]] > 0} {
                lappend children $load
            }
        } elseif {[lsearch -exact $sinks $iterm] >= 0} {
            lappend direct $iterm
        }
    }
    if {$latest - $earliest <= 0.08 || [llength $children] == 0} {
        return [list $inst]
    }
    set points {}
    if {[llength $direct] > 0} {
        set block [ord::get_db_block]
        set leaf [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] [$inst getName]_leaf]
        $leaf setLocation {*}[$inst getLocation]
        $leaf setPlacementStatus PLACED
        set leaf_net [odb::dbNet_create $block [$inst getName]_leaf]
        [$leaf findITerm A] connect [[$inst findITerm X] getNet]
        [$leaf findITerm X] connect $leaf_net
        foreach iterm $direct {
            $iterm disconnect
            $iterm connect $leaf_net
        }
        dict set ::subtrees $leaf [list 1 $direct $domain]
        lappend points $leaf
    }
    foreach child $children {
        lappend points {*}[balance_points $child]
    }
    return $points
}

set points {}
set latest_sink -1e9
dict for {inst result} $subtrees {
    lassign $result pure sinks domain
    if {!$pure || [llength $sinks] == 0} {
        continue
    }
    set parent [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
    if {[dict exists $subtrees $parent] && [lindex [dict get $subtrees $parent] 0]} {
        continue
    }
    lappend points {*}[balance_points $inst]
}
estimate_parasitics -placement

# Set the targets
# Each test clock mux domain aims 0.25 ns below its own latest register, so that its functional clock gains no delay, and the rest aim 0.25 ns below the latest register outside those domains.
set targets [dict create]
foreach inst $points {
    set domain [lindex [dict get $subtrees $inst] 2]
    set latest [lindex [subtree_arrivals $inst] 2]
    if {![dict exists $targets $domain] || $latest > [dict get $targets $domain]} {
        dict set targets $domain $latest
    }
}
dict for {domain latest} $targets {
    dict set targets $domain [expr {$latest - 0.25}]
    puts [format "cts: domain %s latest register %.3f ns, target %.3f ns" [expr {$domain eq "none" ? "groups" : [$domain getName]}] $latest [dict get $targets $domain]]
}
puts "cts: [llength $points] balance points"

# Add delay ahead of early subtrees
# One cell goes in front of each early subtree in every pass, a delay gate where more than 0.3 ns is missing and a small buffer for the rest.
set coarse [[ord::get_db] findMaster sg13g2_dlygate4sd1_1]
set fine [[ord::get_db] findMaster sg13g2_buf_2]
set balance_cells 0
for {set pass 0} {$pass < 8} {incr pass} {
    set added 0
    foreach inst $points {
        set target [dict get $targets [lindex [dict get $subtrees $inst] 2]]
        set missing [expr {$target - [lindex [subtree_arrivals $inst] 0]}]
        if {$missing < 0.05} {
            continue
        }
        add_delay [$inst findITerm A] [expr {$missing > 0.3 ? $coarse : $fine}] [$inst getName]_balance$pass
        incr added
    }
    incr balance_cells $added
    puts "cts: balance pass $pass added $added cells"
    if {$added == 0} {
        break
    }
    estimate_parasitics -placement
}

# Align the mux domains with their groups
# Delay on the group input of a test clock mux acts in test mode only, so each mux domain is moved onto the group target there without touching its functional clock.
set group_target [dict get $targets none]
dict for {mux target} $targets {
    if {$mux eq "none"} {
        continue
    }
    set sinks {}
    foreach inst $points {
        if {[lindex [dict get $subtrees $inst] 2] eq $mux} {
            lappend sinks {*}[lindex [dict get $subtrees $inst] 1]
        }
    }
    for {set pass 0} {$pass < 8} {incr pass} {
        set missing [expr {$group_target - [lindex [arrivals $sinks] 0]}]
        if {$missing < 0.05} {
            break
        }
        add_delay [$mux findITerm A1] [expr {$missing > 0.3 ? $coarse : $fine}] [$mux getName]_test_delay$pass
        incr balance_cells
        estimate_parasitics -placement
    }
    puts [format "cts: %s domain at %.3f ns in test mode" [$mux getName] [lindex [arrivals $sinks] 0]]
}
global_connect
puts "cts: $balance_cells balance cells"

# Legalize the tree
detailed_placement
check_placement
save_stage 6_1_cts.odb

# Report worst slacks
proc report_slacks {label} {
    set slow [sta::find_scene slow]
    puts [format "%s: setup wns %.3f ns, tns %.3f ns at slow, hold wns %.3f ns at fast, %.3f ns at slow" $label \
        [sta::worst_slack -scene slow -max] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] \
        [sta::worst_slack -scene fast -min] [sta::worst_slack -scene slow -min]]
}

# Time the built tree
# The port budgets count from the mean clock arrival at the registers, so the constraints are read again now that the tree exists.
set ::clock_tree_built 1
source constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_slacks "cts: before repair"

# Repair setup at the slow corner
repair_timing -setup -setup_margin 0.05 -repair_tns 100

# Repair hold at both corners
# With both corners in one session the forwarded dose_clk takes the slow pad delay at the fast corner too, which shows a 5 ns hold miss at the dose outputs that does not exist. Their hold is left out here and repaired in a session of its own with the fast corner alone.
set_false_path -hold -to [get_ports {dose_data[*] dose_line_start dose_valid}]
repair_hold_listed build/briar_vrc/hold_buffers_func.txt "# Generated by flow/cts.tcl, the cells that hold repair inserted in func mode" cts

# Legalize and report
global_connect
detailed_placement
check_placement
estimate_parasitics -placement
report_slacks "cts: after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage 6_2_cts_func.odb
