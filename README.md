# Spindletree-MMU

**Release 1.2**, signed off by the release run r21 (`SIGNOFF PASS` for both
configurations, own checks pass), built from commit `07bd9bc`. Release 1.2 is
revision 0x0001_0001 of the register interface: `STATUS[3]` FAULT_RETRIED tells
software that a faulting request was retried without a record because the fault
buffer was full. It is made as a functional ECO on release 1.1's routed
database, which stays frozen: 26 cells added, 7 removed, none moved, 111 nets
routed again, pins and outline unchanged. What changed, what is delivered and
what is left open is in `doc/release.rst`.

Spindletree-MMU is the address translation slice of one graphics processing
cluster. Four client ports on the west edge each translate one request per
cycle through their own 12-entry micro-TLB. Misses share a 1,024-entry, 4-way
second-level TLB, a page-walk cache and eight hardware walkers that read a
four-level page table (4 KB and 2 MB pages) through a 256-bit memory port on
the east edge. Faults are kept in a 64-entry buffer that software reads over an
AXI4-Lite register port on the north edge. The block is hardened flat on ASAP7
at 850 MHz (SS, 0.63 V, 100 C) with twelve SRAM macros.

![Floorplan of the routed block, standard cells coloured by unit](doc/floorplan.png)

The floorplan of run r21's ECO database (`make readme-picture`), which differs
from release 1.1's only in the ECO's cells; `doc/eco_layout.png` shows those
cells and their nets (`make eco-picture`). The twelve
SRAM and register-file macros stand in a row along the north edge, named by
function, with the register column between second-level ways 1 and 2. That row
sets the width of the die. Standard cells are coloured by unit: the four port
bands from port 0 in the south, the miss queue east of ports 1 and 2, the
response buffers and the arbiter between the ports, and the walkers and memory
port under the walk cache, beside the east memory pins. Flops take their unit
from their instance names, and every other cell takes the unit of the named
cells it connects to. Clock-tree buffers, the register-port clock gate and the
reset synchronizers are grey. Marks on the die edge are the block pins,
coloured by interface. The routed picture is kept in `doc/layout.png`
(`make layout-picture`).

## Targets and results

Every figure below comes from the release run r21, a `make signoff` from a
fresh clone with an empty `build/`, unless the source column names another
run. The run rebuilt release 1.1's database byte for byte (run r20's DEF) and
signed it off, made the ECO and signed it off, and ran the project's own checks
on the ECO database (`runs/r21_release.rst`):

    SIGNOFF PASS spindletree_mmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS spindletree_mmu_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The figures are the ECO database's. The SRAM macros have typical-only Liberty
and no power of their own, so timing through the macros and every power and IR
figure rest on typical SRAM views and the specification's per-macro power, and
are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| ECO goals | cells added at most 35, removed at most 20, moved 0, nets rerouted at most 125 (set from the plan, `runs/e01_eco_plan.rst`) | 26, 7, 0, 111; no cell resized | r21 `frozen` |
| Frozen items | pins, pin order, outline, placement of release 1.1 | unchanged; placement changes only by the plan's 7 dead gates | r21 `frozen` |
| Core clock, setup | 850 MHz (1.176 ns), both modes, SS | +65.9 ps (func, SS) | r21 |
| Hold | no violation, SS and FF | +3.8 ps (FF, both modes) | r21 |
| Uncertainty, derate | 35 ps setup, 8 ps hold, 5% OCV | applied in both modes | r21 |
| Clock skew | 80 ps | 45.4 ps (sign-off); own check over every register and macro clock pin: 57.9 ps | r21 |
| SLVT share | at most 32% of cells | 2.4% | own check on r21 |
| Signals on M1 to M7 | M8 and M9 power only | met | r21 |
| Outline | die area 39,200 to 39,610 um2, aspect 1.28 to 1.32, 48% utilization | die 174.852 x 226.530 um (39,609 um2, 1.296), core 172.7 x 224.4 um, 47.4% (the macro row sets the width) | r21 |
| Static IR drop (estimate) | 3% at 1.25 times virus power (2.4% at virus power) | 1.70% VDD at `clkbuf_macro_6` (142.7, 224.9 um), 1.42% VSS at the same cell (142.7, 225.2 um), at 32.1 mW; maps `doc/ir_map_vdd.png`, `doc/ir_map_vss.png` | r21 |
| Virus power (estimate) | at most 34.0 mW (release 1.1 goal) | 32.1 mW, of which 16.1 mW the specification's macro figures | r21 |
| Translation throughput | 3.4 per ns | 3.4014 per ns | r21, bench `workload` |
| Micro-TLB hit latency | at most 5 cycles | 4 | r21, bench `latency` |
| Second-level hit latency | at most 9 cycles | 9 | r21, bench `latency` |
| Micro-TLB entries | 12 to 18 | 12 | s01 |
| Cells | about 50,000 placed; at most 66,000 (release 1.1 goal) | 63,865 placed (release 1.1: 63,846) | r21 |
| DRC, LVS, routing | clean | clean, 0 router markers | r21 |
| Coverage | 90% of lines and branches | 99.75% and 99.10% | r21 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 (the survivor is argued equivalent in `runs/m01_surviving_mutants.rst`) | r21 |
| Scan | full scan, 16 chains | 16 chains of 938 to 939 flops, shift simulated through each | own check on r21 |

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

