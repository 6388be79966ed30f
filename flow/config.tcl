# DESIGN
set design spindletree_mmu
set flow_dir $::env(FLOW_DIR)
set results $flow_dir/results
set reports $flow_dir/reports
file mkdir $results $reports
# Runs repeat exactly at a set thread count, which make passes (8 but in CI's lanes).
set threads 8
if {[info exists ::env(LAYOUT_THREADS)]} {
    set threads $::env(LAYOUT_THREADS)
}

# PLATFORM
set platform $::env(PLATFORM_DIR)
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set macros {fakeram_256x128 fakeram7_128x64 fakeregfile_32x46 fakeregfile_64x64}
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* *DFFHQx4* *DFFLQ* *DFFASRHQN* *DHLx* *DLLx*}
# The kit's delay cells, free for hold repair alone. Left free for every repair, 4,560 of them
# became plain buffers.
set hold_cells {*/HB*_ASAP7_75t_*}

# FLOORPLAN
# The core holds the expected placed cell area plus the macros at 48% utilization, 1.3 times as
# tall as wide. The placed area is the synthesized area grown by scan, clock tree and repair, as
# the last routed run measured it.
set placed_cell_area 10632.0
set macro_area 7735.0
set utilization 0.48
set aspect 1.3
set core_margin 1.08
set macro_halo 1.0
set stack_gap 1.0
set min_channel 16.0                      ;# 14 um of rows between two halos
set row_band 14.0
# Port bands: see port_band_top
set port_bands notched
set site_width 0.054
set row_height 0.27

# The macro row along the north edge: in the base, four second-level macros, the two walk-cache
# stacks and the register column with four channels between them.
set macro_row base
set row_masters {fakeram_256x128 4 fakeram7_128x64 2 fakeregfile_64x64 1}
set row_channels 4

# The core's width and height. A small cell area can leave the core no narrower than the macro row
# with its channels. The height keeps the aspect either way.
proc planned_core {} {
    global placed_cell_area macro_area utilization aspect min_channel site_width row_height
    global row_masters row_channels
    set width [expr {sqrt(($placed_cell_area + $macro_area) / $utilization / $aspect)}]
    set row 0.0
    foreach {master count} $row_masters {
        set row [expr {$row + $count * [ord::dbu_to_microns [[[ord::get_db] findMaster $master] getWidth]]}]
    }
    set width [expr {round($width / $site_width) * $site_width}]
    set narrowest [expr {ceil(($row + $row_channels * $min_channel) / $site_width - 1e-6) * $site_width}]
    set width [expr {max($width, $narrowest)}]
    set height [expr {round($width * $aspect / $row_height) * $row_height}]
    # A derivative's slot caps the die; the core then narrows a site at a time until the die fits.
    if {[info exists ::die_area_max]} {
        global core_margin
        while {($width + 2 * $core_margin) * ($height + 2 * $core_margin) > $::die_area_max && $width > $narrowest} {
            set width [expr {$width - $site_width}]
            set height [expr {round($width * $aspect / $row_height) * $row_height}]
        }
    }
    list $width $height
}

# The top of the four port bands, which share the rows below it equally, port 0 southmost. Under
# the macro row the row band keeps 14 um of rows. Macros hung below the row (hung_bottom, their
# lowest edge, empty when there are none) either end the bands under their halos (whole) or stand
# in the top band as a notch (notched). Bands of a set height (fixed) leave rows above them.
proc port_band_top {row_bottom hung_bottom} {
    if {$::port_bands eq "fixed"} {
        return [expr {$::core_margin + 4 * $::port_band_height}]
    }
    if {$::port_bands eq "whole" && $hung_bottom ne ""} {
        return [expr {$hung_bottom - $::macro_halo}]
    }
    return [expr {$row_bottom - $::row_band}]
}

# The bottom of port p's band, for bands of a set height.
proc port_band_bottom {port} {
    expr {$::core_margin + $port * $::port_band_height}
}

# The memory port's pins on the east edge start at mid-height, or above the top port band where
# that ends higher, so that they never share a stretch of edge with the translation pins. Under
# bands of a set height they start at the top band.
proc memory_port_bottom {core_bottom core_top band_top} {
    set middle [expr {($core_bottom + $core_top) / 2.0}]
    if {$::macro_row eq "base"} {
        return $middle
    }
    if {$::port_bands eq "fixed"} {
        return $band_top
    }
    return [expr {max($middle, $band_top)}]
}

# POWER GRID
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 10.8
set m7_width 0.544
set m7_pitch 10.8
set m8_width 2.0
set m8_pitch 10.0
set m9_width 2.0
set m9_pitch 10.0
set bump_pitch 50.0

