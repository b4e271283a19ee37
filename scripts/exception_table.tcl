# Endpoints under each timing exception

set database $::env(EXCEPTION_DATABASE)
set mode $::env(EXCEPTION_MODE)
set sdc_file $::env(EXCEPTION_SDC)
set out_file $::env(EXCEPTION_OUT)
puts "exception table: $mode mode, $sdc_file on $database"

# Load the slow corner alone
# Which endpoints a path reaches does not depend on delays, so one corner and no parasitics are enough.
foreach file $::env(SLOW_LIB_FILES) {
    read_liberty $file
}
read_db $database

# Record the path exceptions instead of setting them
# Each exception is counted on the mode's clocks and case analysis with no exception in force, so that one exception never hides the reach of another. The recorder keeps the line that read_sdc is evaluating and the arguments as evaluated, with their objects.
set exception_kinds {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups set_disable_timing}
set recorded {}
foreach kind $exception_kinds {
    proc ::$kind {args} [format {lappend ::recorded [list %s $::sta::include_line $args]} $kind]
}
read_sdc $sdc_file
puts "exception table: recorded [llength $recorded] exceptions"

# Parse one exception into its paths
# A kind or option that is not handled here, or an object list that came out empty, stops the script, so no exception is ever left out of the table.
proc parse_exception {kind line arguments} {
    set where "$::sdc_file:$line"
    set parsed [dict create from {} through {} to {} delays {max min} words {} objects {}]
    set setup 0
    set hold 0
    set values {}
    if {$kind eq "set_disable_timing"} {
        error "exception table: $where: $kind is not counted by endpoints"
    }
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        switch -- $word {
            -from - -to - -through - -group {
                incr index
                set objects [lindex $arguments $index]
                if {$word eq "-group"} {
                    set objects [get_clocks -quiet $objects]
                }
                if {[llength $objects] == 0} {
                    error "exception table: $where: $kind $word matches no object"
                }
                dict lappend parsed objects [list $word $objects]
                switch -- $word {
                    -from {
                        dict set parsed from $objects
                    }
                    -to {
                        dict set parsed to $objects
                    }
                    -through {
                        dict lappend parsed through $objects
                    }
                    -group {
                        dict lappend parsed groups $objects
                    }
                }
            }
            -setup {
                set setup 1
                dict lappend parsed words $word
            }
            -hold {
                set hold 1
                dict lappend parsed words $word
            }
            -name - -comment {
                incr index
            }
            -start - -end - -ignore_clock_latency - -reset_path - -asynchronous - -logically_exclusive - -physically_exclusive {
                dict lappend parsed words $word
            }
            default {
                if {[string index $word 0] eq "-" && ![string is double -strict $word]} {
                    error "exception table: $where: option $word of $kind is not handled"
                }
                lappend values $word
                dict lappend parsed words $word
            }
        }
    }

    # Clock groups cut the paths between every two of their groups
    if {$kind eq "set_clock_groups"} {
        set groups [expr {[dict exists $parsed groups] ? [dict get $parsed groups] : {}}]
        if {[llength $groups] == 0 || [llength $values] > 0} {
            error "exception table: $where: $kind needs -group lists and nothing else"
        }
        if {[llength $groups] == 1} {
            set named [lmap clock [lindex $groups 0] {get_name $clock}]
            set others {}
            foreach clock [all_clocks] {
                if {[get_name $clock] ni $named} {
                    lappend others $clock
                }
            }
            lappend groups $others
        }
        set pairs {}
        foreach group_from $groups {
            foreach group_to $groups {
                if {$group_from ne $group_to} {
                    lappend pairs [list $group_from $group_to]
                }
            }
        }
        dict set parsed pairs $pairs
        return $parsed
    }

    # Choose the checks that the exception changes
    switch -- $kind {
        set_max_delay {
            dict set parsed delays max
        }
        set_min_delay {
            dict set parsed delays min
        }
        set_multicycle_path {
            # A multicycle without -hold moves the setup check, and the hold check with it.
            dict set parsed delays [expr {$hold && !$setup ? "min" : "max"}]
        }
        set_false_path {
            if {$setup && !$hold} {
                dict set parsed delays max
            } elseif {$hold && !$setup} {
                dict set parsed delays min
            }
        }
    }
    if {$kind ne "set_false_path" && [llength $values] != 1} {
        error "exception table: $where: $kind needs one value, found '$values'"
    }
    if {$kind eq "set_false_path" && [llength $values] != 0} {
        error "exception table: $where: $kind takes no value, found '$values'"
    }
    if {[dict get $parsed from] eq {} && [dict get $parsed through] eq {} && [dict get $parsed to] eq {}} {
        error "exception table: $where: $kind has no -from, -through or -to"
    }
    return $parsed
}

