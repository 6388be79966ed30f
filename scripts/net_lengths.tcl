# Half-perimeter length of two net groups of a stage's database, for the band trials: the memory
# port's response bits from their pins, and the second-level TLB macros' read data.
source flow/config.tcl
read_physical
read_db $::env(LENGTH_DB)
set block [ord::get_db_block]

proc half_perimeter {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} { lassign [[$iterm getInst] getLocation] x y }
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} { return 0 }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    expr {[ord::dbu_to_microns [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]}
}

set response {}
foreach bterm [$block getBTerms] {
    if {[string match mem_rsp_data* [$bterm getName]] && [$bterm getNet] ne "NULL"} { lappend response [$bterm getNet] }
}
# The response bits as the pins' first cells pass them on
set response_out {}
foreach net $response {
    foreach iterm [$net getITerms] {
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend response_out [$output getNet] }
        }
    }
}
set response_out [lsort -unique $response_out]

set read_data {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    foreach iterm [$inst getITerms] {
        if {[string match rd_out* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} { lappend read_data [$iterm getNet] }
    }
}
foreach {name nets} [list response $response "response on" $response_out "l2 read" $read_data] {
    if {[llength $nets] == 0} { error "no nets in group $name" }
    set total 0.0
    foreach net $nets { set total [expr {$total + [half_perimeter $net]}] }
    puts [format "length %-11s %4d nets, %9.1f um half-perimeter, %.1f um a net" $name [llength $nets] $total [expr {$total / [llength $nets]}]]
}
