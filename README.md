# Spindletree-MMU

**Release 2.0**, signed off by the release run r37 (`SIGNOFF PASS` at 850 MHz
and at the 1 GHz grade on one database, own checks pass), built from commit
`2f3c818`. Release 2.0 is a new all-layer base of revision 1.3 (`VERSION`
0x0001_0003, which release 1.4 made as a metal-only ECO) in the same slot as
release 1.3: the same outline, macro row, pins, pin order and bumps. The
layout is built once with the 1 GHz constraints and signed off twice, with
`signoff/spindletree_mmu.toml` at the specification's 850 MHz and with
`signoff/spindletree_mmu_1ghz.toml` at the 1 GHz grade. No RTL change was
needed for the grade. The final DEF matches its committed SHA-256
(`flow/base_def.sha256`). What changed, what is delivered and what is left
open is in `doc/release.rst`.

Spindletree-MMU is the address translation slice of one graphics processing
cluster. Four client ports on the west edge each translate one request per
cycle through their own 12-entry micro-TLB. Misses share a 1,024-entry, 4-way
second-level TLB, a page-walk cache and eight hardware walkers that read a
four-level page table (4 KB and 2 MB pages) through a 256-bit memory port on
the east edge. Faults are kept in a 64-entry buffer that software reads over an
AXI4-Lite register port on the north edge. The block is hardened flat on ASAP7
at 850 MHz and at a 1 GHz grade (SS, 0.63 V, 100 C) with twelve SRAM macros.

![Floorplan of the routed block, standard cells coloured by unit](doc/floorplan.png)

The floorplan of run r37's final database (`make readme-picture`). The twelve
SRAM and register-file macros stand in a row along the north edge, named by
function, with the register column between second-level ways 1 and 2. That row
sets the width of the die. Standard cells are coloured by unit: the four port
bands (port 0 in the south, then ports 1, 3 and 2), the miss queue east of
ports 1 and 3, the response buffers and the arbiter between the ports, and the walkers and memory
port under the walk cache, beside the east memory pins. Flops take their unit
from their instance names, and every other cell takes the unit of the named
cells it connects to. Clock-tree buffers, the register-port clock gate and the
reset synchronizers are grey. The small outlined boxes are the 105 spare-cell
clusters, on grids over the port bands, the row band under the macros, the
channels between macro columns and the rows under the walk-cache stacks.
Marks on the die edge are the block pins, coloured by interface. The routed
picture is kept in `doc/layout.png` (`make layout-picture`).

## Targets and results

Every figure below comes from the release run r37, a `make signoff` from a
fresh clone of `2f3c818` with an empty `build/`, unless the source column
names another run. The run built the base, found its final DEF equal to the
committed checksum, signed it off at 1 GHz while its own checks ran, then
signed it off at 850 MHz (`runs/r37_release.rst`):

    check-base: build/flow/results/12_final.def equals the released base 1adcfc8653fb3f783b0b3ff7f6c4c8cfc3a5699950d5fef3cbe8d96cc1746b94: PASS
    SIGNOFF PASS spindletree_mmu_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS spindletree_mmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The SRAM macros have typical-only Liberty and no power of their own, so timing
through the macros and every power and IR figure rest on typical SRAM views
and the specification's per-macro power, and are estimates.

