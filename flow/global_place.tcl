source flow/config.tcl
load_stage 4_pdn

# Timing-driven placement weights nets by slack but keeps none of its own trial repairs. Kept, they
# were 3,965 buffers and inverters chosen under ideal clocks (769 of them on scan_en), and the
# repairs behind the tree did without all but a few of them.
# PORT REGIONS
# Where port_regions is set, each port's cells stay in their own pins' band during global
# placement, and the regions go before the stage is saved, so that later stages see none. A
# port holds to its band only by its pin nets, and the netlist can pull one port over another's.
set regions {}
if {[info exists port_regions] && $port_regions} {
    source flow/port_cells.tcl
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set cells [port_cells $block]
    for {set p 0} {$p < 4} {incr p} {
        set bottom [port_band_bottom $p]
        set top [expr {$bottom + $port_band_height}]
        set region [odb::dbRegion_create $block port${p}_band]
        odb::dbBox_create $region [$core xMin] [ord::microns_to_dbu $bottom] [$core xMax] [ord::microns_to_dbu $top]
        set area 0.0
        foreach inst [dict get $cells $p] {
            $region addInst $inst
            set master [$inst getMaster]
            set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        }
        puts "port $p: [llength [dict get $cells $p]] cells, [format %.0f $area] um2, held in [format %.1f $bottom] to [format %.1f $top] um"
        lappend regions $region
    }
}

global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

foreach region $regions {
    foreach inst [$region getRegionInsts] {
        $region removeInst $inst
    }
    odb::dbRegion_destroy $region
}

save_stage 5_global_place
