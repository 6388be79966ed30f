# One second-level macro more, placed at the core's corner, adds 1,404 um2 and lifts a
# derivative's utilization over its ceiling (60.5% in the compact, 48.5% in the large-TLB one).
set master [[ord::get_db] findMaster fakeram_256x128]
set inst [odb::dbInst_create $block $master case_extra_macro]
$inst setLocation 0 0
$inst setPlacementStatus PLACED
