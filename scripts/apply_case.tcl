source flow/config.tcl
read_physical
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
source $::env(CASE)

write_def $::env(CASE_DEF)
if {[info exists ::env(CASE_DB)]} { write_db $::env(CASE_DB) }
