# Briar-VRC open-net listing

source flow/load.tcl
set database $::env(OPENS_DB)
set out_file $::env(OPENS_OUT)
load_stage $database slow

# Extract the routed wires
# This runs in a process of its own, because extract_parasitics rewrites the wires in memory and the router then rejects them (DRT-1010).
define_process_corner -ext_model_index 0 open_check
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out_file.spef
read_spef $out_file.spef

# List the drivers that reach only some of their loads
# Drivers without any parasitics are the pads and the nets without loads.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set open_nets {}
set partial 0
set counted -1
foreach line [split $report "\n"] {
    if {[regexp {^Found (\d+) partially unannotated drivers} $line match counted]} {
        set partial 1
        continue
    }
    if {$partial && [regexp {^ (\S+)$} $line match driver]} {
        set pin [get_pins -quiet $driver]
        if {[llength $pin] == 0} {
            error "list opens: driver $driver is not a pin"
        }
        lappend open_nets [[[sta::sta_to_db_pin $pin] getNet] getName]
    }
}
if {$counted < 0 || [llength $open_nets] != $counted} {
    error "list opens: read [llength $open_nets] open nets from the annotation report, which counted $counted"
}

# Write the list
set open_nets [lsort -unique $open_nets]
set handle [open $out_file w]
foreach net_name $open_nets {
    puts $handle $net_name
}
close $handle
puts "list opens: $database has [llength $open_nets] open nets"
