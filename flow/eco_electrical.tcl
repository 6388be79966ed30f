source flow/config.tcl

# TEST-PIN NETS
# The constraints hold test_mode by case analysis in every mode (0 in function mode, 1 in shift), so
# the timer gives the nets behind it no slew, and no repair before this stage sees them. A tester
# still switches test_mode, and sign-off judges slew and capacitance on every net. This stage reads
# the routed database with test_mode free (it has no input delay, so no path from it is timed),
# and where a limit is broken it repairs the limits on the extracted wires and routes the touched
# nets. Where none is broken it saves the database as it was read.
set routed_stage 11_eco
if {[info exists ::env(ROUTED_STAGE)] && $::env(ROUTED_STAGE) ne ""} {
    set routed_stage $::env(ROUTED_STAGE)
}
load_clocked_stage $routed_stage
read_spef $results/$routed_stage.spef
set free_ports [get_ports $test_case_ports]
if {[llength $free_ports] != [llength $test_case_ports]} {
    error "eco_electrical: not every port of {$test_case_ports} exists"
}
unset_case_analysis $free_ports

proc limit_violators {} {
    set count 0
    foreach check {-max_slew -max_capacitance} {
        with_output_to_variable text [list report_check_types $check -violators -digits 1]
        puts [string trimright $text]
        incr count [regexp -all {\(VIOLATED\)} $text]
    }
    return $count
}

set before [limit_violators]
puts "eco_electrical: $before pins over a slew or capacitance limit with {$test_case_ports} free"
if {$before > 0} {
    run_hook eco_electrical_repair
    extract_parasitics -ext_model_file $rc_rules
    write_spef $results/11_eco_electrical.spef
    read_spef $results/11_eco_electrical.spef
    set after [limit_violators]
    puts "eco_electrical: $after pins over a limit after the repair"
    if {$after > 0} {
        error "eco_electrical: $after pins still over a slew or capacitance limit"
    }
} else {
    file copy -force $results/$routed_stage.spef $results/11_eco_electrical.spef
}

# The stage's reports time the modes' own constraints again, with test_mode held.
read_constraints
set_propagated_clock [all_clocks]
read_spef $results/11_eco_electrical.spef
report_stage 11_eco_electrical
save_stage 11_eco_electrical
