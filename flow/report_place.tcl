# Briar-VRC placement report

source flow/load.tcl
load_stage 4_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Estimate clock insertion
# No tree is built yet, so every clock takes the insertion budget of the worst sink (3.15 ns) as an ideal latency. This is an estimate.
set insertion_estimate 3.15
set_clock_latency $insertion_estimate [get_clocks {clk_core edge_clk spi_sclk}]

# Estimate the forwarded clock
# dose_clk reaches its pin through the divider flop, its buffer and an output pad (about 4.3 ns into 10 pF), so it takes that on top of the insertion estimate.
set forwarded_estimate [expr {$insertion_estimate + 0.5 + 4.3}]
set_clock_latency $forwarded_estimate [get_clocks {dose_clk}]

# Estimate wires
estimate_parasitics -placement

# Report slow corner timing
puts "report: slow corner, func mode, clock insertion estimated at $insertion_estimate ns"
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set setup_wns [sta::worst_slack -scene slow -max]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]
set hold_wns [sta::worst_slack -scene fast -min]
puts [format "report: setup wns %.3f ns, tns %.3f ns at slow, hold wns %.3f ns at fast" $setup_wns $setup_tns $hold_wns]
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 3
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes slow

# Report utilization
report_design_area

# Collect areas
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set cell_boxes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
        lappend cell_boxes [$inst getBBox]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set die [$block getDieArea]

# Find cells inside each macro halo
proc microns {value} {
    return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}
set halo [expr {20 * $dbu}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set left [expr {[$box xMin] - $halo}]
    set bottom [expr {[$box yMin] - $halo}]
    set right [expr {[$box xMax] + $halo}]
    set top [expr {[$box yMax] + $halo}]
    set inside 0
    foreach cell $cell_boxes {
        if {[$cell xMax] > $left && [$cell xMin] < $right && [$cell yMax] > $bottom && [$cell yMin] < $top} {
            incr inside
        }
    }
    lappend macros [format {{"name": "%s", "master": "%s", "orientation": "%s", "status": "%s", "box": [%s, %s, %s, %s], "cells_in_halo": %d}} \
        [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [$inst getPlacementStatus] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] $inside]
}

# Find the side of every port's pad
set ports {}
foreach term [$block getBTerms] {
    set net [$term getNet]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set pad ""
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isPad]} {
            set pad [$iterm getInst]
        }
    }
    if {$pad eq ""} {
        lappend ports [format {{"port": "%s", "pad": null}} [$term getName]]
        continue
    }
    set box [$pad getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list [list west $x] [list east [expr {[$die xMax] - $x}]] [list south $y] [list north [expr {[$die yMax] - $y}]]]
    set side [lindex [lsort -integer -index 1 $distances] 0 0]
    lappend ports [format {{"port": "%s", "pad": "%s", "side": "%s", "x": %s, "y": %s}} \
        [$term getName] [$pad getName] $side [microns $x] [microns $y]]
}

# Trace a clock pin back to its group clock gate
# In test mode every clock mux passes its group clock on input A1, and clock gates and buffers pass their input through.
proc clock_group {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return none
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return none
        }
        set inst [$driver getInst]
        if {[regexp {^u_core/u_test_ctrl/u_group_gate(\d)/} [$inst getName] -> group]} {
            return $group
        }
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*lgcp* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[string match sg13g2_mux2* $master]} {
            set iterm [$inst findITerm A1]
        } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return none
        }
    }
    return none
}

# Count scan flops per group clock
# Spare flops have their clock pins tied and belong to no group.
set groups [dict create 0 0 1 0 2 0 3 0 none 0]
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        dict incr groups [clock_group [$inst findITerm CLK]]
    }
}
puts "report: scan flops per group clock $groups"

# Read the routing layers
set tech [[ord::get_db] getTech]
set min_layer [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set max_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]

# Write the facts
set facts [open build/briar_vrc/place_facts.json w]
puts $facts "\{"
puts $facts [format {  "die": [%s, %s, %s, %s],} [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
puts $facts [format {  "core": [%s, %s, %s, %s],} [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
puts $facts [format {  "core_area_um2": %.1f, "cell_area_um2": %.1f, "macro_area_um2": %.1f, "cells": %d,} $core_area $cell_area $macro_area $cell_count]
puts $facts [format {  "setup_wns_ns": %.3f, "setup_tns_ns": %.3f, "hold_wns_ns": %.3f, "insertion_estimate_ns": %.2f,} \
    $setup_wns $setup_tns $hold_wns $insertion_estimate]
puts $facts [format {  "routing_layers": ["%s", "%s"],} $min_layer $max_layer]
puts $facts [format {  "scan_groups": {"0": %d, "1": %d, "2": %d, "3": %d, "none": %d},} \
    [dict get $groups 0] [dict get $groups 1] [dict get $groups 2] [dict get $groups 3] [dict get $groups none]]
puts $facts "  \"macros\": \[\n    [join $macros ",\n    "]\n  \],"
puts $facts "  \"ports\": \[\n    [join $ports ",\n    "]\n  \]"
puts $facts "\}"
close $facts
puts "wrote build/briar_vrc/place_facts.json"
