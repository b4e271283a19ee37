# Clock insertion and skew

set database [expr {[info exists ::env(CLOCK_DATABASE)] ? $::env(CLOCK_DATABASE) : "build/briar_vrc/6_cts.odb"}]
set mode [expr {[info exists ::env(CLOCK_MODE)] ? $::env(CLOCK_MODE) : "func"}]
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : 3.5}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 0.6}]
puts "clock report: $database, $mode mode, slow corner, limits $insertion_limit ns insertion and $skew_limit ns skew"

# Load the slow corner alone
# With both corners in one session a generated clock's latency mixes them, so this report reads one corner as sign-off does.
set_thread_count $::env(NUM_CORES)
foreach file $::env(SLOW_LIB_FILES) {
    read_liberty $file
}
read_db $database
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# Read extracted parasitics of the routed chip, or estimate them
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    if {![file exists $::env(CLOCK_SPEF)]} {
        error "clock report: parasitics $::env(CLOCK_SPEF) not found"
    }
    read_spef $::env(CLOCK_SPEF)
    puts "clock report: parasitics extracted, from $::env(CLOCK_SPEF)"

    # Update timing before arrivals are read
    # Reading arrivals straight after read_spef finds no timing graph and stops this OpenROAD build with a segmentation fault.
    report_worst_slack -max -digits 3
} else {
    estimate_parasitics -placement
    puts "clock report: parasitics estimated from placement"
}

# Keep the stagger counter apart
# Its two flops sit on the ungated clock at the root and exchange data only with the group clock gates beside them, so they are reported but left out of the skew.
set stagger [get_pins -quiet u_core/u_test_ctrl/stagger_count*/CLK]
if {[llength $stagger] != 2} {
    error "clock report: expected two stagger counter clock pins, found [llength $stagger]"
}
set stagger_names [lmap pin $stagger {get_full_name $pin}]
foreach pin $stagger {
    puts [format "clock report: stagger counter %s late %.3f ns early %.3f ns" [get_full_name $pin] \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

# Choose the clocks of this mode
if {$mode eq "func"} {
    set clocks {clk_core edge_clk spi_sclk}
} elseif {$mode eq "shift"} {
    set clocks {shift_clk_g0 shift_clk_g1 shift_clk_g2 shift_clk_g3}
} else {
    error "clock report: unknown mode $mode"
}

# Read each clock's edges
# A register pin can take a clock's rising or falling edge (the MISO flop sits behind an inverter), so insertion counts from the latest edge of its own clock before the arrival.
sta::redirect_string_begin
report_clock_properties
set properties [sta::redirect_string_end]
set edges [dict create]
foreach line [split $properties "\n"] {
    if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)} $line -> name period rise fall]} {
        dict set edges $name [list $period $rise $fall]
    }
}

proc insertion {arrival clock} {
    lassign [dict get $::edges $clock] period rise fall
    set best 1e9
    foreach edge [list $rise $fall] {
        set since [expr {fmod($arrival - $edge, $period)}]
        if {$since < 0} {
            set since [expr {$since + $period}]
        }
        set best [expr {min($best, $since)}]
    }
    return $best
}

# Measure each clock at its register pins
# Insertion is the late arrival with derates, and skew is the spread of the late arrivals over the registers of one clock.
set failures 0
foreach clock $clocks {
    set pins {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        if {[get_full_name $pin] in $stagger_names} {
            continue
        }
        if {[get_full_name [get_property $pin clocks]] eq $clock} {
            lappend pins $pin
        }
    }
    if {[llength $pins] == 0} {
        puts "clock report: $clock reaches no register"
        incr failures
        continue
    }
    set latest -1e9
    set earliest_late 1e9
    set earliest 1e9
    set latest_pin ""
    set earliest_pin ""
    foreach pin $pins {
        set late [insertion [get_property $pin arrival_max_rise] $clock]
        set early [insertion [get_property $pin arrival_min_rise] $clock]
        if {$late > $latest} {
            set latest $late
            set latest_pin [get_full_name $pin]
        }
        if {$late < $earliest_late} {
            set earliest_late $late
            set earliest_pin [get_full_name $pin]
        }
        set earliest [expr {min($earliest, $early)}]
    }
    set skew [expr {$latest - $earliest_late}]
    puts [format "clock report: %s %d pins, insertion max %.3f ns, min %.3f ns, skew %.3f ns" $clock [llength $pins] $latest $earliest $skew]
    puts "clock report:   latest $latest_pin"
    puts "clock report:   earliest $earliest_pin"
    if {$latest > $insertion_limit} {
        puts [format "clock report: FAIL %s insertion %.3f ns over %.3f ns" $clock $latest $insertion_limit]
        incr failures
    }
    if {$skew > $skew_limit} {
        puts [format "clock report: FAIL %s skew %.3f ns over %.3f ns" $clock $skew $skew_limit]
        incr failures
    }
}

# Measure the trunks
# Each trunk is a chain of repeaters u_<prefix>_trunk_<n> from the pad to the root. The rate is the late arrival at the last repeater's output less that at the first, over the Manhattan distance between them; the first repeater's own arrival holds the pad and its board driver.
if {$mode eq "func"} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach {prefix clock} {clock clk_core edge_clock edge_clk spi_clock spi_sclk} {
        set points {}
        for {set index 0} {[set inst [$block findInst u_${prefix}_trunk_$index]] ne "NULL"} {incr index} {
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            set pin [get_pins u_${prefix}_trunk_$index/X]
            set arrival [insertion [get_property $pin arrival_max_rise] $clock]
            puts [format "clock report: %s trunk repeater %d at (%.0f, %.0f) um, late arrival %.3f ns" $clock $index $x $y $arrival]
            lappend points [list $x $y $arrival]
        }
        if {[llength $points] < 2} {
            puts "clock report: $clock trunk has [llength $points] repeaters, expected two or more"
            incr failures
            continue
        }
        lassign [lindex $points 0] x0 y0 a0
        lassign [lindex $points end] x1 y1 a1
        set length 0.0
        for {set index 1} {$index < [llength $points]} {incr index} {
            lassign [lindex $points [expr {$index - 1}]] xa ya
            lassign [lindex $points $index] xb yb
            set length [expr {$length + abs($xb - $xa) + abs($yb - $ya)}]
        }
        puts [format "clock report: %s trunk %.0f um from the first repeater to the root, %.3f ns, %.2f ns/mm" \
            $clock $length [expr {$a1 - $a0}] [expr {($a1 - $a0) / ($length / 1000.0)}]]
    }
}

# Fail on any miss
if {$failures > 0} {
    error "clock report: $failures limits missed in $mode mode"
}
puts "clock report: $mode mode within limits"
