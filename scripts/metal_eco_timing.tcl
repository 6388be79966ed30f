# Slack of the paths that a metal-only ECO changed, read by the layout tool on the ECO's final
# database: at every pin that the mapping rewires, at the data and scan inputs of each spare flop
# that it uses, and from those flops.
source flow/config.tcl
load_clocked_stage 12_final
read_spef $results/12_final.spef

set file [open $::env(ECO_SPARES)]
set mapping [join [lmap line [split [read $file] \n] {
    if {[string match #* [string trim $line]]} continue
    set line
}] \n]
close $file
proc pin_name {inst pin} { string cat [string map {[ \\[ ] \\]} $inst] / $pin }
set endpoints {}
set flops {}
dict for {inst pins} [dict get $mapping rewire] {
    foreach pin [dict keys $pins] { lappend endpoints [pin_name $inst $pin] }
}
dict for {inst pins} [dict get $mapping cells] {
    if {[string match *_SDFHx1_* $inst]} {
        lappend endpoints [pin_name $inst D] [pin_name $inst SI]
        lappend flops $inst
    }
}

set out [open $reports/metal_eco_timing.txt w]
proc slack_line {out label paths} {
    set path [lindex $paths 0]
    if {$path eq ""} {
        puts $out [format "%-52s unconstrained" $label]
    } else {
        puts $out [format "%-52s %8.2f ps  %s to %s" $label [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
foreach pin $endpoints {
    foreach {corner side} {slow max fast min} {
        slack_line $out "$pin $corner $side" [find_timing_paths -to [get_pins $pin] -path_delay $side -corner $corner]
    }
}
foreach flop $flops {
    foreach {corner side} {slow max fast min} {
        slack_line $out "from $flop $corner $side" \
            [find_timing_paths -from [get_pins [pin_name $flop CLK]] -path_delay $side -corner $corner]
    }
}
close $out
