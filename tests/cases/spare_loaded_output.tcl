set spare [$block findInst spare_rowband_3_0_INVx1_0]
if {$spare eq "NULL"} { error "no spare INVx1" }
set load NULL
foreach inst [$block getInsts] {
    if {[string match NAND2* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        set load [$inst findITerm A]
        break
    }
}
if {$load eq "NULL"} { error "no functional NAND2" }

# The spare inverter takes over one input of a functional gate.
set net [odb::dbNet_create $block case_spare_load]
[$spare findITerm Y] connect $net
$load disconnect
$load connect $net
