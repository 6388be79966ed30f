set inst [$block findInst spare_band1_2_0_NAND2xp5_1]
set master [[ord::get_db] findMaster NAND2xp33_ASAP7_75t_R]
if {$inst eq "NULL" || $master eq "NULL"} { error "no spare NAND2xp5 or no NAND2xp33" }

# NAND2xp33 has the pins and width of NAND2xp5, so only the master is wrong.
if {![$inst swapMaster $master]} { error "[$inst getName] kept its master" }
