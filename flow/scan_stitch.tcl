# Briar-VRC scan stitching

source flow/load.tcl
load_stage 4_place.odb
set block [ord::get_db_block]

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

# Sort scan flops into their groups
set members [dict create 0 {} 1 {} 2 {} 3 {}]
set orphans {}
# Spare flops stay off the chains, with their clock pins tied.
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    set group [clock_group [$inst findITerm CLK]]
    if {$group eq "none"} {
        lappend orphans [$inst getName]
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend members $group [list $inst $x $y]
}
if {[llength $orphans] > 0} {
    error "scan: [llength $orphans] scan flops reach no group clock, first [lindex $orphans 0]"
}
foreach group {0 1 2 3} {
    puts "scan: group $group holds [llength [dict get $members $group]] scan flops"
}

# Order flops in a serpentine
# Bands of equal count run bottom to top and alternate in direction, so neighbours in the chain are neighbours on the die.
proc serpentine {flops} {
    set count [llength $flops]
    set band_size [expr {max(1, int(ceil(sqrt($count))))}]
    set by_height [lsort -integer -index 2 $flops]
    set order {}
    set reverse 0
    for {set first 0} {$first < $count} {incr first $band_size} {
        set band [lrange $by_height $first [expr {$first + $band_size - 1}]]
        if {$reverse} {
            set band [lsort -integer -decreasing -index 1 $band]
        } else {
            set band [lsort -integer -index 1 $band]
        }
        foreach flop $band {
            lappend order [lindex $flop 0]
        }
        set reverse [expr {!$reverse}]
    }
    return $order
}

# Keep a synchronizer's first stage off the chain end
# The last flop drives the long net to the scan-out mux, which would load the first stage and shorten its resolution time, so the nearest ordinary flop before it takes the end.
proc first_stage {inst} {
    return [string match */stage1_q* [$inst getName]]
}

proc end_off_first_stage {order} {
    set last [expr {[llength $order] - 1}]
    for {set position $last} {$position >= 0} {incr position -1} {
        if {![first_stage [lindex $order $position]]} {
            break
        }
    }
    if {$position < 0} {
        error "scan: a chain holds only synchronizer first stages"
    }
    if {$position == $last} {
        return $order
    }
    set flop [lindex $order $position]
    return [concat [lreplace $order $position $position] [list $flop]]
}

# Split each group into two chains by position
# Each group is cut across its wider side into halves that differ by at most one flop.
set chains [dict create]
foreach group {0 1 2 3} {
    set flops [dict get $members $group]
    set xs [lsort -integer [lmap flop $flops {lindex $flop 1}]]
    set ys [lsort -integer [lmap flop $flops {lindex $flop 2}]]
    set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
    set sorted [lsort -integer -index $axis $flops]
    set half [expr {[llength $sorted] / 2}]
    set chain [expr {2 * $group}]
    dict set chains $chain [end_off_first_stage [serpentine [lrange $sorted 0 [expr {$half - 1}]]]]
    dict set chains [expr {$chain + 1}] [end_off_first_stage [serpentine [lrange $sorted $half end]]]
}

# Find the test pads
proc pad_net {pad} {
    set inst [[ord::get_db_block] findInst $pad]
    if {$inst eq "NULL"} {
        error "scan: pad $pad not found"
    }
    set net [[$inst findITerm p2c] getNet]
    if {$net eq "NULL"} {
        error "scan: pad $pad has no core net"
    }
    return $net
}

# Find the scan enable
# The chains take the gated enable from test_ctrl, which is high only while test_mode and scan_en both are, so function mode ignores scan_en as the clock gates do.
proc cell_output_net {name pin} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "scan: cell $name not found"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "scan: $name/$pin has no net"
    }
    return $net
}
set scan_enable [cell_output_net u_core/u_test_ctrl/u_shift_en_gate/u_cell X]

# Stitch the chains
# Every flop of a chain takes one group clock, so shift needs no lockup latch between neighbours.
foreach chain [lsort -integer [dict keys $chains]] {
    set order [dict get $chains $chain]
    set previous [pad_net u_pad_edge_data_$chain]
    foreach inst $order {
        set enable_pin [$inst findITerm SCE]
        set data_pin [$inst findITerm SCD]
        $enable_pin disconnect
        $data_pin disconnect
        $enable_pin connect $scan_enable
        $data_pin connect $previous
        set output [$inst findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
            $output connect $previous
        }
    }

    # Hand the chain end to its scan-out mux
    set mux [$block findInst u_core/u_test_ctrl/u_scan_out_mux$chain/u_cell]
    set scan_pin [$mux findITerm A1]
    set tie_net [$scan_pin getNet]
    $scan_pin disconnect
    $scan_pin connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
    puts "scan: chain $chain stitched, [llength $order] flops, ends on [[lindex $order end] getName]"
}

# Write the chain order
file mkdir scan
set source_name [file tail [info script]]
set out [open scan/chains.txt w]
puts $out "# Generated by flow/$source_name from build/briar_vrc/4_place.odb, do not edit"
puts $out "# chain position instance"
foreach chain [lsort -integer [dict keys $chains]] {
    set position 0
    foreach inst [dict get $chains $chain] {
        puts $out "$chain $position [$inst getName]"
        incr position
    }
}
close $out
puts "scan: wrote scan/chains.txt"

# Write the test pin map
set out [open scan/test_pins.txt w]
puts $out "# Generated by flow/$source_name from build/briar_vrc/4_place.odb, do not edit"
puts $out "# signal port pad"
puts $out "test_mode test_mode u_pad_test_mode"
puts $out "scan_en scan_en u_pad_scan_en"
puts $out "clk_core clk_core u_pad_clk_core"
foreach chain [lsort -integer [dict keys $chains]] {
    puts $out "chain${chain}_in edge_data\[$chain\] u_pad_edge_data_$chain"
    puts $out "chain${chain}_out dose_data\[$chain\] u_pad_dose_data_$chain"
}
close $out
puts "scan: wrote scan/test_pins.txt"

# Buffer the new scan nets
# Scan enable now reaches every scan flop, and the repairer skips nets under case analysis, so the test straps are freed first.
estimate_parasitics -placement
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design

# Legalize
detailed_placement
check_placement

save_stage 5_scan.odb