| Target | Specification | Measured at 850 MHz | Measured at 1 GHz | Source |
|---|---|---|---|---|
| Core clock, setup | 1.176 ns and 1.000 ns, both modes, SS | +225.7 ps (func, SS) | +49.7 ps (release 1.4 at 850 MHz: +50.1 ps) | r37 |
| Hold | no violation, SS and FF | +6.1 ps (FF, both modes) | +6.1 ps (FF, both modes; release 1.4: +1.2 ps) | r37 |
| Uncertainty, derate | 35 ps setup, 8 ps hold, 5% OCV | applied in both modes | applied in both modes | r37 |
| Clock skew | 80 ps | 33.9 ps (sign-off); own check over every register and macro clock pin: 54.3 ps | same tree | r37 |
| Port timing | budgets in ps at both grades | worst core port +225.0 ps (`req*` in) | worst core port +49.0 ps (`req*` in) | flat port timing of r36 (`doc/integration.rst`) |
| SLVT share | at most 32% of cells | 685 of 64,717 (1.1%; release 1.4: 2.3%) | same cells | own check on r37 |
| Signals on M1 to M7 | M8 and M9 power only | met | met | r37 |
| Outline | die area 39,200 to 39,610 um2, aspect 1.28 to 1.32, 48% utilization | die 174.852 x 226.530 um (39,609 um2, 1.296), core 172.7 x 224.4 um, 47.8% by the floorplan check | same | r37 |
| Pins and abstract | release 1.3's | LEF equal to release 1.3's and 1.4's pin for pin | same | r36 views |
| Static IR drop (estimate) | 3% at 1.25 times virus power (2.4% at virus power) | 1.73% VDD at `clkbuf_leaf_45_clk`, 1.35% VSS, at 32.5 mW | 2.04% VDD at `clkbuf_leaf_45_clk` (105.9, 140.7 um), 1.59% VSS, at 38.2 mW; maps `doc/ir_map_vdd.png`, `doc/ir_map_vss.png` | r37 |
| Virus power (estimate) | at most 34.0 mW at 850 MHz, 40.0 mW at 1 GHz (goals) | 32.47 mW, of which 16.1 mW the specification's macro figures | 38.19 mW, of which 18.9 mW the grade's macro figures | r37 |
| Translation throughput | 3.4 per ns, 4.0 per ns | 3.4014 per ns | 4.0 per ns | r37, bench `workload` |
| Micro-TLB hit latency | at most 5 cycles | 4 | 4 | r37, bench `latency` |
| Second-level hit latency | at most 9 cycles | 9 | 9 | r37, bench `latency` |
| Micro-TLB entries | 12 to 18 | 12 | 12 | s01 |
| Cells | about 50,000 placed; at most 66,000 (goal) | 64,717 placed, 1,470 of them spare cells | same | r37 |
| Spare cells | every site within 20 um of a cluster | 105 clusters of 14 cells, none in use | same | floorplan check on r37 |
| Scan | full scan, 16 chains | 16 chains of 939 flops, shift simulated through each | same | own checks on r37 |
| Rebuild | byte for byte | final DEF equal to the committed checksum and run r36's | same | r37 |
| DRC, LVS, routing | clean | clean, 0 router markers | clean | r37 |
| Coverage | 90% of lines and branches | 99.75% and 99.10% | 99.75% and 99.10% | r37 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 (the survivor is argued equivalent in `runs/m01_surviving_mutants.rst`) | r37 |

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

Closed:

- Specification (`doc/interface.rst`, `doc/plan.rst`), integration notes
  with the timing exceptions and the integrator's requirements, and the
  design review table, every finding with its test or run.
- Ordering rules model-checked in Murphi (`doc/ordering.rst`, `make model`),
  the cycle model at the pipeline as built.
- Full-size RTL, frozen at `07b38d3` and changed once after the freeze
  (`ce3624c`, a retry without a second-level lookup that the cycle model found,
  `runs/rtl_freeze.rst`). The twelve bench runs pass in Verilator and in the
  four-state simulator, including both resets at the minimum overlap.
- Every surviving mutant has a killing test or a written equivalence
  argument (`runs/m01_surviving_mutants.rst`).
- Flow from RTL to GDS and hand-off views in both modes, and the whole
  sign-off with the own checks from a clean checkout.
- Release 1.1: hold and repair buffers, clock gates and clock tree recovered,
  outline re-derived from the recovered cell area, QN inverters kept for the
  register-by-register proof (`doc/release.rst`, run records `r11` to `r20`).
- Release 1.2: `STATUS[3]` FAULT_RETRIED as a functional ECO on release 1.1's
  routed database, with its plan, goals, review findings ECO-1 to ECO-5 and
  their tests, its own sign-off configuration and the views read in all six
  models (run records `e01` to `e03`, `r21`).
- Release 1.3: revision 1.2 folded into the RTL and built as a new base with
  105 spare-cell clusters and leaf-ordered scan chains, review findings R13-1
  to R13-5 with their tests, the floorplan check's spare items each seen to
  fail on a case, the ECO scripts retargeted to the new base, the final DEF's
  checksum committed and matched by the release run, and the views read
  against release 1.2's (run records `r22` to `r24`, `e05`).
- Release 1.4: revision 1.3 of the register interface as a metal-only ECO on
  release 1.3's base, mapped by hand onto 14 spare cells, routed with every
  other net held, review findings R14-1 to R14-5 with their tests, the ECO's
  refusals each seen to fail on a case in CI, the ECO DEF's checksum committed
  and matched, the masks listed from the GDS comparison, and the views
  compared with release 1.3's (run records `e06`, `e07`, `r25`).
- Release 2.0: revision 1.3 folded into the RTL and the bench, a new base
  closed at 1 GHz in release 1.3's slot with no RTL change, the flow's setup
  repair without timing buffers and with SLVT held back, a routed hold margin
  that covers the gap to sign-off, one database signed off at 850 MHz and at
  the 1 GHz grade, a function-mode SDC view for each grade whose port delays
  refer to a functional register, review findings R20-1 to R20-7 with their
  tests, and release 1.4's ECO configuration retired with the ECO scripts and
  refusal cases kept (run records `r26` to `r37`).

Open:

- The timing models leave the clock port's driver, the clock uncertainty
  and the derate of the clock-to-output arcs to the integrator
  (`doc/integration.rst`).
- Model and bench gaps, and every estimate, are listed in
  `doc/release.rst`.
- The plan's hand-placed clock trunk was not built. The tree builder's tree
  meets the skew target.
- Hold is +6.1 ps at FF on top of the 8 ps hold uncertainty, at the write
  data of a second-level TLB macro, which sign-off reads 4.0 ps below the
  layout tool; the routed hold margin of 10 ps covers that gap.
- The own equivalence check of release 1.4's ECO netlist ended INCONCLUSIVE
  and was not run again; that ECO retired with release 1.3's base.

## Building

The project needs these tools on the path: the `signoff` command (the
project's sign-off), the team's synthesis, layout, simulation and equivalence
tools (versions, and the step each runs, are in `tools/README.rst`), OpenROAD
for pictures, KLayout, Verilator, Python 3, `patch`, the Z3 solver for the ECO
plan (`make eco-plan`), and the Debian package `rumur` for `make model`.

| Command | What it does |
|---|---|
| `make ci` | the test command: the 1 GHz configuration's lock, design, bench, coverage and mutants, the 850 MHz configuration's design and bench, then the flow through global placement and the spare stage at 1 GHz with the floorplan check and its cases, equivalence, the early sign-off of the grade and the ECO's refusal cases |
| `make bench` | every testbench run in Verilator (`make bench-four-state` in the four-state simulator) |
| `make model` | both Murphi models of the ordering rules (outside CI) |
| `make checks` | own checks: scan shift through every chain, four-state reset, skew, Vt share, registered outputs |
| `make finish views` | RTL to the routed database with the 1 GHz constraints, GDS, LEF, Liberty of both modes per corner, netlist, SPEF, a function-mode SDC for each grade and the shift SDC |
| `make signoff` | release 2.0 from a clean checkout, about two hours: the base to GDS and its views, its final DEF against `flow/base_def.sha256`, its whole sign-off at 1 GHz while its own checks and floorplan check run, then its whole sign-off at 850 MHz; fails if any part fails |
| `make check-base`, `make check-base-case`, `make base-checksum` | the final DEF against the released checksum, the refusal of a changed DEF, and the checksum written at a release |
| `make eco-plan`, `make eco-layout`, `make eco-finish eco-views`, `make eco-checks eco-check-floorplan`, `make eco-masks`, `make eco-timing`, `make check-eco`, `make eco-equivalence`, `make eco-picture`, `make eco-cases` | an ECO's steps one by one, in `build/$(ECO)` (`eco/README.rst`, `doc/plan.rst`); no ECO is open on release 2.0, so each stops with its own message, and each layout step stops unless the rebuilt base matches the checksum |
| `make check-floorplan-final`, `make check-floorplan-cases`, `make scan-hold` | the floorplan check with the spare flops judged on their leaves, the check's cases, and the scan inputs behind hold buffers |
| `make readme-picture`, `make layout-picture`, `make ir-map IR_RUN=NAME IR_POWER_MW=P` | the floorplan picture, the routed picture and the IR maps in `doc/` (run name and virus power of the sign-off run that made them) |
| `make timing-paths`, `make port-timing`, `make read-views`, `make compare-views BASE_VIEWS=FOLDER`, `make endpoint-groups GROUPS_STAGE=7_place` | path excerpts at both grades, flat port timing, the reading of the views, the comparison with an earlier release's views, and a stage's failing endpoints by unit, for a run record |
| `make cell-breakdown`, `make ir-split`, `make exception-endpoints` | the cell breakdown, the IR split and the exception counts in `doc/` |

Build results go to `build/`, which is never committed.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL of revision 1.3, one module per file |
| `eco/` | patches of an ECO on the released base (none on release 2.0) and how one is started |
| `models/` | behavioural models of the SRAM macros |
| `tb/` | top-level testbench and reference model of revision 1.3, equal to the locked copy |
| `model/` | Murphi models of the ordering rules |
| `constraints/` | SDC by mode and grade (`func` at 850 MHz, `func_1ghz`, `shift`) |
| `flow/` | layout scripts, one per stage, the metal-only ECO's scripts, and the released base's DEF checksum |
| `scripts/`, `checks/`, `mk/` | the project's own checks, pictures, trial and record scripts, and their make rules |
| `tests/cases/` | inputs that the project's own scripts must refuse, and the ECO cases' test patch and mapping |
| `signoff/` | the sign-off configurations at 850 MHz and at the 1 GHz grade, and the locked limits of both (no item is pending) |
| `design.json`, `design_1ghz.json` | the design descriptions at 850 MHz and at the 1 GHz grade, which the two configurations name |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `doc/` | specification, integration notes, review table, ordering rules, release notes |
| `runs/` | run table and run records |
