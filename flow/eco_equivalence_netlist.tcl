source flow/config.tcl
load_stage 12_final

# The reference of the RTL has no scan outputs, so the netlist for the equivalence check drops them.
set block [ord::get_db_block]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    $port disconnect
    odb::dbBTerm_destroy $port
}
write_verilog -remove_cells [concat $tap_cell $filler_cells] $::env(NETLIST)