# Register-file and walk-cache straps
set macro_m5_pitch 2.16
set macro_m6_width 0.288
set macro_m6_pitch 4.32
set macro_m7_pitch 4.32

# ROUTING LAYERS
# Signals stay on M7 and below, so that M8 and M9 carry only the power mesh.
set signal_layers M2-M7
set clock_layers M4-M7

# ROUTING
# The platform's capacity cut on every signal layer, and its rules for extraction.
set routing_adjustment 0.25
set rc_rules $platform/rcx_patterns.rules

# ECO
# The routed hold margin is the flow's own 5 ps plus the largest gap seen between the layout tool
# and sign-off at FF (4.2 ps on release 1.3's worst hold end, a second-level TLB macro's write
# data), so that sign-off still reads the 5 ps that the flow aims at.
set eco_rounds 3
set eco_setup_margin 5
set eco_hold_margin 10

# AREA RECOVERY
# The base's outline is held to at most 48% utilization at its locked largest die. The routed ECO
# may give setup slack above the recovery margin back for area: on the revision 1.4 netlist at
# 1 GHz this took 85 um2 off (48.04% to 47.82%) for 7 ps of the 41.7 ps of setup slack in the layout
# timer. The 30 ps margin keeps 3% of the 1 GHz period in hand. The derivatives' windows are two-sided
# and were sized from their unrecovered areas, so their settings turn it off.
set eco_recover_area 1
set eco_recover_margin 30

# TEST-PIN NETS
# Ports that the constraints hold by case analysis in every mode. The routed limit stage
# (flow/eco_electrical.tcl) frees them to judge slew and capacitance on their nets.
set test_case_ports {test_mode}

# FILL
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# PLACEMENT
set place_density 0.62
set tap_distance 25

# SCAN
set scan_chains 16
set scan_exclude {u_core_reset.* u_axi_reset.*}

# CLOCK TREE
# M5 wire for the tree estimate, and LVT buffers, keep the insertion delay near 300 ps. The slew
# aim at SS leaves the 60 ps limit at the typical corner in hand. BUFx4 is left out: on routed
# wires one BUFx4 branch came 88.5 ps and put a register 84 ps after the earliest sink.
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 40
set clock_max_slew 50

# REPAIR
# The SDC's 8 ps of hold uncertainty is the block's own margin. The flow's margin covers only the
# drift of hold slack up to the routed ECO, measured endpoint by endpoint on release 1.0's layout:
# from the tree to global route 1% of the endpoints near the margin lost more than 3.4 ps, and
# from global route to the routed wires 1% lost more than 3.8 ps. The ECO mends the few that drift
# further, and its margin covers sign-off, which read hold 1.9 to 3.0 ps below the layout timer.
set setup_margin 20
set hold_margin 4

# Setup repair sizes cells, swaps their threshold voltage and rebuilds cones of logic, and adds no
# buffers. At 1 GHz its buffering step added about 1,550 buffers after the tree and took the placed
# cells over 66,000, while the other moves alone closed the same ends. SLVT is held back for the
# ends that RVT and LVT cannot close.
set setup_moves {size swap vt_swap remap}
set slvt_cells {*_ASAP7_75t_SL}

proc repair_setup {{scope all}} {
    set ::setup_repair_scope $scope
    set ::setup_repair_options {}
    run_hook setup_repair_options
    set_dont_use [get_lib_cells $::slvt_cells]
    repair_timing -setup -setup_margin $::setup_margin -sequence $::setup_moves {*}$::setup_repair_options
    unset_dont_use [get_lib_cells $::slvt_cells]
    set_dont_use $::dont_use
    repair_timing -setup -setup_margin $::setup_margin -sequence $::setup_moves {*}$::setup_repair_options
}

# TIMING
# The layout is built with the 1 GHz grade's function-mode constraints (make passes them).
set flow_sdc constraints/func_1ghz.sdc
if {[info exists ::env(FLOW_SDC)]} {
    set flow_sdc $::env(FLOW_SDC)
}

proc read_physical {} {
    global platform tech_lef macros threads
    set_thread_count $threads
    read_lef $tech_lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macros {
        read_lef $platform/lef/$macro.lef
    }
}

# CORNERS
# From the clock tree on, each session holds the slow corner for setup and the fast one for hold.
# The SRAM and register-file views are typical only and serve both.
set corners {slow SS fast FF}

