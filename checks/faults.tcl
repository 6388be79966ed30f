source flow/config.tcl
set threads 4
set stage $::env(STAGE)
set fault $::env(FAULT)
file mkdir $::env(FAULT_DIR)/results
load_stage $stage
set block [ord::get_db_block]
set db [ord::get_db]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Scan flop whose QN feeds the given net, through buffers and inverters
proc flop_behind {net} {
    while {1} {
        set inst [[driver_of $net] getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} { return $inst }
        set net [[$inst findITerm A] getNet]
    }
}

switch $fault {
    scan {
        # Chain 5 skips one flop in its middle, whose successor takes its SI from the skipped flop's source.
        set flop [flop_behind [[$block findBTerm "scan_out\[5\]"] getNet]]
        for {set step 0} {$step < 400} {incr step} {
            set flop [flop_behind [[$flop findITerm SI] getNet]]
        }
        set skipped [flop_behind [[$flop findITerm SI] getNet]]
        set bypass [[$skipped findITerm SI] getNet]
        [$flop findITerm SI] disconnect
        [$flop findITerm SI] connect $bypass
        puts "chain 5 skips [$skipped getName]"
        # Taps and fill have no function, and the final database holds fill.
        set no_function {}
        foreach library [[ord::get_db] getLibs] {
            foreach master [$library getMasters] {
                if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend no_function [$master getName] }
            }
        }
        write_verilog -remove_cells [lsort -unique $no_function] $::env(NETLIST)
        exit 0
    }
    skew {
        # Eight buffers in front of one register's clock pin
        set pin [lindex [all_registers -clock_pins] 100]
        set name [get_full_name $pin]
        for {set step 0} {$step < 8} {incr step} {
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] \
                -buffer_name late_clock_$step -net_name late_clock_$step
        }
        puts "eight buffers before $name"
        if {[file exists $results/$stage.spef]} {
            file copy -force $results/$stage.spef $::env(FAULT_DIR)/results/$stage.spef
        }
    }
    vt {
        # Every RVT and LVT standard cell becomes its SLVT twin
        set swapped 0
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {[string match TAPCELL* $master] || ![regexp {^(.*_ASAP7_75t)_(R|L)$} $master -> base]} continue
            set twin [$db findMaster ${base}_SL]
            if {$twin ne "NULL"} {
                $inst swapMaster $twin
                incr swapped
            }
        }
        puts "$swapped cells swapped to SLVT"
    }
    outputs {
        # xlt0_pa[3] leaves through a NAND2 with xlt0_pa[4] instead of its output buffer alone
        set port [$block findBTerm "xlt0_pa\[3\]"]
        set port_net [$port getNet]
        set buffer [[driver_of $port_net] getInst]
        set other [[[driver_of [[$block findBTerm "xlt0_pa\[4\]"] getNet]] getInst] findITerm A]
        set gate [odb::dbInst_create $block [$db findMaster NAND2x1_ASAP7_75t_R] extra_output_gate]
        set inner [odb::dbNet_create $block extra_output_net]
        [$buffer findITerm Y] disconnect
        [$buffer findITerm Y] connect $inner
        [$gate findITerm A] connect $inner
        [$gate findITerm B] connect [$other getNet]
        [$gate findITerm Y] connect $port_net
        $gate setLocation {*}[$buffer getLocation]
        $gate setPlacementStatus PLACED
        puts "xlt0_pa\[3\] now leaves through [$gate getName]"
    }
    default {
        error "unknown fault $fault"
    }
}

connect_supplies
write_db $::env(FAULT_DIR)/results/$stage.odb
