# Spindletree-MMU

Spindletree-MMU is the address translation slice of one graphics processing
cluster. Four client ports on the west edge each translate one request per
cycle through their own 12-entry micro-TLB. Misses share a 1,024-entry, 4-way
second-level TLB, a page-walk cache and eight hardware walkers that read a
four-level page table (4 KB and 2 MB pages) through a 256-bit memory port on
the east edge. Faults are kept in a 64-entry buffer that software reads over an
AXI4-Lite register port on the north edge. Release 2.4 hardens the revision
1.5 RTL flat on ASAP7 (SS, 0.63 V, 100 C) as three products: the base with
twelve SRAM macros, signed off at 850 MHz and at the 1 GHz grade; the
compact derivative, the same RTL at 850 MHz in a slot 20% smaller
(`doc/compact_floorplan.png`); and the large-TLB derivative at 850 MHz, whose
second-level TLB holds 2,048 translations on eight 256x128 macros
(`doc/large_tlb_floorplan.png`). The large-TLB derivative departs from the
specification's memory list: it has sixteen macros and 2,048 second-level
entries against the specification's twelve and 1,024.

![Floorplan of the routed block, standard cells coloured by unit](doc/floorplan.png)

The floorplan of the release 2.4 base, from run r67's final database, which
the release run r68 rebuilt byte for byte (`make readme-picture`). The twelve
SRAM and register-file macros stand in a row along the north edge, with the
register column between second-level ways 1 and 2, and that row sets the
width of the die. Standard cells are coloured by unit: the four ports' logic
(ports 0 to 3 from the south, each by its own pins), the miss queue, the response buffers
and the arbiter, and the walkers and memory port under the walk cache beside
the east memory pins. Clock-tree buffers and the reset synchronizers are
grey, the small boxes are the 105 spare-cell clusters, and the marks on the
die edge are the pins by interface. The routed picture is `doc/layout.png`.

## Targets and results

**Release 2.4** is built from `b33ab7e` and checked by the release run
r68, a `make signoff` from a fresh clone with an empty `build/`, which
exited 0 (`runs/r68_release.rst`). The three final DEFs equal their
committed checksums (`35a06847`, `ca6b526e`, `2ef791f6`), both derivatives'
abstracts equal the base's pin by pin, the own checks and the floorplan
check pass on all three products, and all four configurations are signed
off:

    SIGNOFF PASS spindletree_mmu_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS spindletree_mmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS spindletree_mmu_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS spindletree_mmu_large_tlb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A derivative's cell gives its own limit where it differs from
the specification's at 850 MHz. Per-product detail, port slack by interface
and the worst paths are in `doc/release.rst`, `doc/integration.rst` and the
run records. The SRAM macros have typical-only Liberty and no power of their
own, so timing through the macros and every power and IR figure rest on
typical SRAM views and the specification's per-macro power, and are
estimates.

