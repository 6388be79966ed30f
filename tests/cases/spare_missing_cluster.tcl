set cluster spare_band0_0_0

# The corner cluster alone reaches the sites in the core's lower left corner.
set removed 0
foreach inst [$block getInsts] {
    if {[string match ${cluster}_* [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
if {$removed == 0} { error "no cells of $cluster" }
foreach tie {tie_low tie_high} {
    odb::dbNet_destroy [$block findNet ${cluster}_$tie]
}
