# Spindletree-MMU

**Release 1.4**, signed off by the release run r25 (`SIGNOFF PASS` for the
base and for the ECO, own checks pass on both), built from commit `fedb293`.
Release 1.4 is revision 1.3 of the register interface (`VERSION`
0x0001_0003): `CONTROL[1]` RETRY_IRQ_ENABLE lets FAULT_RETRIED raise
`irq_fault`. It is a metal-only ECO on release 1.3's base: 14 spare cells are
joined to the change's nets, every cell keeps its place, and only the masks
M1, V1, M2, V2, M3, V3 and M4 are made again. Both final DEFs match their
committed SHA-256 (`flow/base_def.sha256`, `flow/eco2_def.sha256`). What
changed, what is delivered and what is left open is in `doc/release.rst`.

Spindletree-MMU is the address translation slice of one graphics processing
cluster. Four client ports on the west edge each translate one request per
cycle through their own 12-entry micro-TLB. Misses share a 1,024-entry, 4-way
second-level TLB, a page-walk cache and eight hardware walkers that read a
four-level page table (4 KB and 2 MB pages) through a 256-bit memory port on
the east edge. Faults are kept in a 64-entry buffer that software reads over an
AXI4-Lite register port on the north edge. The block is hardened flat on ASAP7
at 850 MHz (SS, 0.63 V, 100 C) with twelve SRAM macros.

![Floorplan of the routed block, standard cells coloured by unit](doc/floorplan.png)

The floorplan of run r24's final database (`make readme-picture`). The twelve
SRAM and register-file macros stand in a row along the north edge, named by
function, with the register column between second-level ways 1 and 2. That row
sets the width of the die. Standard cells are coloured by unit: the four port
bands from port 0 in the south, the miss queue east of ports 1 and 2, the
response buffers and the arbiter between the ports, and the walkers and memory
port under the walk cache, beside the east memory pins. Flops take their unit
from their instance names, and every other cell takes the unit of the named
cells it connects to. Clock-tree buffers, the register-port clock gate and the
reset synchronizers are grey. The small outlined boxes are the 105 spare-cell
clusters, on grids over the port bands, the row band under the macros, the
channels between macro columns and the rows under the walk-cache stacks.
Marks on the die edge are the block pins, coloured by interface. The routed
picture is kept in `doc/layout.png` (`make layout-picture`). Release 1.4
changes no cell, so the picture holds for it too.