# Find the endpoints of the matching paths
# Unconstrained paths are searched too, because a port without an input or output delay is timed only through its exception.
proc matching_endpoints {from through to delay} {
    set query [list -path_delay $delay -unconstrained -group_path_count 10000000 -endpoint_path_count 1]
    if {$from ne {}} {
        lappend query -from $from
    }
    foreach point $through {
        lappend query -through $point
    }
    if {$to ne {}} {
        lappend query -to $to
    }
    set pins {}
    foreach path [find_timing_paths {*}$query] {
        set pin [get_property $path endpoint]
        dict set pins [get_full_name $pin] $pin
    }
    return $pins
}

# Sort an endpoint by what it is
proc endpoint_kind {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    set cell [get_cells -of_objects $pin]
    set master [[ord::get_db] findMaster [get_property $cell ref_name]]
    set type [$master getType]
    if {$type eq "BLOCK"} {
        return memory
    }
    if {[string match *ANTENNA* $type] || [string match COVER* $type] || [string match PAD* $type]} {
        return pad_or_diode
    }
    switch -- [get_property $pin lib_pin_name] {
        D {
            return data
        }
        SCD {
            return scan_data
        }
        RESET_B - SET_B {
            return reset
        }
    }
    return other
}

# Write each exception's endpoints
set out [open $out_file w]
set everything [dict create]
foreach entry $recorded {
    lassign $entry kind line arguments
    set parsed [parse_exception $kind $line $arguments]
    puts $out [join [list exception $line $kind [join [dict get $parsed words] " "]] "\t"]
    set position 0
    foreach pair [dict get $parsed objects] {
        lassign $pair option objects
        incr position
        foreach object $objects {
            set type [string tolower [sta::object_type $object]]
            puts $out [join [list object $line $position $option $type [get_full_name $object]] "\t"]
        }
    }
    set endpoints [dict create]
    foreach delay [dict get $parsed delays] {
        if {[dict exists $parsed pairs]} {
            foreach pair [dict get $parsed pairs] {
                set endpoints [dict merge $endpoints [matching_endpoints [lindex $pair 0] {} [lindex $pair 1] $delay]]
            }
        } else {
            set endpoints [dict merge $endpoints [matching_endpoints [dict get $parsed from] [dict get $parsed through] [dict get $parsed to] $delay]]
        }
    }
    dict for {name pin} $endpoints {
        puts $out [join [list endpoint $line [endpoint_kind $pin] $name] "\t"]
    }
    set everything [dict merge $everything $endpoints]
    puts [format "exception table: line %d %s, %s paths, %d endpoints" $line $kind [join [dict get $parsed delays] " and "] [dict size $endpoints]]
}
puts "exception table: [dict size $everything] endpoints under some exception"
puts $out [join [list summary excepted [dict size $everything]] "\t"]

# Count timed endpoints with the exceptions in force
foreach entry $recorded {
    lassign $entry kind line arguments
    ::sta::$kind {*}$arguments
}
set timed [dict create]
foreach path [find_timing_paths -path_delay min_max -group_path_count 10000000 -endpoint_path_count 1] {
    dict set timed [get_full_name [get_property $path endpoint]] 1
}
puts "exception table: [dict size $timed] timed endpoints with the exceptions in force"
puts $out [join [list summary timed [dict size $timed]] "\t"]
close $out
