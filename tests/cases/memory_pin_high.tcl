# One memory-port pin moved up the east edge to beside the second-level macros, above the halo
# under the row, where the memory-port item of the large-TLB derivative must fail.
set bterm [$block findBTerm {mem_rsp_data[0]}]
if {$bterm eq "NULL"} { error "no pin mem_rsp_data\[0\]" }
set row_bottom [ord::dbu_to_microns [[$block getCoreArea] yMax]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set row_bottom [expr {min($row_bottom, [ord::dbu_to_microns [[$inst getBBox] yMin]])}]
    }
}
set pin [lindex [$bterm getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set height [expr {[$box yMax] - [$box yMin]}]
set left [$box xMin]
set right [$box xMax]
set y [ord::microns_to_dbu [expr {$row_bottom + 2.0}]]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $left $y $right [expr {$y + $height}]
