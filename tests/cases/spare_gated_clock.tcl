set spare [$block findInst spare_band2_1_0_SDFHx1_0]
if {$spare eq "NULL"} { error "no spare flop" }
set gated NULL
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
        set gated [[$inst findITerm GCLK] getNet]
        break
    }
}
if {$gated eq "NULL"} { error "no clock gate with an output net" }

set pin [$spare findITerm CLK]
$pin disconnect
$pin connect $gated
