# Spindletree-MMU

Spindletree-MMU is the address translation slice of one graphics processing
cluster. Four client ports on the west edge each translate one request per
cycle through their own 12-entry micro-TLB. Misses share a 1,024-entry, 4-way
second-level TLB, a page-walk cache and eight hardware walkers that read a
four-level page table (4 KB and 2 MB pages) through a 256-bit memory port on
the east edge. Faults are kept in a 64-entry buffer that software reads over an
AXI4-Lite register port on the north edge. The revision 1.3 RTL is hardened
flat on ASAP7 (SS, 0.63 V, 100 C) with twelve SRAM macros as two products: the
release 2.0 base, signed off at 850 MHz and at the 1 GHz grade, and the
release 2.1 compact derivative, signed off at 850 MHz in a slot 20% smaller
(`doc/compact_floorplan.png`).

![Floorplan of the routed block, standard cells coloured by unit](doc/floorplan.png)

The floorplan of the release 2.0 base, from run r37's final database (`make
readme-picture`). The twelve SRAM and register-file macros stand in a row
along the north edge, with the register column between second-level ways 1
and 2, and that row sets the width of the die. Standard cells are coloured by
unit: the four ports' logic (port 0 in the south, then ports 1, 3 and 2,
although the pins of port p stand in band p, so ports 2 and 3 cross between
their pins and their logic, run r45), the miss queue, the response buffers and the arbiter between the ports, and the
walkers and memory port under the walk cache beside the east memory pins.
Clock-tree buffers, the register-port clock gate and the reset synchronizers
are grey. The small outlined boxes are the 105 spare-cell clusters, and the
marks on the die edge are the block pins, coloured by interface. The routed
picture is `doc/layout.png` (`make layout-picture`). The derivative's row has
no register column; its four register files hang under the row.

## Targets and results

**Release 2.1** is signed off by the release run r44, a `make signoff` from a
fresh clone of `1284790` with an empty `build/` (`runs/r44_release.rst`). It
built the base and the derivative, found each final DEF equal to its
committed checksum, compared the derivative's abstract with the base's, and
signed off the base at 1 GHz and at 850 MHz and the derivative at 850 MHz,
with the own checks and the floorplan check on both databases:

    check-base: build/flow/results/12_final.def equals the committed checksum 1adcfc8653fb3f783b0b3ff7f6c4c8cfc3a5699950d5fef3cbe8d96cc1746b94 (flow/base_def.sha256): PASS
    check-base: build/compact/results/12_final.def equals the committed checksum 584d8c229de6a12c6ace408e3b3cf23e0aadc6d0bb134cb6153b012a43172122 (flow/compact_def.sha256): PASS
    SIGNOFF PASS spindletree_mmu_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS spindletree_mmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS spindletree_mmu_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The base's database is release 2.0's, and its figures below are those of
release 2.0's run r37, which r44 read again. The derivative's column comes
from r44 unless it names another run; where its limit differs from the
specification's at 850 MHz, the cell gives it.

The SRAM macros have typical-only Liberty and no power of their own, so timing
through the macros and every power and IR figure rest on typical SRAM views
and the specification's per-macro power, and are estimates.

| Target | Specification | Base at 850 MHz | Base at 1 GHz | Compact derivative at 850 MHz | Source (base) |
|---|---|---|---|---|---|
| Core clock, setup | 1.176 ns and 1.000 ns, both modes, SS | +225.7 ps (func, SS) | +49.7 ps | 1.176 ns only: +51.5 ps (func, SS) | r37 |
| Hold | no violation, SS and FF | +6.1 ps (FF, both modes) | +6.1 ps (FF, both modes) | +7.5 ps (FF, both modes) | r37 |
| Uncertainty, derate | 35 ps setup, 8 ps hold, 5% OCV | applied in both modes | applied in both modes | applied in both modes | r37 |
| Clock skew | 80 ps | 33.9 ps (sign-off); own check over every register and macro clock pin: 54.3 ps | same tree | 34.3 ps (sign-off); own check: 59.4 ps | r37 |
| Port timing | budgets in ps at both grades | worst core port +225.0 ps (`req*` in) | worst core port +49.0 ps (`req*` in) | worst core port +109.3 ps (`xltP_ready` in), flat port timing of r43's DEF (`doc/integration.rst`) | flat port timing of r36 (`doc/integration.rst`) |
| SLVT share | at most 32% of cells | 685 of 64,717 (1.1%) | same cells | 535 of 64,767 (0.8%) | own check on r37 |
| Signals on M1 to M7 | M8 and M9 power only | met | met | met | r37 |
| Outline | die area 39,200 to 39,610 um2, aspect 1.28 to 1.32 | die 174.852 x 226.530 um (39,609 um2, 1.296), core 172.7 x 224.4 um | same | at most 31,690 um2, aspect 1.28 to 1.32: die 156.330 x 202.500 um (31,657 um2, 1.295), core 154.2 x 200.3 um | r37 |
| Utilization | 48% | 47.8% by the floorplan check | same | 60%, set by the slot: 60.0% by the floorplan check (window 59.5% to 60.5%) | r37 |
| Pins and abstract | release 1.3's | LEF equal to release 1.3's and 1.4's pin for pin | same | release 2.0's pins, sides, layers and order within each interface (`make compare-lef`) | r36 views |
| Static IR drop (estimate) | 3% at 1.25 times virus power (2.4% at virus power) | 1.73% VDD at `clkbuf_leaf_45_clk`, 1.35% VSS, at 32.5 mW | 2.04% VDD at `clkbuf_leaf_45_clk` (105.9, 140.7 um), 1.59% VSS, at 38.2 mW; maps `doc/ir_map_vdd.png`, `doc/ir_map_vss.png` | 1.91% VDD at `clkbuf_macro_5`, 1.84% VSS, at 32.8 mW; maps `doc/compact_ir_map_vdd.png`, `doc/compact_ir_map_vss.png` | r37 |
| Virus power (estimate) | at most 34.0 mW at 850 MHz, 40.0 mW at 1 GHz (goals) | 32.47 mW, of which 16.1 mW the specification's macro figures | 38.19 mW, of which 18.9 mW the grade's macro figures | at most 34.0 mW (goal): 32.79 mW, of which 16.1 mW the macro figures | r37 |
| Translation throughput | 3.4 per ns, 4.0 per ns | 3.4014 per ns | 4.0 per ns | 3.4 per ns: 3.4014 per ns | r37, bench `workload` |
| Micro-TLB hit latency | at most 5 cycles | 4 | 4 | 4 | r37, bench `latency` |
| Second-level hit latency | at most 9 cycles | 9 | 9 | 9 | r37, bench `latency` |
| Micro-TLB entries | 12 to 18 | 12 | 12 | 12 (the same RTL) | s01 |
| Cells | about 50,000 placed; at most 66,000 (goal) | 64,717 placed, 1,470 of them spare cells | same | at most 66,000 placed (goal): 64,767, 1,386 of them spare cells | r37 |
| Spare cells | every site within 20 um of a cluster | 105 clusters of 14 cells, none in use | same | 99 clusters of 14 cells, none in use | floorplan check on r37 |
| Scan | full scan, 16 chains | 16 chains of 939 flops, shift simulated through each | same | 16 chains of 939 flops, shift simulated through each | own checks on r37 |
| Rebuild | byte for byte | final DEF equal to the committed checksum and run r36's | same | final DEF equal to the committed checksum and run r43's | r37 |
| DRC, LVS, routing | clean | clean, 0 router markers | clean | clean, 0 router markers | r37 |
| Coverage | 90% of lines and branches | 99.75% and 99.10% | 99.75% and 99.10% | 99.75% and 99.10% | r37 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 (the survivor is argued equivalent in `runs/m01_surviving_mutants.rst`) | 29 of 30, 20 of 20 | r37 |

The specification's outline is at 48% utilization, and the base meets it. The
derivative's slot sets 60%, so the derivative does not meet the
specification's 48% by construction. The base is the product that meets 48%.

Every size of micro-TLB in the accepted range lies above the 50,000-cell
estimate (run s01), so the smallest was chosen. The design was neither padded
nor cut to meet the estimate. The measured count, with its breakdown in
`doc/plan.rst`, is the size of the block.

The sign-off adds the specification's per-macro power to whatever the macros'
Liberty views carry, and the kit's views carry placeholder power tables. The
sign-off therefore reads copies of those views without their power groups,
made by `scripts/strip_macro_power.py` at run time (run r06 has the
reasoning).

## Status

Release 2.1 is signed off with no item pending: the base at 850 MHz and at
1 GHz, and the compact derivative at 850 MHz. Each release, what it changed
and what it left open is in `doc/release.rst`. Open now:

- The derivative meets 60% utilization, which its slot sets, not the
  specification's 48%; the base is the product that meets 48%.
- The derivative's setup at SS is +51.5 ps, against +225.7 ps for the base at
  850 MHz, at the 32-bit cycle counter.
- The timing models leave the clock port's driver, the clock uncertainty
  and the derate of the clock-to-output arcs to the integrator
  (`doc/integration.rst`).
- Model and bench gaps, and every estimate, are listed in
  `doc/release.rst`.
- The plan's hand-placed clock trunk was not built. The tree builder's tree
  meets the skew target.
- Hold is +6.1 ps in the base and +7.5 ps in the derivative at FF on top of
  the 8 ps hold uncertainty, at the write data of a second-level TLB macro,
  which sign-off reads 2.6 to 4.0 ps below the layout tool. The routed hold
  margin of 10 ps covers that gap.

## Building

The project needs these tools on the path: the `signoff` command (the
project's sign-off), the team's synthesis, layout, simulation and equivalence
tools (versions, and the step each runs, are in `tools/README.rst`), OpenROAD
for pictures, KLayout, Verilator, Python 3, `patch`, the Z3 solver for the ECO
plan (`make eco-plan`), and the Debian package `rumur` for `make model`.

| Command | What it does |
|---|---|
| `make ci` | the test command: the 1 GHz configuration's lock, design, bench, coverage and mutants, the 850 MHz configuration's design and bench; then side by side the base's flow through global placement and the spare stage at 1 GHz with the floorplan check and its cases, equivalence and the grade's early sign-off, and the derivative's lock, its flow to the same stage at 850 MHz with the floorplan check and its two cases, equivalence and early sign-off; then the ECO's refusal cases; each step's time is printed |
| `make bench` | every testbench run in Verilator (`make bench-four-state` in the four-state simulator) |
| `make model` | both Murphi models of the ordering rules (outside CI) |
| `make checks` | own checks: scan shift through every chain, four-state reset, skew, Vt share, registered outputs |
| `make finish views` | RTL to the routed database with the 1 GHz constraints, GDS, LEF, Liberty of both modes per corner, netlist, SPEF, a function-mode SDC for each grade and the shift SDC |
| `make signoff` | both products from a clean checkout, about 2.4 hours (8,477 s in r44): the base and the derivative to GDS and their views, each final DEF against its committed checksum (`flow/base_def.sha256`, `flow/compact_def.sha256`), and three whole sign-offs (the base at 1 GHz and at 850 MHz, the derivative at 850 MHz) with the own checks and the floorplan check on both final databases; fails if any part fails |
| `make check-base`, `make check-base-case`, `make base-checksum` | the final DEF against the released checksum, the refusal of a changed DEF, and the checksum written at a release |
| `make compact-finish compact-views` | the compact derivative from RTL to its routed database, GDS and views in `build/compact`, with the 850 MHz function-mode constraints and the settings of `flow/compact.tcl`; any other target runs there as `compact-TARGET`, and the views' file names begin with `spindletree_mmu_compact` |
| `make compact-check-floorplan`, `make compact-check-floorplan-final` | the floorplan check on the derivative's placed database (utilization at most 60.5%) and on its final database (59.5% to 60.5%), with pin sides and order, pin tracks, the memory-port bound and macro orientation |
| `make compact-checks` | the own checks on the derivative's final database |
| `make congestion-map CONGESTION_RUN=NAME` | a stage's global-route usage by gcell with a summary by port band, for a run record (`compact-congestion-map` for the derivative) |
| `make compare-lef` | the derivative's LEF against the base's pin by pin (names, directions, layers, sides and order along each edge) |
| `make eco-plan`, `make eco-layout`, `make eco-finish eco-views`, `make eco-checks eco-check-floorplan`, `make eco-masks`, `make eco-timing`, `make check-eco`, `make eco-equivalence`, `make eco-picture`, `make eco-cases` | an ECO's steps one by one, in `build/$(ECO)` (`eco/README.rst`, `doc/plan.rst`); no ECO is open on release 2.0, so each stops with its own message, and each layout step stops unless the rebuilt base matches the checksum |
| `make check-floorplan-final`, `make check-floorplan-cases`, `make scan-hold` | the floorplan check with the spare flops judged on their leaves, the check's cases, and the scan inputs behind hold buffers |
| `make readme-picture`, `make layout-picture`, `make ir-map IR_RUN=NAME IR_POWER_MW=P` | the floorplan picture, the routed picture and the IR maps in `doc/` (run name and virus power of the sign-off run that made them) |
| `make timing-paths`, `make port-timing`, `make read-views`, `make compare-views BASE_VIEWS=FOLDER`, `make endpoint-groups GROUPS_STAGE=7_place` | path excerpts at both grades, flat port timing, the reading of the views, the comparison with an earlier release's views, and a stage's failing endpoints by unit, for a run record |
| `make cell-breakdown`, `make ir-split`, `make exception-endpoints` | the cell breakdown, the IR split and the exception counts in `doc/` |

Build results go to `build/`, which is never committed.

## Repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL of revision 1.3, one module per file |
| `eco/` | patches of an ECO on the released base (none on release 2.0) and how one is started |
| `models/` | behavioural models of the SRAM macros |
| `tb/` | top-level testbench and reference model of revision 1.3, equal to the locked copy |
| `model/` | Murphi models of the ordering rules |
| `constraints/` | SDC by mode and grade (`func` at 850 MHz, `func_1ghz`, `shift`); the derivative is built with `func` and `shift` |
| `flow/` | layout scripts, one per stage, the metal-only ECO's scripts, and the released base's DEF checksum |
| `flow/compact.tcl` | the compact derivative's settings, read after the base's: its outline at 60% utilization, its macro row without the register column, its port bands and its floorplan check window |
| `flow/compact_def.sha256` | the SHA-256 of the derivative's final DEF, committed at its release |
| `scripts/`, `checks/`, `mk/` | the project's own checks, pictures, trial and record scripts, and their make rules |
| `tests/cases/` | inputs that the project's own scripts must refuse, and the ECO cases' test patch and mapping |
| `signoff/` | the base's sign-off configurations at 850 MHz and at the 1 GHz grade, and the locked limits of both (no item is pending) |
| `signoff/spindletree_mmu_compact.toml` | the derivative's sign-off configuration at 850 MHz, with the goals of at most 66,000 placed cells and 34.0 mW of virus power |
| `signoff/spindletree_mmu_compact.limits.toml` | the derivative's locked limits: the specification's at 850 MHz, with a die area of at most 31,690 um2 and an aspect of 1.28 to 1.32 |
| `design.json`, `design_1ghz.json` | the design descriptions at 850 MHz and at the 1 GHz grade; both 850 MHz configurations, the base's and the derivative's, name `design.json` |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `doc/` | specification, integration notes, review table, ordering rules, release notes |
| `runs/` | run table and run records |