![Release 1.4's ECO in channel 1](doc/eco2_layout.png)

Release 1.4's ECO (`make eco-picture`, run e07's database, the same DEF as
r25's): channel 1 between two macro columns, with the row band at the
bottom. The 14 spares of `channel1_0_0` (lower cluster) and `channel1_0_1`
(upper cluster) and the three rewired registers are green; the nets that the
mapping names are yellow, whole, so the branch nets show their old wires too,
among them FAULT_RETRIED leaving to the east and the scan-enable and reset
leaves.

## Targets and results

Every figure below comes from the release run r25, a `make signoff` from a
fresh clone of `fedb293` with an empty `build/`, unless the source column names
another run. The run rebuilt release 1.3's base, found its final DEF equal to
the committed checksum and signed it off with its own checks, then made the
metal-only ECO, found its final DEF equal to its own checksum and signed it
off with the eco2 configuration and its own checks (`runs/r25_release.rst`).
The figures are those of the ECO database, the block as release 1.4 hands it
over:

    check-base: build/flow/results/12_final.def equals the released base b1a0402f97997cae3a67c69b4627d207bfd9f3b8233e70bc7e613eceb6569508: PASS
    SIGNOFF PASS spindletree_mmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    check-eco: build/eco2/flow/results/12_final.def equals the released ECO 4794c52345820ec4e6c75376cf259842d3b23ab2444ccbf6e5d819c5f53f12a3: PASS
    SIGNOFF PASS spindletree_mmu_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The SRAM macros have typical-only Liberty and no power of their own, so timing
through the macros and every power and IR figure rest on typical SRAM views
and the specification's per-macro power, and are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup | 850 MHz (1.176 ns), both modes, SS | +50.1 ps (func, SS; release 1.3: +50.3 ps) | r25 |
| Hold | no violation, SS and FF | +1.2 ps (FF, both modes; release 1.3: +1.2 ps) | r25 |
| Uncertainty, derate | 35 ps setup, 8 ps hold, 5% OCV | applied in both modes | r25 |
| Clock skew | 80 ps | 40.1 ps (sign-off); own check over every register and macro clock pin: 53.8 ps | r25 |
| SLVT share | at most 32% of cells | 2.3% | own check on r25 |
| Signals on M1 to M7 | M8 and M9 power only | met | r25 |
| Outline | die area 39,200 to 39,610 um2, aspect 1.28 to 1.32, 48% utilization | die 174.852 x 226.530 um (39,609 um2, 1.296), core 172.7 x 224.4 um, 47.7% (the macro row sets the width) | r25 |
| Pins and abstract | release 1.3's | LEF equal pin for pin, both SDC files equal | e07 views |
| Metal-only change | no cell added, removed, resized or moved; base layers and V4 to M9 unchanged | 0, 0, 0, 0; 32 nets rerouted (goal at most 34); `frozen` passes every layer from V4 to M9; GDS differs in M1 to M4 and V1 to V3 only | r25 |
| Static IR drop (estimate) | 3% at 1.25 times virus power (2.4% at virus power) | 1.72% VDD at `clkbuf_macro_6` (142.7, 224.9 um), 1.42% VSS at the same cell (142.7, 225.2 um), at 32.3 mW; maps `doc/ir_map_vdd.png`, `doc/ir_map_vss.png` (r24) | r25 |
| Virus power (estimate) | at most 34.0 mW (release 1.1 goal) | 32.3 mW, of which 16.1 mW the specification's macro figures | r25 |
| Translation throughput | 3.4 per ns | 3.4014 per ns | r25, bench `workload` |
| Micro-TLB hit latency | at most 5 cycles | 4 | r25, bench `latency` |
| Second-level hit latency | at most 9 cycles | 9 | r25, bench `latency` |
| Micro-TLB entries | 12 to 18 | 12 | s01 |
| Cells | about 50,000 placed; at most 66,000 (release 1.1 goal) | 64,687 placed, 1,470 of them spare cells, 14 of those now in use | r25 |
| Spare cells | every site within 20 um of a cluster | 105 clusters of 14 cells, farthest site 16.7 um; 1,456 left | floorplan check on r25 |
| Scan | full scan, 16 chains | 16 chains of 938 to 940 flops (chain 6 takes the new register), shift simulated through each; 42 hold buffers on scan inputs | own checks on r25 |
| Rebuild | byte for byte | base and ECO final DEFs equal their committed checksums and runs r24's and e07's | r25 |
| DRC, LVS, routing | clean | clean, 0 router markers | r25 |
| Coverage | 90% of lines and branches | 99.75% and 99.10% (revision 1.3) | r25 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 (the survivor is argued equivalent in `runs/m01_surviving_mutants.rst`) | r25 |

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

Open:

- The timing models leave the clock port's driver, the clock uncertainty
  and the derate of the clock-to-output arcs to the integrator
  (`doc/integration.rst`).
- Model and bench gaps, and every estimate, are listed in
  `doc/release.rst`.
- The plan's hand-placed clock trunk was not built. The tree builder's tree
  meets the skew target.
- Hold is thin: +1.2 ps at FF on top of the 8 ps hold uncertainty, at the
  write data of a second-level TLB macro, which the sign-off reads 4.2 ps
  below the layout tool. Setup is +50.1 ps, release 1.3's path
  (`runs/r24_release.rst`).
- 41 scan inputs keep hold buffers, 16 of them behind the `scan_in` ports.
- The own equivalence check of the ECO's netlist (`make eco-equivalence`)
  ended INCONCLUSIVE; the sign-off's `equiv` and `rtl` prove the ECO database
  (`runs/e06_metal_eco.rst`).
- The function-mode SDC of the views refers the core port delays to an unused
  spare flop's clock pin (`doc/integration.rst`).

## Building

The project needs these tools on the path: the `signoff` command (the
project's sign-off), the team's synthesis, layout, simulation and equivalence
tools (versions, and the step each runs, are in `tools/README.rst`), OpenROAD
for pictures, KLayout, Verilator, Python 3, `patch`, the Z3 solver for the ECO
plan (`make eco-plan`), and the Debian package `rumur` for `make model`.

| Command | What it does |
|---|---|
| `make ci` | the test command: the sign-off's lock, design, bench, coverage and mutants for the base and for the ECO's patched copy, then the flow through global placement and the spare stage with the floorplan check and its cases, equivalence, the early sign-off and the ECO's refusal cases |
| `make bench` | every testbench run in Verilator (`make bench-four-state` in the four-state simulator) |
| `make model` | both Murphi models of the ordering rules (outside CI) |
| `make checks` | own checks: scan shift through every chain, four-state reset, skew, Vt share, registered outputs |
| `make finish views` | RTL to the routed database, GDS, LEF, Liberty of both modes per corner, netlist, SPEF and SDC of each mode |
| `make signoff` | release 1.4 from a clean checkout, about two hours: the base to GDS and its views, its final DEF against `flow/base_def.sha256`, its whole sign-off with its own checks and floorplan check; then the metal-only ECO and its views, its final DEF against `flow/eco2_def.sha256`, its whole sign-off with its own checks, its floorplan check and the mask list; fails if any part fails |
| `make check-base`, `make check-base-case`, `make base-checksum` | the final DEF against the released checksum, the refusal of a changed DEF, and the checksum written at a release |
| `make eco-plan`, `make eco-layout`, `make eco-finish eco-views`, `make eco-checks eco-check-floorplan`, `make eco-masks`, `make eco-timing`, `make check-eco`, `make eco-equivalence`, `make eco-picture`, `make eco-cases` | the ECO's steps one by one (release 1.4's is `eco2`, from the patches and spare mapping under `eco/`), in `build/$(ECO)` (`eco/README.rst`, `doc/plan.rst`); each layout step stops unless the rebuilt base matches the checksum |
| `make check-floorplan-final`, `make check-floorplan-cases`, `make scan-hold` | the floorplan check with the spare flops judged on their leaves, the check's cases, and the scan inputs behind hold buffers |
| `make readme-picture`, `make layout-picture`, `make ir-map IR_RUN=NAME IR_POWER_MW=P` | the floorplan picture, the routed picture and the IR maps in `doc/` (run name and virus power of the sign-off run that made them) |
| `make timing-paths`, `make read-views`, `make compare-views BASE_VIEWS=FOLDER` | path excerpts, the reading of the views, and the comparison with an earlier release's views, for a run record |
| `make cell-breakdown`, `make ir-split`, `make exception-endpoints` | the cell breakdown, the IR split and the exception counts in `doc/` |

Build results go to `build/`, which is never committed.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL of revision 1.2 (releases 1.2 and 1.3; revision 1.3 is `eco/rtl.patch` on it), one module per file, equal to the locked copy |
| `eco/` | release 1.4's patches to copies of `rtl/` and `tb/` (revision 1.3) and its spare mapping, and how the ECO steps use them |
| `models/` | behavioural models of the SRAM macros |
| `tb/` | top-level testbench and reference model of revision 1.2, equal to the locked copy |
| `model/` | Murphi models of the ordering rules |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | layout scripts, one per stage, the metal-only ECO's scripts, and the released base's and ECO's DEF checksums |
| `scripts/`, `checks/`, `mk/` | the project's own checks, pictures and record scripts, and their make rules |
| `tests/cases/` | inputs that the project's own scripts must refuse |
| `signoff/` | the sign-off configurations of the base and of the ECO `eco2`, and the locked limits (no item is pending) |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `doc/` | specification, integration notes, review table, ordering rules, release notes |
| `runs/` | run table and run records |
