# FUNCTION MODE AT 850 MHZ
# The specification's function mode: core clock at 850 MHz, register-port clock at 425 MHz.
# constraints/func_1ghz.sdc is the same mode at the 1 GHz grade, with which the layout is built.

# CORE CLOCK
create_clock -name clk -period 1176 [get_ports clk]

# REGISTER-PORT CLOCK
# The gate passes every other core pulse, so the generated clock rises on core edges 1 and 5
# and falls on edge 2. clk_axi_en alternating is what makes this waveform true.
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} \
    [get_pins u_axi_clock_gate.u_gate/GCLK]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Function mode: the scan flops load their functional data.
set_case_analysis 0 [get_ports scan_en]
# Function mode: the reset synchronizers are in use, not bypassed.
set_case_analysis 0 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM and register-file views are typical only.
set typical_only [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# LOADS AND DRIVERS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_load 3 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_port [at_mean_arrival axi_clk]

# WEST REQUESTS AND RETURNS
set west_in [get_ports {req*_valid req*_va* req*_asid* req*_tag* req*_write req*_user}]
set west_out [get_ports {req*_ready ret*_valid ret*_tag* ret*_retry ret*_cause*}]
set_input_delay {*}$core -max 560 $west_in
set_input_delay {*}$core -min 0 $west_in
set_output_delay {*}$core -max 470 $west_out
set_output_delay {*}$core -min 0 $west_out

# EAST TRANSLATIONS
set east_in [get_ports {xlt*_ready}]
set east_out [get_ports {xlt*_valid xlt*_pa* xlt*_tag* xlt*_write}]
set_input_delay {*}$core -max 520 $east_in
set_input_delay {*}$core -min 0 $east_in
set_output_delay {*}$core -max 470 $east_out
set_output_delay {*}$core -min 0 $east_out

# EAST MEMORY PORT
set memory_in [get_ports {mem_req_ready mem_rsp_valid mem_rsp_id* mem_rsp_data*}]
set memory_out [get_ports {mem_req_valid mem_req_addr* mem_req_cas mem_req_id* mem_req_compare* mem_req_swap* mem_rsp_ready}]
set_input_delay {*}$core -max 520 $memory_in
set_input_delay {*}$core -min 0 $memory_in
set_output_delay {*}$core -max 450 $memory_out
set_output_delay {*}$core -min 0 $memory_out

# NORTH REGISTER PORT AND INTERRUPT
set axi_in [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set axi_out [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp* irq_fault}]
set_input_delay {*}$register_port -max 1060 $axi_in
set_input_delay {*}$register_port -min 0 $axi_in
set_output_delay {*}$register_port -max 1060 $axi_out
set_output_delay {*}$register_port -min 0 $axi_out

# REGISTER-PORT CLOCK ENABLE
# clk_axi_en is a core input that goes straight to the gate's enable, so its only checks are the
# gate's setup and hold.
set_input_delay {*}$core -max 560 [get_ports clk_axi_en]
set_input_delay {*}$core -min 0 [get_ports clk_axi_en]

# RESETS
# Both reset pins are asynchronous and enter two-flop synchronizers. Bound the pin-to-first-stage
# wire to one core period and drop hold, which a synchronizer does not need. The test_mode bypass
# behind the synchronizers is held off in this mode, so no other path from these pins is timed.
set first_stages [get_pins {u_core_reset.first*/D u_axi_reset.first*/D}]
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n rst_axi_n}] -to $first_stages
set_false_path -hold -from [get_ports {rst_n rst_axi_n}] -to $first_stages

# TEST PINS
set_input_delay {*}$core -max 560 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 470 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
