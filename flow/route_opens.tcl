# Open nets after an ECO reroute

# List the open nets of a saved stage
proc list_open_nets {database label} {
    set out_file build/briar_vrc/logs/[file rootname $database]_opens.txt
    file delete $out_file
    exec env OPENS_DB=$database OPENS_OUT=$out_file openroad -no_init -exit -threads $::env(NUM_CORES) flow/list_opens.tcl \
        >& build/briar_vrc/logs/[file rootname $database]_opens.log
    set handle [open $out_file]
    set open_nets [split [string trim [read $handle]] "\n"]
    close $handle
    set open_nets [lsearch -all -inline -not -exact $open_nets {}]
    puts "$label: $database has [llength $open_nets] open nets [join $open_nets {, }]"
    return $open_nets
}

# Clear the wires of open nets for rerouting
# An ECO reroute once left a clock trunk net open without a router error, when the router wrote a rerouted Metal4 segment of it without its far point (see plain_rule_ends). Its wire is destroyed inside the session's incremental global route, so that both routers route it whole.
proc clear_open_nets {open_nets} {
    foreach net_name $open_nets {
        set net [[ord::get_db_block] findNet $net_name]
        if {$net eq "NULL"} {
            error "clear open nets: net $net_name not found"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
