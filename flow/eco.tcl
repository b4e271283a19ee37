# Briar-VRC routed-database ECO

source flow/load.tcl
source flow/route_opens.tcl
set input_stage $::env(ECO_INPUT)
set output_stage $::env(ECO_OUTPUT)
set label [string map {8_ ""} $output_stage]
load_stage $input_stage.odb
record_placement
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the sign-off parasitics of the routed chip
# The extraction in this session read setup about 1.7 ns better than sign-off on the same wires, so the repair works from sign-off's own SPEF of each corner.
set spef_dir $::env(ECO_SPEF_DIR)
foreach {corner file} {slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef} {
    if {![file exists $spef_dir/$file]} {
        error "eco: parasitics $spef_dir/$file not found; extract the routed chip first"
    }
    read_spef -corner $corner $spef_dir/$file
}
report_worst_slack -max
report_worst_slack -min
report_tns

# Open the routing for incremental changes
remove_fillers
global_route -start_incremental

# Balance the clock trees on extracted wires
# The tree stage balances its subtrees on placement estimates, and the routed clock wires into the channel between u_seg_hi and u_seg_lo run longer than those estimates. Each round delays the clk_core subtrees that its own extraction finds early, so the second round corrects what the first one's new cells left. The edge and SPI trees are left alone, because in shift and capture they hang below group clocks, and a delay there raised shift group 3's insertion over its limit in a trial (tw22).
source flow/clock_balance.tcl
balance_clock clk_core 0.45 0.05 $label

# Clear the nets that the input left open
clear_open_nets [list_open_nets $input_stage.odb $label]

# List the pins within 10% of their slew or load limit on extracted wires
# Rerouting the repaired nets changes their neighbours' coupling, so pins just inside a limit are buffered too; without that margin the second round left two pins 1% and 2% over. The pads' own limits lie below the board load and are judged by their delay tables, so pad pins are left out.
set limit_margin 0.10
set report_file build/briar_vrc/logs/${output_stage}_limits.rpt
report_check_types -max_slew -max_capacitance -max_count 500 -digits 4 -corner slow > $report_file
set handle [open $report_file]
set net_pins [dict create]
set pin_count 0
foreach line [split [read $handle] "\n"] {
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+[-0-9.]+\s+([-0-9.]+)\s+\((VIOLATED|MET)\)$} $line match pin_name limit slack]} {
        continue
    }
    if {$slack >= $limit_margin * $limit} {
        continue
    }
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL"} {
        error "eco: pin $pin_name of the limit report is not in the design"
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isPad]} {
        continue
    }
    set net [$iterm getNet]
    if {[$net getFirstOutput] eq "NULL"} {
        error "eco: net [$net getName] has no driver"
    }
    dict lappend net_pins [$net getName] $pin
    incr pin_count
}
close $handle
puts "eco: $pin_count core pins on [dict size $net_pins] nets within 10% of their slew or load limit or over it"

# Buffer each of those nets
# repair_design judges a net by its own wire estimate, which put a 300 um read-data net at a quarter of its extracted load, so it is done here by hand. A memory input gets a buffer beside its pin, and any other net a buffer beside its driver that takes over the long wire. The nets are collected first, because a buffer moves the driver onto a new net.
# Nets and pins are taken in order of name: STA pin handles are addresses, and an order by handle gave the buffers other names and the router another start in a repeat run.
set buffer_index 0
foreach net_name [lsort [dict keys $net_pins]] {
    set pins [sort_pins_by_name [dict get $net_pins $net_name]]
    set memory_pins {}
    foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
            lappend memory_pins $pin
        }
    }
    if {[llength $memory_pins] > 0} {
        foreach pin $memory_pins {
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
            insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name ${label}_limit_buffer$buffer_index -net_name ${label}_limit_net$buffer_index
            puts "eco: buffer $buffer_index beside [get_full_name $pin]"
            incr buffer_index
        }
    } else {
        set pin [lindex $pins 0]
        set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
        lassign [$driver getAvgXY] found x y
        insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $pin] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name ${label}_limit_buffer$buffer_index -net_name ${label}_limit_net$buffer_index
        puts "eco: buffer $buffer_index at the driver of $net_name"
        incr buffer_index
    }
}

