set inst [$block findInst spare_band2_4_1_NOR2xp33_0]
set neighbour [$block findNet spare_band2_5_1_tie_low]
if {$inst eq "NULL" || $neighbour eq "NULL"} { error "no spare NOR2xp33 or no neighbouring tie" }

# The input moves to the next cluster's low tie, which holds it low just the same.
set pin [$inst findITerm B]
$pin disconnect
$pin connect $neighbour
