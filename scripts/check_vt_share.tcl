source flow/config.tcl
set threads 4
read_physical
read_db $results/$::env(STAGE).odb
set block [ord::get_db_block]

# CELL COUNT
# Taps, fill and decaps carry no logic and are left out, so the share is of the cells that switch.
set limit 32.0
set cells 0
set by_vt [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
        puts "cell [$inst getName] of unknown threshold: $master"
        exit 1
    }
    dict incr by_vt $vt
    incr cells
}
if {$cells == 0} {
    puts "vt-share: no standard cells in $::env(STAGE): FAIL"
    exit 1
}

set share [expr {100.0 * [dict get $by_vt SL] / $cells}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "vt-share: %d SLVT of %d standard cells (%.1f%%; LVT %d, RVT %d) on %s, limit %.0f%%: %s" \
    [dict get $by_vt SL] $cells $share [dict get $by_vt L] [dict get $by_vt R] $::env(STAGE) $limit $verdict]
if {$verdict ne "PASS"} { exit 1 }