proc read_libraries {stem args} {
    global platform macros
    set libraries $platform/lib/NLDM
    foreach vt {RVT LVT SLVT} {
        foreach file [list INVBUF_${vt}_${stem}_nldm_220122.lib.gz SIMPLE_${vt}_${stem}_nldm_211120.lib.gz \
                          AO_${vt}_${stem}_nldm_211120.lib.gz OA_${vt}_${stem}_nldm_211120.lib.gz SEQ_${vt}_${stem}_nldm_220123.lib] {
            read_liberty {*}$args $libraries/asap7sc7p5t_$file
        }
    }
    foreach macro $macros {
        read_liberty {*}$args $libraries/$macro.lib
    }
}

proc read_views {{corner_list {}}} {
    read_physical
    if {[llength $corner_list] == 0} {
        read_libraries SS
        return
    }
    define_corners {*}[dict keys $corner_list]
    dict for {corner stem} $corner_list {
        read_libraries $stem -corner $corner
    }
}

# The flow times scan_en free so that later repairs see the shift paths as well as the functional
# ones. It then needs an arrival, or every scan enable pin is an unconstrained endpoint. Its early
# arrival is the shift constraints' 0 from the mean clock arrival: counted from the clock pin, it
# missed hold at 3,893 scan enable pins, and hold repair padded them.
# Its late arrival is 0: scan_en is held low in function mode, and its only setup check is in
# shift mode, at 10 ns with 3 ns outside. Against the 1 GHz clock the scan inputs' 560 ps made
# 4,892 scan enable pins of the first trial's 6,055 failing endpoints, and repair after the tree
# inserted 5,226 buffers there, against 1,716 with a late arrival of 0.
proc read_constraints {} {
    global flow_sdc platform
    read_sdc $flow_sdc
    unset_case_analysis [get_ports scan_en]
    set core [at_mean_arrival clk]
    set_input_delay {*}$core -max 0 [get_ports scan_en]
    set_input_delay {*}$core -min 0 [get_ports scan_en]
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    set_dont_use $::dont_use
}

# Tie cells and buffers that netlist edits leave without loads. Spare cells are marked and stay.
proc remove_dangling {block} {
    set removed 1
    while {$removed} {
        set removed 0
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {![regexp {^(TIE|BUF)} $master] || [$inst isDoNotTouch]} continue
            set loaded 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    set net [$iterm getNet]
                    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} { set loaded 1 }
                }
            }
            if {!$loaded} {
                odb::dbInst_destroy $inst
                set removed 1
            }
        }
    }
}

# Steps that only the layout tool in use provides come in by hook, from the folder that the make
# include names. Without a hook the step is left out.
proc run_hook {name} {
    if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
        uplevel #0 [list source $::env(FLOW_HOOKS)/$name.tcl]
    }
}

proc load_stage {name} {
    read_views
    read_db $::results/$name.odb
    read_constraints
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Behind the tree the port delays count from the registers' mean clock arrival, which the
# constraints find only once clock_tree_built is set.
proc load_clocked_stage {name} {
    read_views $::corners
    read_db $::results/$name.odb
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Cells that a step adds need their supply pins joined before the database is written.
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
}

# Slack by corner, area and limits at the end of each stage behind the tree
proc report_stage {name} {
    set out [open $::reports/$name.summary.txt w]
    foreach corner [dict keys $::corners] {
        foreach side {max min} {
            with_output_to_variable text [list report_checks -path_delay $side -corner $corner -format slack_only]
            puts $out "$corner $side"
            puts $out "[string trimright $text]\n"
        }
    }
    foreach command {{report_tns} {report_tns -min} {report_design_area} {report_clock_skew -digits 1}
                     {report_check_types -max_slew -max_capacitance -max_fanout -violators}} {
        with_output_to_variable text $command
        puts $out [string trimright $text]
    }
    close $out
    report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} -digits 1 > $::reports/$name.setup.txt
    report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $::reports/$name.hold.txt
}

# Hold repair with the delay cells. Options that only the layout tool in use has come by hook.
proc repair_hold {} {
    set ::hold_repair_options {}
    run_hook hold_repair_options
    unset_dont_use [get_lib_cells $::hold_cells]
    repair_timing -hold -hold_margin $::hold_margin {*}$::hold_repair_options
    set_dont_use [get_lib_cells $::hold_cells]
}

proc save_stage {name} {
    connect_supplies
    write_db $::results/$name.odb
    write_def $::results/$name.def
}

# PHYSICAL DERIVATIVE
# A derivative of the same netlist in another outline takes the settings above from a file of its
# own, which the make rules name for every stage, check and view of its build folder.
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
}
