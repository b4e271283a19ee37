# Shift-mode static IR drop

# Read the settings
proc input {name default} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

set database [input SHIFT_IR_DB build/briar_vrc/final.odb]
set activity [input SHIFT_VCD build/briar_vrc/shift_activity.vcd]
set spef [input SHIFT_IR_SPEF ""]
set reports [input SHIFT_IR_REPORTS build/briar_vrc/shift_ir]
set supply_volts 1.08
set scale 1.25
set limit_pct 2.0

proc fail {message} {
    puts "shift ir: $message"
    puts "SHIFT IR FAIL"
    exit 1
}

# Check the inputs
foreach name {SLOW_LIB_FILES PLATFORM_DIR} {
    if {![info exists ::env($name)]} {
        fail "$name is not set, run through make"
    }
}
set wire_rc_file $::env(PLATFORM_DIR)/setRC.tcl
set inputs [concat $::env(SLOW_LIB_FILES) [list $database $activity $wire_rc_file constraints/shift.sdc]]
if {$spef ne ""} {
    lappend inputs $spef
}
foreach file $inputs {
    if {![file exists $file]} {
        fail "missing $file"
    }
}
file mkdir $reports

# Read the slow corner
foreach file $::env(SLOW_LIB_FILES) {
    read_liberty $file
}
read_db $database
read_sdc constraints/shift.sdc
set block [ord::get_db_block]
puts "shift ir: database $database"

# Require every supply pin on the grid
# A cell whose supply pin is on no net draws no current in the analysis, so cells added after the grid must have been joined by global_connect.
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            if {$floating == 0} {
                puts "shift ir: [$inst getName] ([[$inst getMaster] getName]) has [[$iterm getMTerm] getName] on no net"
            }
            incr floating
            break
        }
    }
}
if {$floating > 0} {
    fail "$floating cells have a supply pin on no net"
}

# Load parasitics
# Without extracted parasitics only the wire values of the platform are used for estimates, because its per-layer values would also replace the technology's sheet and via resistances in the grid analysis.
if {$spef ne ""} {
    read_spef $spef
    puts "shift ir: parasitics extracted, from $spef"

    # Require parasitics on every routed driver
    # Only two kinds of driver may lack them: one with no load (a tree builder's dummy load, an unused SRAM output) and a bond-pad net, which joins a port, its bond pad and its I/O pad's pad pin with no wire inside the chip.
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)$} $annotation -> unannotated unannotated_list partial partial_list]} {
        fail "unparsed parasitic annotation report"
    }
    set no_load 0
    set bond_pad 0
    foreach name [split [string trim $unannotated_list] "\n"] {
        set name [string trim $name]
        set bterm [$block findBTerm $name]
        if {$bterm ne "NULL"} {
            set net [$bterm getNet]
        } else {
            set iterm [$block findITerm $name]
            if {$iterm eq "NULL"} {
                fail "unannotated driver $name is neither a port nor a pin"
            }
            set net [$iterm getNet]
        }
        set loads 0
        set pad_pins 1
        if {$net ne "NULL"} {
            foreach other [$net getITerms] {
                if {[$other isInputSignal]} {
                    incr loads
                }
                set master [[[$other getInst] getMaster] getName]
                if {!([string match sg13g2_IOPad* $master] || [string match bondpad_* $master]) || [[$other getMTerm] getName] ne "pad"} {
                    set pad_pins 0
                }
            }
            foreach other [$net getBTerms] {
                if {[$other getIoType] eq "OUTPUT"} {
                    incr loads
                }
            }
        }
        if {$loads == 0} {
            incr no_load
        } elseif {$pad_pins} {
            incr bond_pad
        } else {
            fail "driver $name has loads but no parasitics in $spef"
        }
    }
    puts "shift ir: $unannotated drivers without parasitics, $no_load with no load and $bond_pad on bond-pad nets"
    if {$partial > 0} {
        fail "$partial drivers are only partly annotated in $spef: [join [string trim $partial_list] { }]"
    }
} else {
    set in [open $wire_rc_file r]
    set wire_rc_lines [lsearch -all -inline -glob [split [read $in] "\n"] "set_wire_rc *"]
    close $in
    if {[llength $wire_rc_lines] == 0} {
        fail "no set_wire_rc in $wire_rc_file"
    }
    foreach line $wire_rc_lines {
        eval $line
    }
    estimate_parasitics -placement
    puts "shift ir: parasitics estimated from placement, so the figures below are estimates"
}

