set spare [$block findInst spare_band3_4_1_SDFHx1_0]
if {$spare eq "NULL"} { error "no spare flop" }
set flop NULL
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]
        && [[$inst findITerm SI] getNet] ne "NULL"} {
        set flop $inst
        break
    }
}
if {$flop eq "NULL"} { error "no stitched functional flop" }

# The spare goes into the chain just ahead of the functional flop. Its scan input leaves the tie
# and its output gains a load on the way, so the input and output items fail as well.
set chain_net [[$flop findITerm SI] getNet]
set stitch [odb::dbNet_create $block case_spare_stitch]
[$flop findITerm SI] disconnect
[$flop findITerm SI] connect $stitch
[$spare findITerm SI] disconnect
[$spare findITerm SI] connect $chain_net
[$spare findITerm QN] connect $stitch
