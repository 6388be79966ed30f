# Spindletree-MMU

Spindletree-MMU is the address translation slice of one graphics processing
cluster. Four client ports on the west edge each translate one request per
cycle through their own 12-entry micro-TLB. Misses share a 1,024-entry, 4-way
second-level TLB, a page-walk cache and eight hardware walkers that read a
four-level page table (4 KB and 2 MB pages) through a 256-bit memory port on
the east edge. Faults are kept in a 64-entry buffer that software reads over an
AXI4-Lite register port on the north edge. The block is hardened flat on ASAP7
at 850 MHz (SS, 0.63 V, 100 C) with twelve SRAM macros.

![Routed layout, signal layers M2 to M7 over the macros](doc/layout.png)

The picture is made from the routed DEF by `make readme-picture`
(`scripts/readme_picture.tcl`).

## Targets and results

The block is **signed off**: the whole sign-off run r06 ended
`SIGNOFF PASS spindletree_mmu: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record`, and the project's own checks pass on the
same database. The figures below come from that run, built from commit
`31d8bcb` with the RTL frozen at `07b38d3` (records in `runs/`). The SRAM
macros have typical-only Liberty and no power of their own, so the power and
IR figures rest on the specification's per-macro power and are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup | 850 MHz (1.176 ns), both modes, SS | +77.0 ps (func, SS) | sign-off r06 |
| Hold | no violation, SS and FF | +9.4 ps (shift, FF), +10.8 ps (func, FF) | sign-off r06 |
| Uncertainty, derate | 35 ps setup, 8 ps hold, 5% OCV | applied in both modes | sign-off r06 |
| Clock skew | 80 ps | 35.1 ps (sign-off), 51.1 ps over every register and macro clock pin (own check) | r06 |
| Port budgets | per interface | met, port register skew 10.1 ps | sign-off r06 |
| SLVT share | at most 32% of cells | 0.7% | own check, r06 |
| Signals on M1 to M7 | M8 and M9 power only | met | sign-off r06 |
| Outline | 1.3 : 1, 48% utilization | die 177.7 x 230.3 um, core 175.6 x 228.2 um, 47.6% | sign-off r06 |
| Static IR drop | 3% at 1.25 times virus power (2.4% at virus power) | 1.78% VDD, 1.05% VSS at 33.9 mW (maps: `doc/ir_map_vdd.png`, `doc/ir_map_vss.png`, made by `make ir-map`) | sign-off r06 |
| Translation throughput | 3.4 per ns | 3.4014 per ns | bench `workload` |
| Micro-TLB hit latency | at most 5 cycles | 4 | bench `latency` |
| Second-level hit latency | at most 9 cycles | 9 | bench `latency` |
| Micro-TLB entries | 12 to 18 | 12 | s01 |
| Cells | about 50,000 placed | 59,477 synthesized, 71,735 placed | sign-off r06 |
| DRC, LVS, routing | clean | clean, 0 router markers | sign-off r06 |
| Coverage | 90% of lines and branches | 99.8% and 99.1% | sign-off r06 |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 16 of 20 | sign-off r06 |
| Scan | full scan, 16 chains | 16 chains of 938 to 939 flops, shift simulated through each | own check, r06 |

Every size of micro-TLB in the accepted range lies above the 50,000-cell
estimate (run s01), so the smallest was chosen. The design was neither padded
nor cut to meet the estimate.

The sign-off adds the specification's per-macro power to whatever the macros'
Liberty views carry, and the kit's views carry placeholder power tables. The
sign-off therefore reads copies of those views without their power groups,
made by `scripts/strip_macro_power.py` at run time (run r06 has the
reasoning).

## Status

Closed:

- Specification (`doc/interface.rst`, `doc/plan.rst`), integration notes,
  design review table with its directed tests, and the ordering rules
  model-checked in Murphi (`doc/ordering.rst`, `make model`).
- Full-size RTL, frozen at `07b38d3`. The twelve bench runs pass in Verilator
  and in the four-state simulator.
- Flow from RTL to GDS and hand-off views, and the whole sign-off.

Open:

- The cycle model of the ordering rules still has the first two-entry miss
  buffer (review finding R3-3).
- No bench run applies both resets at the minimum overlap that the
  integration notes require (review finding R3-5).
- Hold at FF is the thinnest margin, +9.4 ps in shift mode.

## Building

The project needs these tools on the path: the `signoff` command (the
project's sign-off), the team's synthesis, layout, simulation and equivalence
tools (versions, and the step each runs, are in `tools/README.rst`), OpenROAD
for pictures, KLayout, Verilator, Python 3, and the Debian package `rumur` for
`make model`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design, bench, coverage and mutants, then the flow through placement with equivalence, early sign-off and the floorplan check |
| `make bench` | every testbench run in Verilator (`make bench-four-state` in the four-state simulator) |
| `make model` | both Murphi models of the ordering rules (outside CI) |
| `make checks` | own checks: scan shift through every chain, four-state reset, skew, Vt share, registered outputs |
| `make finish views` | RTL to the routed database, GDS, LEF, Liberty per corner, netlist, SPEF and SDC |
| `make signoff` | the flow from a clean checkout to GDS, then the whole sign-off command |

Build results go to `build/`, which is never committed.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | behavioural models of the SRAM macros |
| `tb/` | top-level testbench and reference model |
| `model/` | Murphi models of the ordering rules |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | layout scripts, one per stage |
| `scripts/`, `checks/` | the project's own checks and pictures |
| `signoff/` | sign-off configuration, locked limits and pending list |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `doc/` | specification, integration notes, review table, ordering rules |
| `runs/` | run table and run records |
