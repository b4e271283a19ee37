# Clock balance on extracted wires

# Find the clock cell that drives a pin
proc clock_parent {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return "NULL"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return "NULL"
    }
    return [$driver getInst]
}

# Find the clock input of a clock cell
# Buffers and delay cells pass the clock on A, and a clock gate on CLK. Any other cell (a pad, a clock mux, a divider flop) ends the walk.
proc clock_input {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        return [$inst findITerm A]
    }
    if {[regexp {^sg13g2_slgcp} $master]} {
        return [$inst findITerm CLK]
    }
    return "NULL"
}

# Read the late insertion of every sink of a clock
# The figures are those of the clock report: the late arrival at each register clock pin of the clock, with derates, less the latest edge of the clock before it, and the stagger counter left out.
proc clock_sinks {clock} {
    sta::redirect_string_begin
    report_clock_properties $clock
    set properties [sta::redirect_string_end]
    set edges {}
    foreach line [split $properties "\n"] {
        if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)} $line -> name period rise fall] && $name eq $clock} {
            set edges [list $rise $fall]
        }
    }
    if {[llength $edges] != 2} {
        error "clock balance: no waveform read for $clock"
    }
    set sinks {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set name [get_full_name $pin]
        if {[string match "u_core/u_test_ctrl/stagger_count*" $name]} {
            continue
        }
        if {[get_full_name [get_property $pin clocks]] ne $clock} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        set late 1e9
        foreach edge $edges {
            set since [expr {fmod($arrival - $edge, $period)}]
            if {$since < 0} {
                set since [expr {$since + $period}]
            }
            set late [expr {min($late, $since)}]
        }
        lappend sinks [list $name $late [sta::sta_to_db_pin $pin]]
    }
    return $sinks
}

# Measure the delay that a chain of cells adds ahead of a buffer
proc chain_delay {head buffer base} {
    set head_arrival [get_property [get_pins [$head getName]/A] arrival_max_rise]
    set buffer_arrival [get_property [get_pins [$buffer getName]/X] arrival_max_rise]
    return [expr {$buffer_arrival - $head_arrival - $base}]
}

