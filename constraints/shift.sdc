# SHIFT CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Shift mode: the reset pins drive the internal resets past the synchronizers.
set_case_analysis 1 [get_ports test_mode]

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

# SCAN CHAINS
set_input_delay {*}$core -max 3000 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 3000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# FUNCTIONAL PORTS
# The tester holds these while the chains shift. They get the same window as the scan pins so that
# their registers stay timed in this mode too.
set held_in [get_ports {req*_valid req*_va* req*_asid* req*_tag* req*_write req*_user xlt*_ready mem_req_ready mem_rsp_valid mem_rsp_id* mem_rsp_data* axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready clk_axi_en}]
set held_out [get_ports {req*_ready ret* xlt*_valid xlt*_pa* xlt*_tag* xlt*_write mem_req_valid mem_req_addr* mem_req_cas mem_req_id* mem_req_compare* mem_req_swap* mem_rsp_ready axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp* irq_fault}]
set_input_delay {*}$core -max 3000 $held_in
set_input_delay {*}$core -min 0 $held_in
set_output_delay {*}$core -max 3000 $held_out
set_output_delay {*}$core -min 0 $held_out

# SCAN ENABLE
# The tester switches scan_en between shift and capture. It gets the held pins' window, so that
# this mode times setup and hold from it to every scan enable and clock-gate test pin. With
# scan_en free, the flops' data paths and the clock gates' enables are timed here as well.
set_input_delay {*}$core -max 3000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# RESETS
# test_mode bypasses the synchronizers, so the reset pins reach every register's reset logic.
# They are still asynchronous pins, so they are bounded to half the shift period and hold is dropped.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {rst_n rst_axi_n}]
set_false_path -hold -from [get_ports {rst_n rst_axi_n}]
