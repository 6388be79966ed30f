# Spindletree-MMU slice, 1 GHz speed grade: the specification's targets with the core clock at
# 1 GHz and the register-port clock at 500 MHz, in the same slot. Flat block, one level.
kind = "block"
kit = "asap7"

# The specification estimates about 50,000 placed cells. Synthesis settings alone
# move a count by half, so the planned size here is twice that estimate and serves
# as a ceiling; the placed count against 50,000 is reported separately.
cells = 100000

# Static drop is linear in current, so 3% at 1.25 times the virus power
# is 2.4% at the virus power that the power check simulates.
[limits]
ir_drop_pct = 2.4

# Signals on M1 to M7; M8 and M9 carry power only.
[routing]
top_layer = "M7"

# Virus run and SRAM power (the models carry none), at 0.7 V. The specification's figures are for
# the virus at 850 MHz, which reads every macro each cycle, so they scale by 1,000/850 here.
[power]
workload = "test=virus"

[power.macro_mw]
fakeram_256x128 = 2.824
fakeram7_128x64 = 1.059
fakeregfile_32x46 = 0.824
fakeregfile_64x64 = 0.824

# CLOCKS
# Register-port clock: the core clock gated every other cycle, 500 MHz.
[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.000
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.008, 0.035]

# Scan shift at 100 MHz on the same clock pin.
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# PORT BUDGETS
# The neighbours' delays stay in ps at the faster clock.
# West: requests in, request ready and the fault and retry returns out.
[[timing.port]]
name = ["req*"]
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["ret*"]
modes = ["func"]
output_ns = [0.0, 0.470]

# East: translations out; their ready comes from the L2 crossbar like the memory port's inputs.
[[timing.port]]
name = ["xlt*"]
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["mem_*"]
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.450]

# North: AXI4-Lite register port and the fault interrupt, on the register-port clock.
[[timing.port]]
name = ["axi_*", "irq_*"]
modes = ["func"]
input_ns = [0.0, 1.060]
output_ns = [0.0, 1.060]

# GOALS
# Four ports, one hit each per core cycle: 4.0 translations per ns.
[[goal]]
figure = "bench_translations_per_ns"
min = 4.0

# Pin-to-pin latency without contention, in core cycles.
[[goal]]
figure = "bench_micro_tlb_hit_cycles"
max = 5

[[goal]]
figure = "bench_l2_hit_cycles"
max = 9

# OUTLINE
# Release 1.1 re-derived the outline at 48% utilization from the recovered cell area, and the
# macro row along the north edge then set the core's width: die 174.852 x 226.530 um. The die
# may not grow, and an ECO keeps it.
[[goal]]
figure = "die_area_um2"
min = 39200
max = 39610

[[goal]]
figure = "die_aspect"
value = "die_height_um / die_width_um"
min = 1.28
max = 1.32
