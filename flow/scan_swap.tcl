source flow/config.tcl
load_stage 2_floorplan

set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# SCAN FLOPS
# Each DFFHQN becomes the SDFH of the same drive, under the same name, so that the registers still
# pair with the RTL. SI stays open until the chains are stitched after global placement.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} continue
    set name [$inst getName]
    set excluded 0
    foreach pattern $scan_exclude {
        if {[string match $pattern $name]} { set excluded 1 }
    }
    if {$excluded} {
        lappend kept $name
        continue
    }
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan flops: $swapped, left out: [llength $kept] ([join $kept {, }])"

# CLOCK GATES
# Gates inferred by synthesis have their test enable tied off, and every gate must open in shift mode.
foreach inst [$block getInsts] {
    if {![string match ICGx* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net ne "NULL" && [$net getName] eq "scan_en"} continue
    $test_enable disconnect
    $test_enable connect $scan_enable
}

remove_dangling $block

save_stage 3_scan
