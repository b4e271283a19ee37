# Briar-VRC setup slack of listed pins in one mode at the slow corner

source flow/load.tcl
set database $::env(SLACK_DB)
set mode $::env(SLACK_MODE)
set spef_file $::env(SLACK_SPEF)
set pin_file $::env(SLACK_PINS)
set out_file $::env(SLACK_OUT)
set label "setup slack $mode slow"

# Load one mode at the slow corner alone
# A session of its own, so that the hold session that asks keeps its single fast corner and its own mode.
load_stage $database slow constraints/$mode.sdc
set_propagated_clock [all_clocks]
if {![file exists $spef_file]} {
    error "$label: parasitics $spef_file not found"
}
read_spef $spef_file
puts [format "%s: setup wns %.3f ns" $label [sta::worst_slack -max]]

# Write the worst setup slack at each listed pin
# A pin that no setup check reaches in this mode is written as unconstrained; a name that is not a pin stops the session.
set handle [open $pin_file]
set pin_names [lsearch -all -inline -not -exact [split [string trim [read $handle]] "\n"] {}]
close $handle
set out [open $out_file.tmp w]
foreach pin_name $pin_names {
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} {
        error "$label: $pin_name is not one pin of the design"
    }
    set path [find_timing_paths -path_delay max -to $pin]
    if {[llength $path] == 0} {
        puts $out "$pin_name unconstrained"
    } else {
        puts $out [format "%s %.4f" $pin_name [get_property $path slack]]
    }
}
close $out
file rename -force $out_file.tmp $out_file
puts "$label: wrote [llength $pin_names] pins to $out_file"
