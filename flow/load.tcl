# Common stage set-up

# Load a stage database
# Stages load both corners and the functional constraints, and the single-corner repairs name their own.
proc load_stage {database {corners {slow fast}} {sdc constraints/func.sdc}} {
    set_thread_count $::env(NUM_CORES)
    define_corners {*}$corners
    foreach corner $corners {
        foreach file $::env([string toupper $corner]_LIB_FILES) {
            read_liberty -corner $corner $file
        }
    }
    read_db build/briar_vrc/$database
    read_sdc $sdc
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::env(DONT_USE_CELLS)
}

# Write a stage database
proc save_stage {database} {
    write_db build/briar_vrc/$database
    puts "wrote build/briar_vrc/$database"
}

# Repair hold and list the cells it adds
# The hold-area check reads these lists, so every stage that repairs hold writes the cells that its repair inserted.
proc repair_hold_listed {list_file header label} {
    set block [ord::get_db_block]
    set before_hold [dict create]
    foreach inst [$block getInsts] {
        dict set before_hold [$inst getName] 1
    }
    repair_timing -hold -hold_margin 0.05
    set out [open $list_file w]
    puts $out $header
    set added 0
    foreach inst [$block getInsts] {
        if {![dict exists $before_hold [$inst getName]]} {
            puts $out [$inst getName]
            incr added
        }
    }
    close $out
    puts "$label: hold repair added $added cells"
}

# Insert a buffer or delay cell ahead of one input pin
proc insert_before {pin master name} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set box [[[[$pin getNet] getFirstOutput] getInst] getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm A] connect [$pin getNet]
    [$inst findITerm X] connect $net
    $pin disconnect
    $pin connect $net
    return $inst
}

# Delay output ports to their hold margin
# The repairer leaves output ports alone (RSZ-0064), so delay cells go in front of each output pad that misses the margin until its hold slack reaches it. A delay cell driving the pad itself gave a slow edge that cost up to 1.5 ns at the slow corner, where capture bounds these outputs to one core period, so a buffer drives each pad and the delay cells go ahead of it. With estimate set, the placement estimate is refreshed after each cell; a session on extracted parasitics leaves the new short nets without wire load, which understates their delay.
proc delay_output_hold {ports margin label estimate} {
    set block [ord::get_db_block]
    foreach port $ports {
        set port_name [get_full_name $port]
        set pad "NULL"
        foreach iterm [[[$block findBTerm $port_name] getNet] getITerms] {
            if {[[[$iterm getInst] getMaster] isPad]} {
                set pad [$iterm getInst]
            }
        }
        if {$pad eq "NULL"} {
            error "$label: no pad found for $port_name"
        }
        if {[get_property [find_timing_paths -to $port -path_delay min] slack] >= $margin} {
            continue
        }

        # Find or add the pad's driving buffer
        set pad_driver [$block findInst [$pad getName]_drive]
        if {$pad_driver eq "NULL"} {
            set pad_driver [insert_before [$pad findITerm c2p] sg13g2_buf_4 [$pad getName]_drive]
        }

        # Add delay cells ahead of it
        set cells 0
        set index 0
        for {set round 0} {$round < 8} {incr round} {
            if {$estimate} {
                estimate_parasitics -placement
            }
            if {[get_property [find_timing_paths -to $port -path_delay min] slack] >= $margin} {
                break
            }
            while {[$block findInst [$pad getName]_hold$index] ne "NULL"} {
                incr index
            }
            insert_before [$pad_driver findITerm A] sg13g2_dlygate4sd1_1 [$pad getName]_hold$index
            incr cells
        }
        puts [format "%s: %s hold slack %.3f ns after %d delay cells" $label $port_name \
            [get_property [find_timing_paths -to $port -path_delay min] slack] $cells]
    }
}

# Reroute a repaired database
# The session must have opened the routing with global_route -start_incremental before its edits.
proc reroute_repairs {label drc_report} {
    detailed_placement
    check_placement
    global_connect
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
    global_route -end_incremental
    set route_args [list -output_drc $drc_report -verbose 1]
    detailed_route {*}$route_args

    # Repair antennas left by rerouting
    for {set round 1} {$round <= 3} {incr round} {
        set antenna_nets [check_antennas]
        if {$antenna_nets == 0} {
            break
        }
        puts "$label: antenna round $round, $antenna_nets nets"
        repair_antennas sg13g2_antennanp -ratio_margin 30
        detailed_route {*}$route_args
    }

    # Fill empty sites again
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement

    # Stop on routing faults
    set antenna_nets [check_antennas]
    set violations [drt::detailed_route_num_drvs]
    puts "$label: $violations violations, $antenna_nets antenna nets"
    if {$violations > 0 || $antenna_nets > 0} {
        error "$label: routing or antenna faults remain"
    }
    rename_shared_names $label
}

# Rename instances that share a net's name
# Hold cells inserted at a port take the name of the net they drive, and a Verilog netlist or a SPEF cannot hold a cell and a wire of one name.
proc rename_shared_names {label} {
    set block [ord::get_db_block]
    set renamed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$block findNet $name] != "NULL"} {
            $inst rename "${name}_cell"
            incr renamed
        }
    }
    puts "$label: renamed $renamed instances that shared a net's name"
}
