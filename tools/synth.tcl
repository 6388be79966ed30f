set top $::env(DESIGN)
set out $::env(SYNTH_DIR)
set libraries $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out

# LIBRARIES
# Standard cells come first because the first file sets the units (ps, fF).
foreach vt {RVT LVT SLVT} {
    foreach file [list INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                      AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib] {
        read_liberty $libraries/asap7sc7p5t_$file
    }
}
foreach macro $::env(MACROS) {
    read_liberty $libraries/$macro.lib
}

# CELL CHOICE
# DFFHQx4 has no scan twin and the flops with asynchronous controls have none at all, so every
# register must land on a DFFHQN that the scan swap can replace. Latches are barred as well, and
# the scan flops come in after the floorplan.
set_dont_use [concat $::env(DONT_USE) {*DFFHQx4* *DFFLQ* *DFFASRHQN* *SDF* *DHLx* *DLLx*}]

# SOURCES
set parameters {}
foreach setting $::env(PARAMETERS) {
    lappend parameters -parameter $setting
}
read_rtl -top $top {*}$parameters {*}$::env(RTL_FILES)

# REGISTERS
# Registers keep their names, polarity and count so that the netlist can be proved register by
# register against the RTL. This costs about 5% more cells than free optimisation.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# CLOCK GATES
# Eight bits a gate: against four, 503 fewer gates and 1.2 mW less virus power, because the smaller
# tree behind the gates saves more than the flops that lose their gate spend.
if {$::env(CLOCK_GATING)} {
    set_clock_gating -cells $::env(CLOCK_GATE_CELL) -min_bits 8
}

# BUILD
set_thread_count $::env(THREADS)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)
synthesize -stages $out/stages

# RESULTS
write_hints $out/hints
write_netlist $out/$top.v
report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
