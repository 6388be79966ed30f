set inst [$block findInst spare_channel1_0_0_NOR2xp33_0]
set port [$block findBTerm rst_n]
if {$inst eq "NULL" || $port eq "NULL"} { error "no spare NOR2xp33 or no port rst_n" }

# The input goes to a logic net, as in a start that already holds a change.
set pin [$inst findITerm A]
$pin disconnect
$pin connect [$port getNet]
