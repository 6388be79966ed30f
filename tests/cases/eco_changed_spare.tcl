set inst [$block findInst spare_channel1_0_0_NOR2xp33_0]
set taken [$block findNet _041212_]
if {$inst eq "NULL" || $taken eq "NULL"} { error "no spare NOR2xp33 or no net _041212_" }

# The input goes to the net that the mapping gives it, as in a start that already holds the change.
set pin [$inst findITerm A]
$pin disconnect
$pin connect $taken
