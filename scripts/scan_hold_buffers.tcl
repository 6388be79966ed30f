source flow/config.tcl
set threads 4
set stage $::env(STAGE)
read_views {fast FF}
read_db $results/$stage.odb
set clock_tree_built 1
read_constraints
set spef $results/$stage.spef
if {![file exists $spef]} { error "no extraction $spef" }
read_spef $spef
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc sta_pin {iterm} {
    get_pins [string map {\\ \\\\} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc arrival {iterm} {
    set value [get_property [sta_pin $iterm] arrival_min_rise]
    if {![string is double -strict $value]} { error "no clock arrival at [[$iterm getInst] getName]" }
    return $value
}

# HOLD BUFFERS ON SCAN INPUTS
# Each SI pin behind a hold buffer is followed back through the buffers to the flop whose QN
# launches it. The capture flop's clock against the launch flop's, at FF, is what the wire and the
# buffers must cover.
set out [open $reports/$stage.scan_hold.txt w]
puts $out [format "%-56s %-56s %8s %8s %8s %4s" capture launch capture launch step buffers]
set count 0
set from_ports 0
set steps {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set si [$inst findITerm SI]
    set net [$si getNet]
    if {$net eq "NULL"} continue
    set buffers 0
    set driver ""
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} break
        set source [$driver getInst]
        if {![regexp {^hold\d} [$source getName]]} break
        incr buffers
        set net [[$source findITerm A] getNet]
    }
    if {$buffers == 0 || $driver eq ""} continue
    set launch [$driver getInst]
    if {![string match SDFH* [[$launch getMaster] getName]]} {
        set ports [lmap bterm [[[$launch findITerm A] getNet] getBTerms] {$bterm getName}]
        puts $out [format "%-56s %-56s %8s %8s %8s %4d" [$inst getName] "[$launch getName] ($ports)" - - - $buffers]
        incr from_ports
        continue
    }
    set capture_clock [arrival [$inst findITerm CLK]]
    set launch_clock [arrival [$launch findITerm CLK]]
    set step [expr {$capture_clock - $launch_clock}]
    lappend steps $step
    incr count
    puts $out [format "%-56s %-56s %8.1f %8.1f %8.1f %4d" [$inst getName] [$launch getName] \
                   $capture_clock $launch_clock $step $buffers]
}
close $out
set later [llength [lmap step $steps {expr {$step > 0 ? 1 : [continue]}}]]
puts "scan-hold: [expr {$count + $from_ports}] scan inputs behind hold buffers on $stage, $from_ports behind a scan_in port and $count behind a flop, $later of these clocked later than their launch flop at FF"
