# The large-TLB derivative: the revision 1.3 RTL with a second-level TLB of 2,048 translations on
# eight 256x128 macros (design_large_tlb.json lists its unit in place of the base's), at 850 MHz,
# built in its own folder (make large-finish) with the 850 MHz function-mode constraints and
# flow/large_tlb.tcl.
include = "signoff/spindletree_mmu_large_tlb.limits.toml"
design = "design_large_tlb.json"

# A trial may judge an earlier stage's database (-D stage=7_place).
[vars]
stage = "12_final"

[files]
synth = "build/large_tlb/synth/spindletree_mmu.v"
def = "build/large_tlb/results/$stage.def"
gds = "build/large_tlb/results/spindletree_mmu_large_tlb.gds"

# AREA AND POWER GOALS
# The derivative's own: its unit adds bank selects, sweep compares, spares and taps, and the
# virus power counts the specification's 2.4 mW for each of the eight 256x128 macros.
[[goal]]
figure = "placed_cells"
max = 68000

[[goal]]
figure = "power_mw"
max = 45.0

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORTS
# Budgets for the ports that the specification leaves to the implementation: the clock phase
# enable and the scan pins in function mode, and every port in shift mode.
[[timing.port]]
name = ["clk_axi_en"]
modes = ["func"]
input_ns = [0.0, 0.560]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

# MACROS
# Each macro's view is the kit's with its power groups removed, built by make. The specification's
# per-macro figures (power.macro_mw) replace that power, because the sign-off adds them to whatever
# the view carries and the kit's SRAM and register-file power tables are placeholders.
[[macro]]
name = "fakeram_256x128"
lib = { slow = "build/liberty/fakeram_256x128.lib", typical = "build/liberty/fakeram_256x128.lib", fast = "build/liberty/fakeram_256x128.lib" }
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
lib = { slow = "build/liberty/fakeram7_128x64.lib", typical = "build/liberty/fakeram7_128x64.lib", fast = "build/liberty/fakeram7_128x64.lib" }
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
lib = { slow = "build/liberty/fakeregfile_32x46.lib", typical = "build/liberty/fakeregfile_32x46.lib", fast = "build/liberty/fakeregfile_32x46.lib" }
model = ["models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_64x64"
lib = { slow = "build/liberty/fakeregfile_64x64.lib", typical = "build/liberty/fakeregfile_64x64.lib", fast = "build/liberty/fakeregfile_64x64.lib" }
model = ["models/fakeregfile_64x64.v"]

# SECOND BENCH
# Written at the pins from the specification's section on the derivative, for its second-level TLB.
[[extra_bench]]
top = "large_tlb_tb"
files = ["tb/mmu_reference.sv", "tb/mmu_l2_memory.sv", "tests/bench/large_tlb_tb.sv"]
plusargs = ["+test=residency", "+test=bank_alias", "+test=invalidate_page"]
timescale = "1ns/1ps"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "the register-port addresses are byte addresses of 32-bit registers, so the two low bits select no register and are left unread"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after global placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "rst_axi_n"]
modes = ["func"]
reason = "asynchronous reset pins, each asserted and released through a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "rst_axi_n"]
modes = ["shift"]
reason = "test_mode bypasses the synchronizers so that the pins drive the internal resets, which the tester holds inactive while the chains shift"

# POWER SOURCES
# The package bumps sit at (50 i, 50 j) um from the die's lower-left corner, VDD where i + j is even
# and VSS where it is odd. Each feeds the M9 straps of its net under its 16 um pad, and a site on
# the die edge feeds only the part of its pad inside the die. A point sits on the strap's centre
# line, halfway along the part under the pad. make large-bump-sources writes both lists from the
# derivative's final DEF, and make large-check-bump-sources fails while they differ from it.
[power]
sources.VDD = [
    ["M9", 7.500, 4.535],
    ["M9", 7.500, 100.000],
    ["M9", 7.500, 200.000],
    ["M9", 47.500, 50.000],
    ["M9", 57.500, 50.000],
    ["M9", 47.500, 150.000],
    ["M9", 57.500, 150.000],
    ["M9", 47.500, 250.000],
    ["M9", 57.500, 250.000],
    ["M9", 97.500, 4.535],
    ["M9", 107.500, 4.535],
    ["M9", 97.500, 100.000],
    ["M9", 107.500, 100.000],
    ["M9", 97.500, 200.000],
    ["M9", 107.500, 200.000],
    ["M9", 147.500, 50.000],
    ["M9", 157.500, 50.000],
    ["M9", 147.500, 150.000],
    ["M9", 157.500, 150.000],
    ["M9", 147.500, 250.000],
    ["M9", 157.500, 250.000],
    ["M9", 197.500, 4.535],
    ["M9", 197.500, 100.000],
    ["M9", 197.500, 200.000],
]
sources.VSS = [
    ["M9", 2.500, 50.000],
    ["M9", 2.500, 150.000],
    ["M9", 2.500, 250.000],
    ["M9", 42.500, 4.535],
    ["M9", 52.500, 4.535],
    ["M9", 42.500, 100.000],
    ["M9", 52.500, 100.000],
    ["M9", 42.500, 200.000],
    ["M9", 52.500, 200.000],
    ["M9", 92.500, 50.000],
    ["M9", 102.500, 50.000],
    ["M9", 92.500, 150.000],
    ["M9", 102.500, 150.000],
    ["M9", 92.500, 250.000],
    ["M9", 102.500, 250.000],
    ["M9", 142.500, 4.535],
    ["M9", 152.500, 4.535],
    ["M9", 142.500, 100.000],
    ["M9", 152.500, 100.000],
    ["M9", 142.500, 200.000],
    ["M9", 152.500, 200.000],
    ["M9", 192.500, 50.000],
    ["M9", 192.500, 150.000],
    ["M9", 192.500, 250.000],
]
