# Spindletree-MMU slice, large-TLB derivative: the specification's targets at 850 MHz with a
# 2,048-entry second-level TLB on eight 256x128 macros. Flat block, one level.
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

# Virus run and SRAM power (the models carry none), at 0.7 V. Each of the eight 256x128 macros
# counts its full figure, although a lookup reads one bank.
[power]
workload = "test=virus"

[power.macro_mw]
fakeram_256x128 = 2.4
fakeram7_128x64 = 0.9
fakeregfile_32x46 = 0.7
fakeregfile_64x64 = 0.7

# CLOCKS
# Register-port clock: the core clock gated every other cycle, 425 MHz.
[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.352
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# Scan shift at 100 MHz on the same clock pin.
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# PORT BUDGETS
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
# Four ports, one hit each per core cycle: 3.4 translations per ns.
[[goal]]
figure = "bench_translations_per_ns"
min = 3.4

# Pin-to-pin latency without contention, in core cycles.
[[goal]]
figure = "bench_micro_tlb_hit_cycles"
max = 5

[[goal]]
figure = "bench_l2_hit_cycles"
max = 9

# OUTLINE
# The specification's 48% utilization over the derivative's own placed area: about 11,200 um2 of
# cells and 13,353 um2 of macros give a core near 198.4 x 257.9 um and a die near 200.6 x 260.1 um
# (52,170 um2). The bounds hold the die within about 4% of that plan.
[[goal]]
figure = "die_area_um2"
min = 50000
max = 54000

[[goal]]
figure = "die_aspect"
value = "die_height_um / die_width_um"
min = 1.28
max = 1.32
