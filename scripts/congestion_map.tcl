# Global-route congestion of a stage's placement as usage by gcell, with the port bands' edges, for
# the record. The picture tool reads the stage's DEF and routes it again with the flow's layers and
# capacity, since the layout tool keeps no grid usage in its database. Its router is not the flow's,
# so its figures are read beside the flow's log, not in place of it.
source flow/config.tcl
read_physical
read_def $::env(CONGESTION_DEF)

# PORT BANDS
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set l2_bottom [ord::dbu_to_microns [$core yMax]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set l2_bottom [expr {min($l2_bottom, [ord::dbu_to_microns [[$inst getBBox] yMin]])}]
    }
}
set hung_bottom {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[ord::dbu_to_microns [$box yMax]] < $l2_bottom} {
        set bottom [ord::dbu_to_microns [$box yMin]]
        set hung_bottom [expr {$hung_bottom eq "" ? $bottom : min($hung_bottom, $bottom)}]
    }
}
if {$macro_row eq "base"} {
    set top [expr {$l2_bottom - $row_band}]
} else {
    set top [port_band_top $l2_bottom $hung_bottom]
}
set height [expr {($top - $core_bottom) / 4.0}]
set out [open $::env(CONGESTION_CSV).bands w]
puts $out [join [lmap index {0 1 2 3 4} {format %.3f [expr {$core_bottom + $index * $height}]}] ,]
close $out

# ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_iterations 100 -allow_congestion
gui::dump_heatmap Routing $::env(CONGESTION_CSV)
