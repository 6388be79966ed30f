include = "signoff/spindletree_mmu.limits.toml"
design = "build/eco2/design.json"

# Release 1.4: revision 1.3 of the register interface (RETRY_IRQ_ENABLE in CONTROL[1], the
# retry term of irq_fault, VERSION 0x0001_0003), made as a metal-only ECO on the release 1.3
# base. make applies the patches under eco/ to copies of rtl/ and tb/ in build/eco2, synthesizes
# the patched RTL with the same script, and connects spare cells of a copy of the base's final
# database by the hand mapping eco/eco2_spares.tcl, routing only the nets that it changes.
[files]
synth = "build/eco2/flow/synth/spindletree_mmu.v"
def = "build/eco2/flow/results/12_final.def"
gds = "build/eco2/flow/results/spindletree_mmu.gds"

# Every cell of the base keeps its master, name, place and orientation, and the clock tree, the
# ports and the outline stay as they are. The layers that the ECO's routes leave untouched are
# held as they were (set from the first routed trial, runs/e06_metal_eco_trial.rst).
[frozen]
start = "build/flow/results/12_final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

# AREA AND POWER GOALS
# Release 1.1 recovers cells that served no function in release 1.0 (71,258 placed cells, 34.0 mW
# of virus power) and may not give back power for them.
[[goal]]
figure = "placed_cells"
max = 66000

[[goal]]
figure = "power_mw"
max = 34.0

# ECO GOALS
# From the spare plan (doc/plan.rst, section "Release 1.4"), set before the first layout run:
# nothing added, removed, resized or moved; 32 nets of the mapping (14 new, 18 that gain or lose a
# pin) and one for each of the two spare delay cells held in reserve for hold.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 34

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
# line, halfway along the part under the pad. make bump-sources writes both lists from the final
# DEF, and make check-bump-sources fails while they differ from it.
[power]
sources.VDD = [
    ["M9", 7.500, 4.535],
    ["M9", 7.500, 100.000],
    ["M9", 7.500, 200.000],
    ["M9", 47.500, 50.000],
    ["M9", 57.500, 50.000],
    ["M9", 47.500, 150.000],
    ["M9", 57.500, 150.000],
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
]
sources.VSS = [
    ["M9", 2.500, 50.000],
    ["M9", 2.500, 150.000],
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
    ["M9", 142.500, 4.535],
    ["M9", 152.500, 4.535],
    ["M9", 142.500, 100.000],
    ["M9", 152.500, 100.000],
    ["M9", 142.500, 200.000],
    ["M9", 152.500, 200.000],
]
