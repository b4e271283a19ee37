# Briar-VRC shift-mode SDF

set corner $::env(SDF_CORNER)
set spef_file $::env(SDF_SPEF)
set sdf_file $::env(SDF_FILE)

# Load one corner
# Each corner is written in a session of its own, because with several corners loaded the fast view can take the slow delays.
foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $file
}
read_db $::env(SDF_DATABASE)

# Name clock tree cells as the extraction does
# Clock tree synthesis escapes the slash of a net name that it copies into its buffer and net names, and the sign-off extraction writes those names with a plain slash, so they are renamed here before the parasitics are read. The database on disk is left as it is.
set block [ord::get_db_block]
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    if {![regsub -all {\\/} $name / plain]} {
        continue
    }
    if {[$block findInst $plain] ne "NULL" || [$block findNet $plain] ne "NULL"} {
        error "write_sdf: $name cannot be renamed, $plain exists"
    }
    $object rename $plain
    incr renamed
}
puts "write_sdf: renamed $renamed instances and nets with an escaped slash"

# Select shift mode
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]

# Read the sign-off parasitics
set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef_file] 1]
sta::set_path_divider $divider
read_spef $spef_file
sta::set_path_divider /
puts "write_sdf: $corner corner loaded with $spef_file"
report_parasitic_annotation -report_unannotated

# Write the delays
write_sdf -divider / -digits 4 -no_timestamp -no_version $sdf_file
puts "write_sdf: wrote $sdf_file"

# Write the matching netlist
# The netlist is written from this session so that its instance names are those of the SDF. Cells without signal pins are left out.
if {[info exists ::env(SDF_NETLIST)]} {
    set physical {}
    foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
        set signals 0
        foreach term [[[ord::get_db] findMaster $master] getMTerms] {
            incr signals [expr {[$term getSigType] ni {POWER GROUND}}]
        }
        if {$signals == 0} {
            lappend physical $master
        }
    }
    write_verilog -remove_cells $physical $::env(SDF_NETLIST)
    puts "write_sdf: wrote $::env(SDF_NETLIST) without [llength $physical] physical cell types"
}