# Read the shift activity
read_vcd -scope shift_tb/dut $activity
report_activity_annotation

# Require activity on nearly every pin
set pins 0
set annotated 0
foreach pin [get_pins -of_objects [get_cells *]] {
    incr pins
    if {[lindex [get_property $pin activity] 2] in {vcd clock}} {
        incr annotated
    }
}
set annotated_pct [expr {$pins > 0 ? 100.0 * $annotated / $pins : 0.0}]
puts [format "shift ir: %d of %d pins (%.1f%%) have activity from %s" $annotated $pins $annotated_pct $activity]
if {$annotated_pct < 95.0} {
    fail "the activity does not cover 95% of the pins, so it was not recorded on this netlist"
}

# Check the activity against the shift clocks
# A tester clock at 100 MHz toggles 2e8 times a second, and each group clock a quarter of that.
set gates [get_pins -quiet u_core/u_test_ctrl/u_group_gate*/*/GCLK]
if {[llength $gates] != 4} {
    fail "found [llength $gates] group clock gate outputs instead of 4"
}
foreach pin $gates {
    set density [lindex [get_property $pin activity] 0]
    puts [format "shift ir: %s toggles %.3g times a second" [get_full_name $pin] $density]
    if {$density < 4.5e7 || $density > 5.5e7} {
        fail "the activity does not follow a 25 MHz group clock at [get_full_name $pin]"
    }
}

# Report the power
report_power
set scene [sta::cmd_scene]
set chip_power 0.0
set core_power 0.0
set pad_cells {}
set core_cells {}
foreach inst [get_cells *] {
    set power [lindex [sta::instance_power $inst $scene] 3]
    set chip_power [expr {$chip_power + $power}]
    if {[string match sg13g2_IOPad* [get_property $inst ref_name]]} {
        lappend pad_cells $inst
    } else {
        lappend core_cells $inst
        set core_power [expr {$core_power + $power}]
    }
}
puts [format "shift ir: shift power %.2f mW, %.2f mW without the pads" [expr {$chip_power * 1e3}] [expr {$core_power * 1e3}]]

# Leave the pads' own current out
# Their Liberty power is mostly drawn from the I/O supply, so their pins are set idle before the grid takes its currents from timing.
set_power_activity -pins [get_pins -of_objects $pad_cells] -activity 0 -duty 0
set pad_power 0.0
foreach inst $pad_cells {
    set pad_power [expr {$pad_power + [lindex [sta::instance_power $inst $scene] 3]}]
}
puts [format "shift ir: pads left at %.3f mW" [expr {$pad_power * 1e3}]]

# Place the sources at the core supply pads
# The pad ring's own rail is not part of the grid model, so each pad feeds the core ring straight inside it, over the pad's width.
proc write_sources {net_name pad_master file_name} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set ring_box ""
    set ring_width 0
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getWireShapeType] ne "RING"} {
                continue
            }
            set width [expr {min([$box getDX], [$box getDY])}]
            set ring_width [expr {max($ring_width, $width)}]
            if {$ring_box eq ""} {
                set ring_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            } else {
                lassign $ring_box x0 y0 x1 y1
                set ring_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                    [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
            }
        }
    }
    if {$ring_box eq ""} {
        fail "net $net_name has no core ring"
    }
    lassign $ring_box ring_x0 ring_y0 ring_x1 ring_y1
    set half [expr {$ring_width / 2}]
    set out [open $file_name w]
    set pads 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $pad_master} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set size [expr {min([$box getDX], [$box getDY])}]
        set die [$block getDieArea]
        set side [lindex [lsort -integer -index 1 [list \
            [list south [expr {$y - [$die yMin]}]] \
            [list north [expr {[$die yMax] - $y}]] \
            [list west [expr {$x - [$die xMin]}]] \
            [list east [expr {[$die xMax] - $x}]]]] 0 0]
        switch $side {
            south { set y [expr {$ring_y0 + $half}] }
            north { set y [expr {$ring_y1 - $half}] }
            west { set x [expr {$ring_x0 + $half}] }
            east { set x [expr {$ring_x1 - $half}] }
        }
        puts $out [format "%.3f, %.3f, %.3f, %.3f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
            [expr {double($size) / $dbu}] [expr {$net_name eq "VDD" ? $::supply_volts : 0.0}]]
        puts [format "shift ir: %s source at %s on the %s side, (%.1f, %.1f) um" $net_name [$inst getName] $side \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        incr pads
    }
    close $out
    if {$pads == 0} {
        fail "no $pad_master pads for $net_name"
    }
}

# Find the worst drop in the solved voltages
# The lowest VDD and highest VSS voltage lie at a cell's supply pin, where the current leaves the grid.
proc worst_drop {net_name file_name} {
    set in [open $file_name r]
    gets $in
    set worst 0.0
    set pins 0
    while {[gets $in line] >= 0} {
        set volts [lindex [split $line ,] end]
        if {![string is double -strict $volts]} {
            close $in
            fail "unparsed line in $file_name: $line"
        }
        set drop [expr {$net_name eq "VSS" ? $volts : $::supply_volts - $volts}]
        set worst [expr {max($worst, $drop)}]
        incr pins
    }
    close $in
    if {$pins == 0} {
        fail "no supply pins in $file_name"
    }
    return $worst
}

# Analyze each rail
# analyze_power_grid takes no scale, and a power set per instance adds to the power from timing, so each instance is given 0.25 times its power on top and a second solve must show exactly 1.25 times the first drop.
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0.0
puts "shift ir: the solver's own Total power lines count only the power set per instance"
set failed 0
foreach {net_name pad_master} {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss} {
    set sources $reports/$net_name.sources.loc
    write_sources $net_name $pad_master $sources

    # Solve at the workload's power
    foreach inst $core_cells {
        set_pdnsim_inst_power -inst [[sta::sta_to_db_inst $inst] getName] -power 0.0
    }
    analyze_power_grid -net $net_name -vsrc $sources -voltage_file $reports/$net_name.plain_voltage.csv
    set plain_drop [worst_drop $net_name $reports/$net_name.plain_voltage.csv]

    # Solve at 1.25 times that power
    foreach inst $core_cells {
        set power [lindex [sta::instance_power $inst $scene] 3]
        set_pdnsim_inst_power -inst [[sta::sta_to_db_inst $inst] getName] -power [expr {($scale - 1.0) * $power}]
    }
    analyze_power_grid -net $net_name -vsrc $sources \
        -voltage_file $reports/$net_name.voltage.csv -error_file $reports/$net_name.errors.rpt
    set drop [worst_drop $net_name $reports/$net_name.voltage.csv]
    if {$plain_drop <= 0.0 || abs($drop / $plain_drop - $scale) > 0.005} {
        fail [format "%s drop went from %.3f to %.3f mV, not by %.2f times" $net_name [expr {$plain_drop * 1e3}] [expr {$drop * 1e3}] $scale]
    }

    # Judge the drop
    set drop_pct [expr {100.0 * $drop / $supply_volts}]
    puts [format "shift ir: %s worst drop %.2f mV, %.3f%% of %.2f V, at %.2f times the shift power (%.2f mV at 1.0)" \
        $net_name [expr {$drop * 1e3}] $drop_pct $supply_volts $scale [expr {$plain_drop * 1e3}]]
    if {$drop_pct > $limit_pct} {
        puts [format "shift ir: %s is over the %.1f%% limit" $net_name $limit_pct]
        set failed 1
    }
}

if {$failed} {
    puts "SHIFT IR FAIL"
    exit 1
}
puts "SHIFT IR PASS"