# Delay the early subtrees of one clock
# Every decision is taken from the extracted arrivals read at the start, because a net that gains a cell loses its extracted parasitics in this session and its other loads would read early. Each chain is then measured on its own cells and short nets. The latest sinks keep their place, and a subtree is delayed only as far as its latest sink can go below the ceiling.
proc balance_clock {clock skew_target ceiling_margin label} {
    set sinks [clock_sinks $clock]
    if {[llength $sinks] == 0} {
        error "$label: clock $clock reaches no register"
    }
    set latest -1e9
    set earliest 1e9
    foreach sink $sinks {
        set latest [expr {max($latest, [lindex $sink 1])}]
        set earliest [expr {min($earliest, [lindex $sink 1])}]
    }
    set floor [expr {$latest - $skew_target}]
    set ceiling [expr {$latest - $ceiling_margin}]
    puts [format "%s: %s %d sinks, latest %.3f ns, earliest %.3f ns, skew %.3f ns, floor %.3f ns, ceiling %.3f ns" \
        $label $clock [llength $sinks] $latest $earliest [expr {$latest - $earliest}] $floor $ceiling]
    if {$earliest >= $floor} {
        puts "$label: $clock needs no delay"
        return 0
    }

    # Build the tree above the sinks
    # A cell is a candidate only below the first clock gate or mux from the pad, so the trunk and the group and test-mode gates keep their timing.
    array set cone_min {}
    array set cone_max {}
    array set children {}
    array set direct {}
    array set gated {}
    foreach sink $sinks {
        lassign $sink name late iterm
        set node [clock_parent $iterm]
        set path {}
        while {$node ne "NULL"} {
            set node_name [$node getName]
            lappend path $node_name
            if {![info exists cone_min($node_name)]} {
                set cone_min($node_name) $late
                set cone_max($node_name) $late
            } else {
                set cone_min($node_name) [expr {min($cone_min($node_name), $late)}]
                set cone_max($node_name) [expr {max($cone_max($node_name), $late)}]
            }
            set input [clock_input $node]
            if {$input eq "NULL"} {
                break
            }
            set parent [clock_parent $input]
            if {$parent eq "NULL"} {
                break
            }
            set parent_name [$parent getName]
            if {![info exists children($parent_name)] || $node_name ni $children($parent_name)} {
                lappend children($parent_name) $node_name
            }
            set node $parent
        }
        lappend direct([lindex $path 0]) $late

        # Mark the cells below the first gate
        set below 0
        foreach node_name [lreverse $path] {
            set master [[[ord::get_db_block] findInst $node_name] getMaster]
            if {$below && [regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
                set gated($node_name) 1
            }
            if {![regexp {^sg13g2_(buf|dlygate)} [$master getName]] && ![$master isPad]} {
                set below 1
            }
        }
    }

    # Mark the cells that feed a clock mux
    # The test-mode muxes put the edge and SPI domains on group clocks in shift and capture, so a delay above a mux would move those domains in test mode, which this session does not time.
    array set feeds_mux {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^sg13g2_mux2} [[$inst getMaster] getName]]} {
            continue
        }
        foreach term {A0 A1} {
            set node [clock_parent [$inst findITerm $term]]
            while {$node ne "NULL" && ![info exists feeds_mux([$node getName])]} {
                set feeds_mux([$node getName]) 1
                set input [clock_input $node]
                if {$input eq "NULL"} {
                    break
                }
                set node [clock_parent $input]
            }
        }
    }

    # Plan the delays from the top of each subtree
    # A clock gate's timing is left alone, so a subtree below a gate takes its delay at the buffers under the gate. No cell adds less than about 0.1 ns, so a subtree that needs less takes 0.1 ns where its latest sink has room for it.
    set block [ord::get_db_block]
    set roots {}
    foreach node_name [array names cone_min] {
        if {![info exists gated($node_name)]} {
            continue
        }
        set top 1
        set node [$block findInst $node_name]
        while {[set input [clock_input $node]] ne "NULL" && [set node [clock_parent $input]] ne "NULL"} {
            if {[info exists gated([$node getName])]} {
                set top 0
                break
            }
        }
        if {$top} {
            lappend roots $node_name
        }
    }
    set plan {}
    set stack [lmap root [lsort $roots] {list $root 0.0}]
    set left_early 0
    set planned_min 1e9
    set planned_max -1e9
    while {[llength $stack] > 0} {
        lassign [lindex $stack end] node_name offset
        set stack [lrange $stack 0 end-1]
        set need [expr {$floor - $cone_min($node_name) - $offset}]
        if {$need < 0.04} {
            set planned_min [expr {min($planned_min, $cone_min($node_name) + $offset)}]
            set planned_max [expr {max($planned_max, $cone_max($node_name) + $offset)}]
            continue
        }
        set room [expr {$ceiling - $cone_max($node_name) - $offset}]
        set amount [expr {min(max($need, 0.10), $room)}]
        set master [[[ord::get_db_block] findInst $node_name] getMaster]
        if {$amount >= 0.10 && [regexp {^sg13g2_(buf|dlygate)} [$master getName]] && ![info exists feeds_mux($node_name)]} {
            lappend plan [list $node_name $amount]
            set offset [expr {$offset + $amount}]
            if {$amount >= $need - 0.04} {
                set planned_min [expr {min($planned_min, $cone_min($node_name) + $offset)}]
                set planned_max [expr {max($planned_max, $cone_max($node_name) + $offset)}]
                continue
            }
        }
        if {[info exists direct($node_name)]} {
            foreach late $direct($node_name) {
                if {$late + $offset < $floor - 0.04} {
                    incr left_early
                }
                set planned_min [expr {min($planned_min, $late + $offset)}]
                set planned_max [expr {max($planned_max, $late + $offset)}]
            }
        }
        if {[info exists children($node_name)]} {
            foreach child [lsort $children($node_name)] {
                lappend stack [list $child $offset]
            }
        }
    }
    puts [format "%s: %s plan of %d delay chains, %d early sinks left on nets that also feed late ones, planned skew %.3f ns (%.3f to %.3f ns)" \
        $label $clock [llength $plan] $left_early [expr {$planned_max - $planned_min}] $planned_min $planned_max]

    # Insert each chain ahead of its buffer
    # The cells are tried from the longest delay down, and a cell that overshoots the amount is swapped for the next shorter one. A weak cell ahead of a large buffer slows that buffer's own edge too, so the strong buffers close the list, and a chain stops when even they overshoot.
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_16}
    set inserted 0
    foreach entry $plan {
        lassign $entry node_name amount
        set buffer [$block findInst $node_name]
        set base [expr {[get_property [get_pins $node_name/X] arrival_max_rise] - [get_property [get_pins $node_name/A] arrival_max_rise]}]
        lassign [[$buffer findITerm A] getAvgXY] found x y
        set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        set head $buffer
        set added 0.0
        for {set index 0} {$index < 4} {incr index} {
            set remaining [expr {$amount - $added}]
            if {$remaining < 0.10} {
                break
            }
            set name ${label}_balance_[regsub -all {[^A-Za-z0-9]+} $node_name _]_$index
            insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [get_pins [$head getName]/A] -location $location \
                -buffer_name $name -net_name ${name}_net
            set cell [clock_parent [$head findITerm A]]
            set kept ""
            foreach master $cells {
                replace_cell [$cell getName] $master
                set delay [chain_delay $cell $buffer $base]
                if {$delay <= $amount + 0.02} {
                    set kept $master
                    break
                }
            }
            if {$kept eq ""} {
                remove_buffers [list [$cell getName]]
                break
            }
            set added $delay
            set head $cell
            incr inserted
        }
        puts [format "%s: %s ahead of %s, planned %.3f ns, added %.3f ns" $label $clock $node_name $amount $added]
    }
    return $inserted
}
