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

# Stop on a supply pin without a net
# pdngen and the repairers only warn about such pins (PDN-0189), and the stage would otherwise save a database with an unpowered cell or memory.
proc check_supply_pins {label} {
    set unconnected {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach term [$inst getITerms] {
            if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
                lappend unconnected "[$inst getName]/[[$term getMTerm] getName]"
            }
        }
    }
    if {[llength $unconnected] > 0} {
        error "$label: [llength $unconnected] supply pins have no net, among them [lrange $unconnected 0 4]"
    }
    puts "$label: every supply pin has a net"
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

# Sort STA pins by their full names
proc sort_pins_by_name {pins} {
    set named {}
    foreach pin $pins {
        lappend named [list [get_full_name $pin] $pin]
    }
    return [lmap entry [lsort -unique -index 0 $named] {lindex $entry 1}]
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

# Read the violating nets and pins of an antenna report
# The checker writes a 'Net:' line, then a 'Pin:' line for each pin of that net, and marks each failed ratio VIOLATED. A report whose violations can't be placed on a pin stops the stage.
proc read_antenna_violations {report expected_nets} {
    set handle [open $report]
    set net_name ""
    set pin_name ""
    set found {}
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*Net:\s+(\S+)} $line match name]} {
            set net_name $name
            set pin_name ""
        } elseif {[regexp {^\s*Pin:\s+(\S+)} $line match name]} {
            set pin_name $name
        } elseif {[string match "*VIOLATED*" $line]} {
            if {$net_name eq "" || $pin_name eq ""} {
                close $handle
                error "antenna report $report: a violation before any net and pin"
            }
            set entry [list $net_name $pin_name]
            if {[lsearch -exact $found $entry] < 0} {
                lappend found $entry
            }
        }
    }
    close $handle
    set nets [lsort -unique [lmap entry $found {lindex $entry 0}]]
    if {[llength $nets] != $expected_nets} {
        error "antenna report $report: [llength $nets] violating nets read, the checker counted $expected_nets"
    }
    return $found
}

# Place an antenna diode beside a pin and join it to the pin's net
proc add_diode_beside {net_name pin_name diode_name} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "antenna diode: net $net_name not found"
    }
    set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "antenna diode: cell $inst_name of pin $pin_name not found"
    }
    set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] $diode_name]
    set box [$inst getBBox]
    $diode setLocation [$box xMin] [$box yMin]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    puts "antenna diode $diode_name beside $pin_name on $net_name"
}

# Order cell pins by their names
proc compare_iterm_names {first second} {
    set first_name "[[$first getInst] getName]/[[$first getMTerm] getName]"
    set second_name "[[$second getInst] getName]/[[$second getMTerm] getName]"
    return [string compare $first_name $second_name]
}

# Write plain line ends on rule wires
# The router reads a wire back at its layer's own width but keeps an explicit line-end extension, so the clock trunk's double-width Metal4 reads as 0.2 um wide with 0.2 um ends. At a jog that leaves a notch, which the router marks as a spacing error of the trunk with itself. It then reroutes a piece of the trunk and writes the segment that meets an old line end without its far point, which left clock_trunk_1 open in runs full24 and full25. Under the rule a plain point gets the same extension, so the shapes are unchanged.
proc plain_rule_ends {label} {
    set rewritten 0
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {[$net getNonDefaultRule] eq "NULL" || $wire eq "NULL"} {
            continue
        }

        # Read the patch rectangles
        # The Tcl decoder returns no rectangle, so the offsets come from the wire's own words (opcode 14 and the three operands after it).
        set rects {}
        for {set index 0} {$index < [$wire length]} {incr index} {
            if {([$wire getOpcode $index] & 0x1f) == 14} {
                lappend rects [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
            }
        }

        # Read the wire
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set steps {}
        set plain 0
        set half_width -1
        set readable 1
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op == $odb::dbWireDecoder_PATH} {
                lappend steps [list path [$decoder getLayer] [$decoder getWireType] NULL]
                set half_width -1
            } elseif {$op == $odb::dbWireDecoder_RULE} {
                set rule [$decoder getRule]
                lset steps end 3 $rule
                set half_width [expr {[$rule getWidth] / 2}]
            } elseif {$op == $odb::dbWireDecoder_POINT} {
                lappend steps [list point {*}[$decoder getPoint]]
            } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
                lassign [$decoder getPoint_ext] x y extension
                if {$extension == $half_width} {
                    lappend steps [list point $x $y]
                    incr plain
                } else {
                    lappend steps [list point $x $y $extension]
                }
            } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
                lappend steps [list tech_via [$decoder getTechVia]]
            } elseif {$op == $odb::dbWireDecoder_VIA} {
                lappend steps [list via [$decoder getVia]]
            } elseif {$op == $odb::dbWireDecoder_RECT} {
                lappend steps [list rect {*}[lindex $rects 0]]
                set rects [lrange $rects 1 end]
            } else {
                set readable 0
                break
            }
        }
        if {!$readable} {
            puts "$label: wire of [$net getName] kept as it is, it has decoder step $op"
            continue
        }
        if {$plain == 0} {
            continue
        }

        # Write it again
        set encoder [odb::dbWireEncoder]
        $encoder begin $wire
        foreach step $steps {
            set values [lrange $step 1 end]
            switch [lindex $step 0] {
                path {
                    lassign $values layer type rule
                    if {$rule eq "NULL"} {
                        $encoder newPath $layer $type
                    } else {
                        $encoder newPath $layer $type $rule
                    }
                }
                point { $encoder addPoint {*}$values }
                tech_via { $encoder addTechVia {*}$values }
                via { $encoder addVia {*}$values }
                rect { $encoder addRect {*}$values }
            }
        }
        $encoder end
        incr rewritten
    }
    puts "$label: wrote plain line ends on $rewritten rule wires"
}