| Target | Specification | Base, 850 MHz | Base, 1 GHz | Compact, 850 MHz | Large-TLB, 850 MHz |
|---|---|---|---|---|---|
| Setup, SS (func) | 1.176 ns, 1.000 ns | +229.5 ps | +53.5 ps | +91.3 ps | +71.6 ps |
| Hold, FF, both modes | no violation | +5.5 ps | +5.5 ps | +7.6 ps | +8.9 ps |
| Uncertainty, derate | 35 ps, 8 ps, 5% OCV | applied | applied | applied | applied |
| Clock skew, sign-off and own check | 80 ps | 31.3, 44.6 ps | same tree | 31.9, 38.3 ps | 42.0, 67.5 ps |
| Max slew, SS | 320 ps | 293.2 ps | 293.2 ps | 289.6 ps | 262.4 ps |
| Port skew, sign-off | 5% of the period | 20.2 ps | 20.2 ps | 16.1 ps | 32.7 ps |
| SLVT share | at most 32% | 4.3% | same cells | 0.9% | 1.0% |
| Signals on M1 to M7 | M8, M9 power only | met | met | met | met |
| Die area, aspect | 39,200 to 39,610 um2, 1.28 to 1.32 | 39,609 um2, 1.296 | same | at most 31,690: 31,657 um2, 1.295 | 50,000 to 54,000: 52,133 um2, 1.297 |
| Utilization | 48% | 47.90% | same | 60.04%, set by the slot | 47.64% |
| Macros | twelve, 1,024-entry L2 | 12 | 12 | 12 | 16, 2,048-entry L2 |
| Pins and abstract | release 1.3's | equal pin for pin | same | base's pins and order | base's pins and order |
| Static IR VDD, VSS (estimate) | 2.4% at virus power | 1.68%, 1.40% | 1.98%, 1.65% | 1.96%, 1.67% | 2.21%, 1.91% |
| Virus power (estimate) | 34.0, 40.0 mW (goals) | 32.60 mW | 38.34 mW | 32.56 mW | at most 45.0: 42.38 mW |
| Throughput, four windows | 3.4, 4.0 per ns | 3.4014 each | 4.0 each | 3.4014 each | 3.4014 each |
| Micro-TLB, L2 hit latency | at most 5, 9 cycles | 4, 9 | 4, 9 | 4, 9 | 4, 9 |
| Micro-TLB entries | 12 to 18 | 12 | 12 | 12 | 12 |
| Placed cells | about 50,000; at most 66,000 (goal) | 65,416 | same | 65,445 | at most 68,000: 66,341 |
| Spare cells, 20 um reach | every site | 105 clusters | same | 99 clusters | 130 clusters |
| Scan | 16 chains, shift simulated | 939 flops each | same | 939 each | 939 to 940 |
| Rebuild | byte for byte | checksum | same | checksum | checksum |
| DRC, LVS, routing | clean | clean | clean | clean | clean |
| Coverage, lines and branches | 90% | 99.76%, 99.46% | same | 99.76%, 99.46% | 99.76%, 99.47% |
| Mutants | 85% of 30, 70% of 20 | 29 of 30, 19 of 20 | same | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 |

The base is the product of the specification's memory list, and it meets
48% at 47.90%, with its routed ECO giving setup slack above 30 ps back for
area (`runs/r63_test_pins_and_recovery.rst`). The compact derivative meets 60%, which its slot sets. The
large-TLB derivative meets 48% with sixteen macros, and its virus power
counts 2.4 mW for every 256x128 macro although a lookup reads one bank.
Every micro-TLB size in the accepted range lies above the 50,000-cell
estimate (run s01); the design was neither padded nor cut to meet it. The
sign-off adds the specification's per-macro power to copies of the macros'
views without their placeholder power groups
(`scripts/strip_macro_power.py`, run r06).

## Status

Release 2.4 is revision 1.5 on every product. Revision 1.5 answers a
register write or read with a part taken at the first `axi_clk` edge after
the core's internal reset asserts with SLVERR, and drops its effect, as the
interface specification states (section "Core reset alone"), also in the
shortest core reset; revision 1.4 performed such a write and answered OKAY
when its other part came after release. `VERSION` reads 0x00010005. What
each release changed and left open is in `doc/release.rst`. Open now:

- `make signoff` runs the large-TLB sign-off beside the 1 GHz grade's while
  the own checks run; in r68 memory peaked at 41.9 of 47 GB and all passed,
  but in r61 and r65 the out-of-memory killer stopped a sign-off there.
- The compact derivative meets 60%, not 48%; the large-TLB derivative
  departs from the memory list (sixteen macros, 2,048 entries).
- The micro-TLB's fill rule does not compare the frame: after a page-table
  change without an invalidation it may keep the old frame for a held
  address.
- Mutants 25 and 103 survive; 103 changes no output while `clk_axi_en`
  alternates as the specification requires.