Open:

- The timing models leave the clock port's driver, the clock uncertainty
  and the derate of the clock-to-output arcs to the integrator
  (`doc/integration.rst`).
- Model and bench gaps, and every estimate, are listed in
  `doc/release.rst`.
- The plan's hand-placed clock trunk was not built. The tree builder's tree
  meets the skew target.
- Hold is thin by design (+3.8 ps at FF on top of the 8 ps hold
  uncertainty), and the function-mode timing models are pessimistic at 64
  request pins of ports 0 and 1, as read in runs r20 and r21
  (`runs/r20_views.rst`, `runs/e03_views.rst`).
- The ECO adds 25 gates where the RTL change needs about ten, and its wiring
  cost the core reset paths 13.3 ps and `xlt3_pa[31]` 11.3 ps, all met
  (`doc/release.rst`).

## Building

The project needs these tools on the path: the `signoff` command (the
project's sign-off), the team's synthesis, layout, simulation and equivalence
tools (versions, and the step each runs, are in `tools/README.rst`), OpenROAD
for pictures, KLayout, Verilator, Python 3, `patch`, the Z3 solver for the ECO
plan (`make eco-plan`), and the Debian package `rumur` for `make model`.

| Command | What it does |
|---|---|
| `make ci` | the test command: the lock of both sign-off configurations, the ECO configuration's design, bench, coverage and mutants on the patched sources, then the frozen flow through placement with equivalence, early sign-off and the floorplan check |
| `make bench` | every testbench run in Verilator (`make bench-four-state` in the four-state simulator) |
| `make model` | both Murphi models of the ordering rules (outside CI) |
| `make checks` | own checks: scan shift through every chain, four-state reset, skew, Vt share, registered outputs |
| `make finish views` | RTL to the routed database, GDS, LEF, Liberty of both modes per corner, netlist, SPEF and SDC of each mode |
| `make signoff` | release 1.2 from a clean checkout: release 1.1's database and its sign-off, then the ECO, its views, its sign-off and the own checks on its database; fails if any part fails |
| `make eco-plan`, `make eco-layout`, `make eco-finish eco-views`, `make eco-checks eco-check-floorplan`, `make eco-equivalence`, `make eco-picture` | the ECO's steps one by one, in `build/eco1` (`doc/plan.rst`) |
| `make readme-picture`, `make layout-picture`, `make ir-map IR_RUN=NAME IR_POWER_MW=P` | the floorplan picture, the routed picture and the IR maps in `doc/` (run name and virus power of the sign-off run that made them) |
| `make timing-paths`, `make read-views` | path excerpts and the reading of the views for a run record |
| `make cell-breakdown`, `make ir-split`, `make exception-endpoints` | the cell breakdown, the IR split and the exception counts in `doc/` |

Build results go to `build/`, which is never committed.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL of release 1.1, one module per file (frozen) |
| `eco/` | revision 1.2 as patches against `rtl/` and `tb/` |
| `models/` | behavioural models of the SRAM macros |
| `tb/` | top-level testbench and reference model of release 1.1 (frozen) |
| `model/` | Murphi models of the ordering rules |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | layout scripts, one per stage |
| `scripts/`, `checks/`, `mk/` | the project's own checks, pictures and record scripts, and their make rules |
| `tests/cases/` | inputs that the project's own scripts must refuse |
| `signoff/` | sign-off configurations of release 1.1 and of the ECO, and the locked limits (no item is pending) |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `doc/` | specification, integration notes, review table, ordering rules, release notes |
| `runs/` | run table and run records |