# Record the routed placement
# An ECO legalizes only the cells that it adds, resizes or moves. In trial t12 the second ECO round inserted 9 buffers and 1 hold cell and resized 8 cells in the channel between u_seg_hi and u_seg_lo, and the legalizer, free to move every cell, pushed 363 cells, unchanged tie cells and gates among them, up to 362 um; the reroute began at 4,763 markers and left antenna nets through six rounds. Held in place on a copy of the same database, only 15 cells moved.
proc record_placement {} {
    set ::recorded_placement [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set ::recorded_placement [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
}

# Legalize the changed cells
# Cells whose master and place are as recorded are locked for the legalizer and placed again after it. A stage that recorded nothing legalizes every cell.
proc legalize_changed {label} {
    if {![info exists ::recorded_placement]} {
        detailed_placement
        return
    }
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $::recorded_placement [$inst getName]]} {
            continue
        }
        if {[dict get $::recorded_placement [$inst getName]] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    puts "$label: legalized with [llength $held] unchanged cells held in place"
}

# Repair antennas on the detailed routes
# repair_antennas judges the global route, and in a repeat run with the ECO buffers in another order one net kept its violation on the detailed wires through three rounds of one diode each. From the second round on, each pin that the detailed check still reports also gets two diodes of its own beside its cell.
proc repair_antenna_rounds {label route_args} {
    set tag [regsub -all {[^A-Za-z0-9]+} $label _]
    set reported_nets {}
    for {set round 1} {$round <= 6} {incr round} {
        set report build/briar_vrc/logs/${tag}_antenna_$round.rpt
        set antenna_nets [check_antennas -report_file $report]
        if {$antenna_nets == 0} {
            break
        }
        set violations [read_antenna_violations $report $antenna_nets]
        puts "$label: antenna round $round, $antenna_nets nets: [join [lmap entry $violations {join $entry { at }}] {, }]"
        set previous_nets $reported_nets
        foreach entry $violations {
            lappend reported_nets [lindex $entry 0]
        }
        if {$round == 6} {
            break
        }
        if {$round >= 2} {
            global_route -start_incremental
            set index 0
            foreach entry $violations {
                lassign $entry net_name pin_name
                for {set copy 0} {$copy < 2} {incr copy} {
                    while {[[ord::get_db_block] findInst ${tag}_antenna_diode$index] ne "NULL"} {
                        incr index
                    }
                    add_diode_beside $net_name $pin_name ${tag}_antenna_diode$index
                }
            }

            # Protect every input of a net that comes back
            # In run full22 a memory read-data net took diodes at one pin and then failed at another pin of the same net after the reroute, so a net reported in an earlier round gets a diode beside each of its inputs.
            foreach net_name [lsort -unique [lmap entry $violations {lindex $entry 0}]] {
                if {$net_name ni $previous_nets} {
                    continue
                }
                set net [[ord::get_db_block] findNet $net_name]
                foreach iterm [lsort -command compare_iterm_names [$net getITerms]] {
                    set master [[$iterm getInst] getMaster]
                    if {![$iterm isInputSignal] || [$master isBlock] || [$master isPad] || [$master getName] eq "sg13g2_antennanp"} {
                        continue
                    }
                    while {[[ord::get_db_block] findInst ${tag}_antenna_diode$index] ne "NULL"} {
                        incr index
                    }
                    add_diode_beside $net_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" ${tag}_antenna_diode$index
                }
            }
            legalize_changed $label
            check_placement
            global_connect
            global_route -end_incremental
        } else {
            repair_antennas sg13g2_antennanp -ratio_margin 30
        }
        plain_rule_ends $label
        detailed_route {*}$route_args
    }
}

# Reroute a repaired database
# The session must have opened the routing with global_route -start_incremental before its edits.
proc reroute_repairs {label drc_report} {
    legalize_changed $label
    check_placement
    global_connect
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
    global_route -end_incremental
    set route_args [list -output_drc $drc_report -verbose 1]
    plain_rule_ends $label
    detailed_route {*}$route_args

    # Repair antennas left by rerouting
    repair_antenna_rounds $label $route_args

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