- The bench's reset-edge checks rely on the order in which Verilator runs
  two processes at one clock edge; another simulator could shift their
  bounds by one cycle.
- The timing models leave the clock port's driver, the clock uncertainty and
  the derate of the clock-to-output arcs to the integrator
  (`doc/integration.rst`).
- The base and the compact derivative are placed without port regions: the
  base's four ports lie in their bands, the compact derivative's port 3 logic
  lies 5.8 um above its band. The large-TLB derivative holds each port in its
  band and CI checks it.
- Hold at FF is +5.5 ps at `axi_wdata[4]` in shift mode in the base, and
  +6.7 ps in function mode at a second-level macro's write data; the base's
  SLVT cells rose from 941 to 2,801 (4.3%), set at global placement; why
  the new netlist needed them there was not traced.
- Model and bench gaps and every estimate are listed in `doc/release.rst`.

## Building

The project needs these tools on the path: the `signoff` command (the
project's sign-off), the team's synthesis, layout, simulation and equivalence
tools (versions, and the step each runs, are in `tools/README.rst`), OpenROAD
for pictures, KLayout, Verilator, Python 3, `patch`, the Z3 solver for the ECO
plan (`make eco-plan`), and the Debian package `rumur` for `make model`.

| Command | What it does |
|---|---|
| `make ci` | the test command: three lanes side by side at 6, 4 and 5 threads, one a product. The base's: the 1 GHz configuration's lock, design, bench, coverage and mutants and the 850 MHz configuration's design and bench, then its flow through the spare stage at 1 GHz with the floorplan check and its cases, equivalence and early sign-off. The compact's: lock, design, its flow to the same stage with the floorplan check and its cases, equivalence and early sign-off. The large-TLB's: lock, design, both benches, coverage and mutants, then its flow with the floorplan check, its cases and the port-band check, equivalence and early sign-off. Then the ECO's refusal cases; each step's time is printed |
| `make bench` | every testbench run in Verilator (`make bench-four-state` in the four-state simulator) |
| `make model` | the Murphi models of the ordering rules in four runs (outside CI) |
| `make checks` | own checks: scan shift through every chain, four-state reset, skew, Vt share, registered outputs |
| `make finish views` | RTL to the routed database with the 1 GHz constraints, GDS, LEF, Liberty of both modes per corner, netlist, SPEF, a function-mode SDC for each grade and the shift SDC |
| `make signoff` | the three products from a clean checkout, 76 minutes in r68 (125 in r65; a whole sign-off 40 to 75 minutes, two at a time; a large-TLB sign-off beside another and the own checks ran the machine's 47 GB out of memory in r61 and r65, and peaked at 41.9 GB in r68): each to GDS and its views, each final DEF against its committed checksum (`flow/*_def.sha256`), both derivatives' LEFs against the base's, four whole sign-offs two at a time, and the own checks and the floorplan check on the three final databases; fails if any part fails |
| `make check-base`, `make check-base-case`, `make base-checksum` | the final DEF against the released checksum, the refusal of a changed DEF, and the checksum written at a release |
| `make compact-finish compact-views`, `make large-finish large-views` | a derivative from RTL to its routed database, GDS and views in `build/compact` or `build/large_tlb`, with the 850 MHz constraints and the settings of `flow/compact.tcl` or `flow/large_tlb.tcl`; any other target runs there as `compact-TARGET` or `large-TARGET`, and the views' names begin with the configuration's |
| `make compact-check-floorplan`, `make large-check-floorplan` (and `-final`) | the floorplan check on a derivative's placed and final databases, with its utilization window, pin sides and order, pin tracks, the memory-port bound and macro orientation |
| `make compact-checks`, `make large-checks`, `make large-tlb-bench`, `make large-port-bands` | the own checks on a derivative's final database; the large-TLB derivative's second bench; each port's registers against its pins' band on a stage's DEF (`PORT_BANDS_STAGE`) |
| `make congestion-map CONGESTION_RUN=NAME` | a stage's global-route usage by gcell with a summary by port band, for a run record (`compact-congestion-map` for the derivative) |
| `make compare-lef` | a derivative's LEF against the base's pin by pin (names, directions, layers, sides and order along each edge) |
| `make eco-plan`, `make eco-layout`, `make eco-finish eco-views`, `make eco-checks eco-check-floorplan`, `make eco-masks`, `make eco-timing`, `make check-eco`, `make eco-equivalence`, `make eco-picture`, `make eco-cases` | an ECO's steps one by one, in `build/$(ECO)` (`eco/README.rst`, `doc/plan.rst`); no ECO is open on release 2.4, so each stops with its own message, and each layout step stops unless the rebuilt base matches the checksum |
| `make check-floorplan-final`, `make check-floorplan-cases`, `make scan-hold` | the floorplan check with the spare flops judged on their leaves, the check's cases, and the scan inputs behind hold buffers |
| `make readme-picture`, `make layout-picture`, `make ir-map IR_RUN=NAME IR_POWER_MW=P` | the floorplan picture, the routed picture and the IR maps in `doc/` (run name and virus power of the sign-off run that made them) |
| `make timing-paths`, `make port-timing`, `make read-views`, `make compare-views BASE_VIEWS=FOLDER`, `make endpoint-groups GROUPS_STAGE=7_place` | path excerpts at both grades, flat port timing, the reading of the views, the comparison with an earlier release's views, and a stage's failing endpoints by unit, for a run record |
| `make cell-breakdown`, `make ir-split`, `make exception-endpoints` | the cell breakdown, the IR split and the exception counts in `doc/` |

Build results go to `build/`, which is never committed.

## Repository

| Path | Contents |
|---|---|
| `rtl/`, `rtl/large_tlb/` | SystemVerilog RTL of revision 1.5, one module per file, and the large-TLB derivative's second-level TLB |
| `eco/` | patches of an ECO on the released base (none on release 2.4) and how one is started |
| `models/` | behavioural models of the SRAM macros |
| `tb/` | top-level testbench and reference model of revision 1.5; `tb/pending` lists the sign-off items that are not met, with their figures: it is the locked file as it stands, and release 2.4 lists none |
| `model/` | Murphi models of the ordering rules |
| `constraints/` | SDC by mode and grade (`func` at 850 MHz, `func_1ghz`, `shift`); the derivatives are built with `func` and `shift` |
| `flow/` | layout scripts, one per stage, the metal-only ECO's scripts, and the released base's DEF checksum |
| `flow/compact.tcl`, `flow/large_tlb.tcl` | the derivatives' settings, read after the base's: outline, macro row, port bands and floorplan check window |
| `flow/compact_def.sha256`, `flow/large_tlb_def.sha256` | the SHA-256 of each derivative's final DEF, committed at its release |
| `scripts/`, `checks/`, `mk/` | the project's own checks, pictures, trial and record scripts, and their make rules |
| `tests/cases/`, `tests/bench/` | inputs that the project's own scripts must refuse, the ECO cases' patch and mapping, the broken copies of the derivative's unit; the large-TLB derivative's second bench |
| `signoff/` | the sign-off configurations of the base at 850 MHz and at the 1 GHz grade |
| `signoff/spindletree_mmu_compact.toml`, `signoff/spindletree_mmu_large_tlb.toml` | the derivatives' sign-off configurations at 850 MHz, with their goals (placed cells, virus power); the large-TLB one adds its second bench |
| `signoff/*.limits.toml` | the locked limits of the four configurations: the specification's, with each derivative's die area and aspect |
| `design.json`, `design_1ghz.json`, `design_large_tlb.json` | the design descriptions at 850 MHz, at the 1 GHz grade, and of the large-TLB derivative; the compact derivative names `design.json` |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `doc/` | specification, integration notes, review table, ordering rules, release notes |
| `runs/` | run table and run records |