# Buffer the clock sinks that see slow edges
# Sign-off holds clock-pin slew to 150 ps at the typical corner, which this session does not load. On the same wires the slow corner's slews read about 1.22 times the typical ones, so any clock pin over 160 ps here gets a buffer beside it, shared by the slow sinks of its net. These are sinks that the tree builder reached from a buffer that legalization had put across a memory.
set clock_slew_limit 0.160
set clock_sinks [dict create]
foreach pin [get_pins -hierarchical {*/CLK */A_CLK */B_CLK}] {
    if {[get_property $pin slew_max] > $clock_slew_limit} {
        dict lappend clock_sinks [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
    }
}
# Sinks share a buffer only within 50 um of the group's first sink: in run full13 one buffer at the centre of three sinks on both sides of u_seg_hi drove the far one through 330 um of wire, at 232 ps.
set cluster_reach [expr {round(50.0 * $dbu)}]
set clock_index 0
foreach net_name [lsort [dict keys $clock_sinks]] {
    set groups {}
    foreach pin [sort_pins_by_name [dict get $clock_sinks $net_name]] {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        set placed 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
            lassign [lindex $groups $index] first_x first_y members
            if {abs($x - $first_x) + abs($y - $first_y) <= $cluster_reach} {
                lset groups $index [list $first_x $first_y [concat $members [list $pin]]]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend groups [list $x $y [list $pin]]
        }
    }
    foreach group $groups {
        set pins [lindex $group 2]
        set sum_x 0
        set sum_y 0
        foreach pin $pins {
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength $pins]
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
            -location [list [expr {double($sum_x) / $count / $dbu}] [expr {double($sum_y) / $count / $dbu}]] \
            -buffer_name ${label}_clock_buffer$clock_index -net_name ${label}_clock_net$clock_index
        puts "eco: clock buffer $clock_index for $count sinks of $net_name"
        incr clock_index
    }
}

# Repair timing on extracted wires
# repair_design is left out, because on its own wire estimates it chained a weak fanout buffer onto a 160 fF net that extraction then read 1.1 ns slower. The dose outputs' hold is left out because, with both corners loaded, dose_clk takes the slow pad delay at the fast corner and shows a hold miss that a single-corner session does not.
set_false_path -hold -to [get_ports {dose_data[*] dose_line_start dose_valid}]

# Keep the memory read flops at their size
# Each read flop sits in the crowded rows in front of its memory's data pin. In run full34 this repair sized u_seg_lo/rdata[1] up, and the legalization, which holds every unchanged cell, found no room for the wider cell there and moved it 272 um away, leaving 625 um of wire and 138 fF on the memory's 64 fF output. The flops are held from the repair alone.
set read_flops {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {![$term isOutputSignal] || $net == "NULL"} {
            continue
        }
        foreach load [$net getITerms] {
            set flop [$load getInst]
            if {$flop != $inst && [[$load getMTerm] getName] eq "D" && [string match sg13g2_*df* [[$flop getMaster] getName]]} {
                lappend read_flops $flop
            }
        }
    }
}
foreach flop $read_flops {
    $flop setDoNotTouch true
}
puts "eco: [llength $read_flops] memory read flops held at their size"
repair_timing -setup -setup_margin 0.05
foreach flop $read_flops {
    $flop setDoNotTouch false
}

# Repair hold and list its cells
repair_hold_listed build/briar_vrc/hold_buffers_$label.txt "# Generated by flow/eco.tcl, the cells that hold repair inserted on the routed database in the $label session" $label

# Reroute what changed
reroute_repairs $label build/briar_vrc/logs/${output_stage}_drc.rpt
save_stage $output_stage.odb
