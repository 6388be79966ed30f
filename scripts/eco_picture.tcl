set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_128x64 fakeregfile_32x46 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]

# CELLS OF THE ECO
# A functional ECO's change list names its added registers and cells; a metal-only ECO's spare
# mapping (comments allowed) names the spares that it uses and the base cells that it rewires,
# and only the nets that it names are drawn. Both are Tcl dicts, with names as the database has them.
set file [open $::env(ECO_CHANGES)]
set changes [join [lmap line [split [read $file] \n] {
    if {[string match #* [string trim $line]]} continue
    set line
}] \n]
close $file
proc find_cell {block name} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} { set inst [$block findInst $name] }
    if {$inst eq "NULL"} {
        puts "eco picture: $name is not in the layout"
        exit 1
    }
    return $inst
}
set cells {}
set drawn {}
if {![catch {dict get $changes cells}] && ![catch {dict get $changes rewire}]} {
    foreach key {cells rewire} {
        dict for {name pins} [dict get $changes $key] {
            lappend cells [find_cell $block $name]
            foreach net [dict values $pins] { dict set drawn $net 1 }
        }
    }
} elseif {![catch {dict get $changes registers_added}] && ![catch {dict get $changes cells_added}]} {
    foreach key {registers_added cells_added} {
        foreach entry [dict get $changes $key] {
            lappend cells [find_cell $block [dict get $entry name]]
        }
    }
} else {
    puts "eco picture: $::env(ECO_CHANGES) is neither a change list nor a spare mapping"
    exit 1
}
puts "eco picture: [llength $cells] cells"

# The window holds every new cell with a margin, and the rest of the die is left out.
set margin [ord::microns_to_dbu 12]
set box [[lindex $cells 0] getBBox]
set x0 [$box xMin]
set y0 [$box yMin]
set x1 [$box xMax]
set y1 [$box yMax]
foreach inst $cells {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
}
set die [$block getDieArea]
set x0 [expr {max([$die xMin], $x0 - $margin)}]
set y0 [expr {max([$die yMin], $y0 - $margin)}]
set x1 [expr {min([$die xMax], $x1 + $margin)}]
set y1 [expr {min([$die yMax], $y1 + $margin)}]

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
# Cells only, with the new ones highlighted and their nets drawn on every layer
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
foreach inst $cells {
    select -type Inst -name [$inst getName] -highlight 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ([dict size $drawn] == 0 || [dict exists $drawn [$net getName]])} {
            select -type Net -name [$net getName] -highlight 1
        }
    }
}
gui::fit
save_image -area [lmap value [list $x0 $y0 $x1 $y1] {ord::dbu_to_microns $value}] \
    -width $::env(PICTURE_WIDTH) $::env(PICTURE)
exit
