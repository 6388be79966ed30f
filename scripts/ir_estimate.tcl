source flow/config.tcl
read_physical
read_libraries TT
read_db $results/12_final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $results/12_final.spef
set out $reports/ir_estimate.txt

# ACTIVITY
# Vectorless stand-in for the virus, which toggles every port address bit each cycle: the inputs
# switch every cycle and the logic at a fifth of the clock.
set_power_activity -input -activity 1.0
set_power_activity -global -activity 0.2
report_power > $out

# MACRO POWER
# The SRAM views give power that the specification replaces, so each macro draws the limits' figure.
set source [open $::env(SIGNOFF_LIMITS)]
set limits [read $source]
close $source
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] && [regexp "\n$master = (\[0-9.\]+)" $limits -> milliwatts]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$milliwatts / 1000.0}]
    }
}

# TOP LAYERS
# The platform gives M8 and M9 no resistance. They get the sign-off's 0.401 ohm a square, which at
# their 40 nm width is 10 ohm/um.
set_layer_rc -layer M8 -resistance 1.0025e-2
set_layer_rc -layer M9 -resistance 1.0025e-2

# SOURCES
# The bump strap points of the sign-off configuration, one source file for each net.
set source [open $::env(SIGNOFF_CONFIG)]
set text [read $source]
close $source
foreach {net volts} [list VDD 0.7 VSS 0.0] {
    regexp "sources\\.$net = \\\[(.*?)\\n\\\]" $text -> list
    set vsrc $reports/ir_$net.vsrc
    set file [open $vsrc w]
    foreach {match x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $list] {
        puts $file "$x, $y, 1.6, $volts"
    }
    close $file
    set_pdnsim_net_voltage -net $net -voltage $volts
    with_output_to_variable text_out [list analyze_power_grid -net $net -vsrc $vsrc -voltage_file $reports/ir_$net.voltage.csv]
    set report [open $out a]
    puts $report $text_out
    close $report
}
