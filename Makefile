DESIGN := spindletree_mmu
FLOW ?= build/flow
RESULTS := $(FLOW)/results
REPORTS := $(FLOW)/reports
LOGS := $(FLOW)/logs
STAMPS := $(FLOW)/stamps
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
MACROS := fakeram_256x128 fakeram7_128x64 fakeregfile_32x46 fakeregfile_64x64
# The design description names the RTL: a derivative with its own units names its own.
DESIGN_JSON ?= design.json
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
GRADE_CONFIG := signoff/$(DESIGN)_1ghz.toml
# The layout is built once, with the function-mode constraints of the 1 GHz grade, and signed off
# at both grades.
FLOW_SDC := constraints/func_1ghz.sdc
export FLOW_SDC
# A physical derivative names its settings file (read after flow/config.tcl by every stage) and
# the stem of its views' file names. The base has neither.
FLOW_SETTINGS ?=
VIEW_STEM ?= $(DESIGN)
# The routed database that the limit stage on the test-pin nets reads, and the finishing stage after
# it: the routed ECO's, or in a derivative the shift-mode hold stage's after it.
ROUTED_STAGE ?= 11_eco
export FLOW_SETTINGS VIEW_STEM ROUTED_STAGE

# Synthesis settings. PARAMETERS takes NAME=VALUE words for the top (MICRO_TLB_ENTRIES=12).
PARAMETERS ?=
CLOCK_GATING ?= 1
# Runs repeat exactly at a set thread count: 8 for every product's build, fewer in CI's lanes.
THREADS ?= 8
export LAYOUT_THREADS := $(THREADS)

export TMPDIR := /tmp
export FLOW_DIR := $(FLOW)
export PLATFORM_DIR

.PHONY: all synth floorplan scan pdn global-place stitch spares place timing global-route ci ci-signoff ci-flow ci-compact \
        ci-large-signoff ci-large-flow compact-build large-build \
        check-floorplan check-floorplan-final port-bands check-port-bands-case check-base base-checksum check-base-case compare-base-case equivalence early picture ir-map ir-split cell-breakdown exception-endpoints ir-estimate macro-liberty model cts route eco finish gds views signoff FORCE

all: timing

include tools/flow.mk
-include tools/sim.mk
-include mk/bench.mk
-include mk/large_tlb_bench.mk
-include tools/checks.mk
-include mk/pictures.mk
-include mk/records.mk
-include mk/power.mk
-include mk/cases.mk
-include mk/eco.mk
-include mk/eco_cases.mk
-include tools/eco.mk
-include mk/compact.mk

# CONTENT STAMPS
# A stage reruns when the content of its inputs changes, not their dates. Its stamp holds their
# checksums and is rewritten only when these differ.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

SYNTH_NETLIST := $(FLOW)/synth/$(DESIGN).v
export SYNTH_NETLIST
LAYOUT_SCRIPTS := flow/config.tcl $(FLOW_SDC) $(LAYOUT_HOOKS) $(FLOW_SETTINGS)

$(STAMPS)/synth: $(RTL) $(SYNTH_INPUTS) $(FLOW_SDC) FORCE
	$(call stamp,,$(PARAMETERS) $(CLOCK_GATING))
$(STAMPS)/2_floorplan: $(SYNTH_NETLIST) flow/floorplan.tcl $(LAYOUT_SCRIPTS) FORCE
	$(call stamp)
$(STAMPS)/3_scan: $(RESULTS)/2_floorplan.odb flow/scan_swap.tcl $(LAYOUT_SCRIPTS) FORCE
	$(call stamp)
$(STAMPS)/4_pdn: $(RESULTS)/3_scan.odb flow/pdn.tcl $(LAYOUT_SCRIPTS) FORCE
	$(call stamp)
$(STAMPS)/5_global_place: $(RESULTS)/4_pdn.odb flow/global_place.tcl flow/port_cells.tcl $(LAYOUT_SCRIPTS) FORCE
	$(call stamp)
$(STAMPS)/6_scan_stitch: $(RESULTS)/5_global_place.odb flow/scan_stitch.tcl $(LAYOUT_SCRIPTS) FORCE
	$(call stamp)
$(STAMPS)/6_spare_cells: $(RESULTS)/6_scan_stitch.odb flow/spare_cells.tcl $(LAYOUT_SCRIPTS) FORCE
	$(call stamp)
$(STAMPS)/7_place: $(RESULTS)/6_spare_cells.odb flow/place.tcl $(LAYOUT_SCRIPTS) FORCE
	$(call stamp)
$(STAMPS)/7_place_timing: $(RESULTS)/7_place.odb flow/timing.tcl $(LAYOUT_SCRIPTS) FORCE
	$(call stamp)
$(STAMPS)/8_cts: $(RESULTS)/7_place.odb flow/cts.tcl flow/scan_order.tcl $(LAYOUT_SCRIPTS) FORCE
	$(call stamp)
$(STAMPS)/9_global_route: $(RESULTS)/8_cts.odb flow/global_route.tcl $(LAYOUT_SCRIPTS) FORCE
	$(call stamp)
$(STAMPS)/10_detail_route: $(RESULTS)/9_global_route.odb flow/detail_route.tcl $(LAYOUT_SCRIPTS) FORCE
	$(call stamp)
$(STAMPS)/11_eco: $(RESULTS)/10_detail_route.odb flow/eco.tcl $(LAYOUT_SCRIPTS) FORCE
	$(call stamp)
$(STAMPS)/11_eco_shift: $(RESULTS)/11_eco.odb flow/eco_shift.tcl constraints/shift.sdc $(LAYOUT_SCRIPTS) FORCE
	$(call stamp)
$(STAMPS)/11_eco_electrical: $(RESULTS)/$(ROUTED_STAGE).odb flow/eco_electrical.tcl $(LAYOUT_SCRIPTS) FORCE
	$(call stamp,,$(ROUTED_STAGE))
$(STAMPS)/12_final: $(RESULTS)/11_eco_electrical.odb flow/finish.tcl $(LAYOUT_SCRIPTS) FORCE
	$(call stamp)
$(STAMPS)/gds: $(RESULTS)/12_final.def scripts/merge_gds.py FORCE
	$(call stamp)
$(STAMPS)/views: $(RESULTS)/12_final.odb flow/views.tcl constraints/func.sdc constraints/shift.sdc \
    scripts/reference_pin.tcl scripts/check_reference_pins.py $(LAYOUT_SCRIPTS) FORCE
	$(call stamp)

# STAGES
$(SYNTH_NETLIST): $(STAMPS)/synth
	$(run_synthesis)

$(RESULTS)/2_floorplan.odb: $(STAMPS)/2_floorplan
	$(call run_layout,floorplan,2_floorplan)
$(RESULTS)/3_scan.odb: $(STAMPS)/3_scan
	$(call run_layout,scan_swap,3_scan)
$(RESULTS)/4_pdn.odb: $(STAMPS)/4_pdn
	$(call run_layout,pdn,4_pdn)
$(RESULTS)/5_global_place.odb: $(STAMPS)/5_global_place
	$(call run_layout,global_place,5_global_place)
$(RESULTS)/6_scan_stitch.odb: $(STAMPS)/6_scan_stitch
	$(call run_layout,scan_stitch,6_scan_stitch)
$(RESULTS)/6_spare_cells.odb: $(STAMPS)/6_spare_cells
	$(call run_layout,spare_cells,6_spare_cells)
$(RESULTS)/7_place.odb: $(STAMPS)/7_place
	$(call run_layout,place,7_place)
$(REPORTS)/7_place.setup.txt: $(STAMPS)/7_place_timing
	$(call run_layout,timing,7_place_timing,STAGE=7_place)
	@cat $(REPORTS)/7_place.wns.txt $(REPORTS)/7_place.tns.txt

$(RESULTS)/8_cts.odb: $(STAMPS)/8_cts
	$(call run_layout,cts,8_cts)
$(RESULTS)/9_global_route.odb: $(STAMPS)/9_global_route
	$(call run_layout,global_route,9_global_route)
$(RESULTS)/10_detail_route.odb: $(STAMPS)/10_detail_route
	$(call run_layout,detail_route,10_detail_route)
$(RESULTS)/11_eco.odb: $(STAMPS)/11_eco
	$(call run_layout,eco,11_eco)
$(RESULTS)/11_eco_shift.odb: $(STAMPS)/11_eco_shift
	$(call run_layout,eco_shift,11_eco_shift)
$(RESULTS)/11_eco_electrical.odb: $(STAMPS)/11_eco_electrical
	$(call run_layout,eco_electrical,11_eco_electrical)
$(RESULTS)/12_final.odb: $(STAMPS)/12_final
	$(call run_layout,finish,12_final)

# The stage writes its DEF with its database.
$(RESULTS)/12_final.def: $(RESULTS)/12_final.odb

$(RESULTS)/$(VIEW_STEM).gds: $(STAMPS)/gds
	@echo "gds: $(LOGS)/gds.log"
	@python3 scripts/merge_gds.py --platform $(PLATFORM_DIR) --def $(RESULTS)/12_final.def \
	    --macros "$(MACROS)" --out $@ > $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; exit 1; }

# One session a corner, so that each timing model holds its own corner's delays alone. The
# function-mode models, the abstract and the SDC of the layout's grade come from the layout's
# constraints. Where the layout is built at 1 GHz, the 850 MHz grade's SDC has a session of its
# own. A written SDC whose port delays refer to a spare cell is removed with its target. The
# views' file names begin with the stem: the design's name, or the derivative's.
VIEWS := $(FLOW)/views
LAYOUT_SDC_NAME := $(basename $(notdir $(FLOW_SDC)))
check_reference_pins = @python3 scripts/check_reference_pins.py $(1) || { rm -f $(sort $@ $(1)); exit 1; }

$(VIEWS)/$(VIEW_STEM)_SS.lib: $(STAMPS)/views
	$(call run_layout,views,views_SS,VIEW_CORNER=SS VIEW_DIR=$(VIEWS))
	$(call check_reference_pins,$(VIEWS)/$(VIEW_STEM)_$(LAYOUT_SDC_NAME).sdc)
$(VIEWS)/$(VIEW_STEM)_TT.lib: $(STAMPS)/views
	$(call run_layout,views,views_TT,VIEW_CORNER=TT VIEW_DIR=$(VIEWS))
$(VIEWS)/$(VIEW_STEM)_FF.lib: $(STAMPS)/views
	$(call run_layout,views,views_FF,VIEW_CORNER=FF VIEW_DIR=$(VIEWS))
ifneq ($(LAYOUT_SDC_NAME),func)
$(VIEWS)/$(VIEW_STEM)_func.sdc: $(STAMPS)/views
	$(call run_layout,views,views_850mhz_SS,VIEW_SDC=constraints/func.sdc VIEW_CORNER=SS VIEW_DIR=$(VIEWS))
	$(call check_reference_pins,$@)
else
$(VIEWS)/$(VIEW_STEM)_func.sdc: $(VIEWS)/$(VIEW_STEM)_SS.lib
endif
# Shift-mode models carry the mode in their names
$(VIEWS)/$(VIEW_STEM)_shift_%.lib: $(STAMPS)/views
	$(call run_layout,views,views_shift_$*,VIEW_MODE=shift VIEW_CORNER=$* VIEW_DIR=$(VIEWS))
	$(if $(filter SS,$*),$(call check_reference_pins,$(VIEWS)/$(VIEW_STEM)_shift.sdc))
# A derivative's netlist and parasitics carry its name as well.
$(VIEWS)/$(VIEW_STEM).v: $(RESULTS)/12_final.odb
	@mkdir -p $(@D)
	cp $(RESULTS)/12_final.v $@
$(VIEWS)/$(VIEW_STEM).spef: $(RESULTS)/12_final.odb
	@mkdir -p $(@D)
	cp $(RESULTS)/12_final.spef $@

synth: $(SYNTH_NETLIST)
floorplan: $(RESULTS)/2_floorplan.odb
scan: $(RESULTS)/3_scan.odb
pdn: $(RESULTS)/4_pdn.odb
global-place: $(RESULTS)/5_global_place.odb
stitch: $(RESULTS)/6_scan_stitch.odb
spares: $(RESULTS)/6_spare_cells.odb
place: $(RESULTS)/7_place.odb
timing: $(REPORTS)/7_place.setup.txt
cts: $(RESULTS)/8_cts.odb
global-route: $(RESULTS)/9_global_route.odb
route: $(RESULTS)/10_detail_route.odb
eco: $(RESULTS)/11_eco.odb
finish: $(RESULTS)/12_final.odb $(RESULTS)/$(VIEW_STEM).gds
gds: $(RESULTS)/$(VIEW_STEM).gds
views: $(foreach corner,SS TT FF,$(VIEWS)/$(VIEW_STEM)_$(corner).lib $(VIEWS)/$(VIEW_STEM)_shift_$(corner).lib) \
    $(VIEWS)/$(VIEW_STEM)_func.sdc $(if $(FLOW_SETTINGS),$(VIEWS)/$(VIEW_STEM).v $(VIEWS)/$(VIEW_STEM).spef)

# CHECKS
# On the placed design the spare flops' clock pins are on clk itself; on the final database each
# must be on an ungated leaf of the tree.
check-floorplan: $(RESULTS)/7_place.odb
	$(call run_layout_script,scripts/check_floorplan.tcl,check_floorplan,LAYOUT_DEF=$(RESULTS)/7_place.def SPARE_CLOCK=root)

check-floorplan-final: $(RESULTS)/12_final.odb
	$(call run_layout_script,scripts/check_floorplan.tcl,check_floorplan_final,LAYOUT_DEF=$(RESULTS)/12_final.def SPARE_CLOCK=leaf)

# Each port's registers against its own pins' band, on a stage's DEF. The released base and
# compact layouts fail it (run r45), so only the large-TLB derivative's lane of CI runs it.
PORT_BANDS_STAGE ?= 7_place
port-bands: $(RESULTS)/$(PORT_BANDS_STAGE).odb
	python3 scripts/port_bands.py $(RESULTS)/$(PORT_BANDS_STAGE).def

check-port-bands-case:
	@if python3 scripts/port_bands.py tests/cases/port_bands_crossed.def > build/port_bands_crossed.txt; then \
	    cat build/port_bands_crossed.txt; echo "check-port-bands-case: crossed ports accepted: FAIL"; exit 1; fi; \
	grep -q "^FAIL: .* for port 2, 3$$" build/port_bands_crossed.txt || \
	    { cat build/port_bands_crossed.txt; echo "check-port-bands-case: not refused for ports 2 and 3: FAIL"; exit 1; }; \
	echo "check-port-bands-case: ports 2 and 3 crossed, refused: PASS"

# SIGN-OFF MACRO VIEWS
# The sign-off reads the SRAM and register-file views without their power groups. The
# specification's per-macro figures stand in for that power, and the sign-off adds them to
# whatever the view carries, so the views' placeholder tables would count twice.
MACRO_LIBERTY := $(foreach macro,$(MACROS),build/liberty/$(macro).lib)

build/liberty/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib scripts/strip_macro_power.py
	@mkdir -p $(@D)
	python3 scripts/strip_macro_power.py $< $@

macro-liberty: $(MACRO_LIBERTY)

early: $(RESULTS)/7_place.odb $(MACRO_LIBERTY)
	signoff run $(GRADE_CONFIG) --early $(RESULTS)/7_place.def -j $(THREADS) --out build/signoff/early_$(basename $(notdir $(GRADE_CONFIG)))

# Vectorless drop on the final database, while the virus workload cannot run
ir-estimate: $(RESULTS)/12_final.odb
	$(call run_layout_script,scripts/ir_estimate.tcl,ir_estimate,SIGNOFF_CONFIG=$(SIGNOFF_CONFIG) SIGNOFF_LIMITS=signoff/$(DESIGN).limits.toml)
	@grep -E 'Total|drop|Worst|Average' $(REPORTS)/ir_estimate.txt

picture: $(RESULTS)/7_place.odb
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(RESULTS)/7_place.def PICTURE=$(REPORTS)/7_place.png \
	    PICTURE_WIDTH=1000 openroad -gui scripts/layout_picture.tcl > $(LOGS)/picture.log 2>&1

# Static drop maps of the virus run, from the last whole sign-off, committed as doc/ir_map_*.png
# IR_RUN and IR_POWER_MW have no default because the maps print them. The power is the total
# in the run's ir/VDD.log.
IR_SIGNOFF ?= build/signoff/$(DESIGN)
IR_MAPS ?= doc
IR_MAP_STEM ?= ir_map
IR_RUN ?=
IR_POWER_MW ?=

ir-map: $(IR_SIGNOFF)/ir/VDD.voltage.csv $(IR_SIGNOFF)/ir/VSS.voltage.csv $(IR_SIGNOFF)/layout/final.def scripts/ir_map.py
	$(if $(IR_RUN),,$(error ir-map needs IR_RUN=NAME of the sign-off run that wrote $(IR_SIGNOFF)))
	$(if $(IR_POWER_MW),,$(error ir-map needs IR_POWER_MW=POWER in mW from $(IR_SIGNOFF)/ir/VDD.log))
	@mkdir -p $(IR_MAPS)
	python3 scripts/ir_map.py $(IR_SIGNOFF)/ir/VDD.voltage.csv $(IR_MAPS)/$(IR_MAP_STEM)_vdd.png \
	    --def $(IR_SIGNOFF)/layout/final.def --power-mw $(IR_POWER_MW) --run $(IR_RUN)
	python3 scripts/ir_map.py $(IR_SIGNOFF)/ir/VSS.voltage.csv $(IR_MAPS)/$(IR_MAP_STEM)_vss.png --ground \
	    --def $(IR_SIGNOFF)/layout/final.def --power-mw $(IR_POWER_MW) --run $(IR_RUN)

# Endpoints behind each timing exception, by mode
exception-endpoints: $(RESULTS)/12_final.odb scripts/exception_endpoints.tcl
	$(call run_layout_script,scripts/exception_endpoints.tcl,exceptions_func,MODE=func)
	$(call run_layout_script,scripts/exception_endpoints.tcl,exceptions_shift,MODE=shift)
	@grep -h endpoints $(LOGS)/exceptions_func.log $(LOGS)/exceptions_shift.log

# Cells by unit and by the step that added them, at synthesis and in the final netlist
cell-breakdown: $(SYNTH_NETLIST) $(RESULTS)/12_final.odb scripts/cell_breakdown.py
	python3 scripts/cell_breakdown.py $(SYNTH_NETLIST) > $(REPORTS)/cells_synth.csv
	python3 scripts/cell_breakdown.py $(RESULTS)/12_final.v > $(REPORTS)/cells_final.csv
	@column -t -s, $(REPORTS)/cells_synth.csv $(REPORTS)/cells_final.csv

# The sign-off's drop split into the grid down to the via stacks and the rails beyond them
ir-split: build/signoff/$(DESIGN)/ir/VDD.voltage.csv build/signoff/$(DESIGN)/ir/VSS.voltage.csv scripts/ir_split.py
	python3 scripts/ir_split.py build/signoff/$(DESIGN)/ir/VDD.voltage.csv --net VDD
	python3 scripts/ir_split.py build/signoff/$(DESIGN)/ir/VSS.voltage.csv --net VSS

# BASE CHECKSUM
# The released base is the start of every later ECO, whose metal masks are drawn for its cells, so
# a rebuilt base must equal it byte for byte. The release commits the SHA-256 of its final DEF, and
# every ECO target runs this comparison first.
BASE_CHECKSUM := flow/base_def.sha256
BASE_DEF ?= $(RESULTS)/12_final.def

define compare_base
	@test -f $(BASE_CHECKSUM) || { echo "check-base: $(BASE_CHECKSUM) is missing: FAIL"; exit 1; }
	@test -f $(1) || { echo "check-base: $(1) is missing: FAIL"; exit 1; }
	@committed=$$(awk 'NF == 2 && length($$1) == 64 {print $$1}' $(BASE_CHECKSUM)); \
	rebuilt=$$(sha256sum $(1) | awk '{print $$1}'); \
	if [ -z "$$committed" ]; then echo "check-base: no checksum in $(BASE_CHECKSUM): FAIL"; exit 1; fi; \
	if [ "$$committed" != "$$rebuilt" ]; then \
	    echo "check-base: $(1) $$rebuilt differs from the committed checksum $$committed ($(BASE_CHECKSUM)): FAIL"; exit 1; fi; \
	echo "check-base: $(1) equals the committed checksum $$committed ($(BASE_CHECKSUM)): PASS"
endef

check-base: $(BASE_DEF)
	$(call compare_base,$(BASE_DEF))

# Run once at release, on the development run's final DEF, and committed.
base-checksum: $(BASE_DEF)
	@{ echo "# SHA-256 of the released final DEF, written by make $(TARGET_PREFIX)base-checksum"; \
	   sha256sum $(BASE_DEF); } > $(BASE_CHECKSUM)
	@cat $(BASE_CHECKSUM)

# The comparison must refuse a base with one coordinate changed.
check-base-case: $(BASE_DEF)
	@mkdir -p build/cases
	@awk '!done && /^ *- .* PLACED \( [0-9]+ [0-9]+ \)/ {sub(/PLACED \( [0-9]+/, "&1"); done = 1} {print}' \
	    $(BASE_DEF) > build/cases/changed_final.def
	@if cmp -s $(BASE_DEF) build/cases/changed_final.def; then echo "check-base-case: no change made: FAIL"; exit 1; fi
	@if $(MAKE) --no-print-directory compare-base-case > build/cases/changed_final.log 2>&1; then \
	    cat build/cases/changed_final.log; echo "check-base-case: a changed DEF passed: FAIL"; exit 1; fi
	@grep 'differs from the committed checksum' build/cases/changed_final.log
	@echo "check-base-case: a DEF with one coordinate changed is refused: PASS"

compare-base-case:
	$(call compare_base,build/cases/changed_final.def)

# CI
# Three lanes side by side, one per product, each with its own thread count, which together fill
# the machine's 15 cores: the base's (the 1 GHz grade's sign-off items on the locked bench, the
# 850 MHz configuration's design and bench, then its flow through placement), the compact
# derivative's and the large-TLB derivative's. While eco/ holds a patch, the ECO configuration's
# items run in the base's lane. Each step's time is printed.
CI_BASE_THREADS := 6
CI_COMPACT_THREADS := 4
CI_LARGE_THREADS := 5

ci-flow: check-floorplan check-floorplan-cases equivalence early

ci-signoff: $(MACRO_LIBERTY) $(if $(ECO_PATCHES),eco-source)
	signoff run $(GRADE_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci_1ghz
	signoff run $(SIGNOFF_CONFIG) --only design,bench -j $(THREADS) --out build/signoff/ci
ifneq ($(ECO_PATCHES),)
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci_$(ECO)
endif

# The compact derivative's lock with its design item, which judges the same sources: where the
# locked copy is absent, lock alone would judge nothing.
ci-compact: $(MACRO_LIBERTY)
	signoff run $(COMPACT_CONFIG) --only lock,design -j $(THREADS) --out build/signoff/ci_compact
	@$(COMPACT_MAKE) check-floorplan check-compact-cases equivalence early

# The large-TLB derivative's own unit: its sign-off items over both benches, then its flow.
ci-large-signoff: $(MACRO_LIBERTY)
	signoff run $(LARGE_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci_large_tlb

ci-large-flow: $(MACRO_LIBERTY)
	@$(LARGE_MAKE) check-floorplan check-large-cases port-bands check-port-bands-case equivalence early

ci_step = start=$$(date +%s); $(MAKE) --no-print-directory $(1) $(if $(2),THREADS=$(2)) > build/ci/$(1).log 2>&1; result=$$?; \
	cat build/ci/$(1).log; echo "ci: $(1) exit $$result, $$(( $$(date +%s) - start )) s"; exit $$result

ci:
	@mkdir -p build/ci
	@start=$$(date +%s); status=0; \
	( ( $(call ci_step,ci-signoff,$(CI_BASE_THREADS)) ); first=$$?; \
	  ( $(call ci_step,ci-flow,$(CI_BASE_THREADS)) ); exit $$(( first || $$? )) ) & base=$$!; \
	( $(call ci_step,ci-compact,$(CI_COMPACT_THREADS)) ) & compact=$$!; \
	( ( $(call ci_step,ci-large-signoff,$(CI_LARGE_THREADS)) ); first=$$?; \
	  ( $(call ci_step,ci-large-flow,$(CI_LARGE_THREADS)) ); exit $$(( first || $$? )) ) & large=$$!; \
	wait $$base || status=1; wait $$compact || status=1; wait $$large || status=1; \
	( $(call ci_step,eco-cases) ) || status=1; \
	echo "ci: $$(( $$(date +%s) - start )) s in all, exit $$status"; exit $$status

model:
	$(MAKE) -C model

# RELEASE SIGN-OFF
# Release 2.2: the base from synthesis to GDS and its views, built once with the 1 GHz constraints,
# and the compact and large-TLB derivatives in their own folders with the 850 MHz ones. Each final
# DEF is compared with its committed checksum, and each derivative's abstract with the base's pin by
# pin. The four configurations are then signed off two at a time, since one whole sign-off of the
# large-TLB derivative held up to 12.8 GB (run r50): the base at 1 GHz and then at 850 MHz beside
# the large-TLB derivative and then the compact one, all at 850 MHz but the grade, while the own
# checks and the floorplan check run on the three databases one after another. While eco/ holds a
# patch, the ECO follows as in release 1.4. The IR sources must match each final DEF before a
# sign-off reads it. The target fails if any part fails.
SIGNOFF_LOGS := build/signoff/logs
SIGNOFF_THREADS := 7
LARGE_LEF = $(LARGE_FLOW)/views/$(DESIGN)_large_tlb.lef
RELEASE_CONFIGS = $(GRADE_CONFIG) $(SIGNOFF_CONFIG) $(COMPACT_CONFIG) $(LARGE_CONFIG)
release_signoff = name=$$(basename $(1) .toml); echo "sign-off of $$name: $(SIGNOFF_LOGS)/$$name.log"; \
	signoff run $(1) --record -j $(SIGNOFF_THREADS) > $(SIGNOFF_LOGS)/$$name.log 2>&1

signoff: finish views compact-build large-build $(MACRO_LIBERTY)
	@$(MAKE) --no-print-directory check-bump-sources
	@$(MAKE) --no-print-directory check-bump-sources SIGNOFF_CONFIG=$(GRADE_CONFIG)
	@$(MAKE) --no-print-directory compact-check-bump-sources
	@$(MAKE) --no-print-directory large-check-bump-sources
	@$(MAKE) --no-print-directory check-base
	@$(MAKE) --no-print-directory check-base-case
	@$(MAKE) --no-print-directory compact-check-base
	@$(MAKE) --no-print-directory compact-check-base-case
	@$(MAKE) --no-print-directory large-check-base
	@$(MAKE) --no-print-directory large-check-base-case
	@$(MAKE) --no-print-directory compare-lef
	@$(MAKE) --no-print-directory compare-lef-case
	@$(MAKE) --no-print-directory compare-lef DERIVATIVE_LEF=$(LARGE_LEF)
	@$(MAKE) --no-print-directory compare-lef-case DERIVATIVE_LEF=$(LARGE_LEF)
	@mkdir -p $(SIGNOFF_LOGS)
	@status=0; \
	( $(call release_signoff,$(GRADE_CONFIG)); first=$$?; $(call release_signoff,$(SIGNOFF_CONFIG)); exit $$(( first || $$? )) ) & base=$$!; \
	( $(call release_signoff,$(LARGE_CONFIG)); first=$$?; $(call release_signoff,$(COMPACT_CONFIG)); exit $$(( first || $$? )) ) & derivatives=$$!; \
	$(MAKE) --no-print-directory -k checks check-floorplan-final CHECK_STAGE=12_final || status=1; \
	$(MAKE) --no-print-directory -k compact-checks compact-check-floorplan-final CHECK_STAGE=12_final || status=1; \
	$(MAKE) --no-print-directory -k large-checks large-check-floorplan-final CHECK_STAGE=12_final || status=1; \
	wait $$base || status=1; wait $$derivatives || status=1; \
	for config in $(RELEASE_CONFIGS); do tail -n 1 $(SIGNOFF_LOGS)/$$(basename $$config .toml).log; done; \
	if [ -n "$(ECO_PATCHES)" ]; then \
	    if [ $$status -eq 0 ]; then \
	        $(MAKE) --no-print-directory eco-synth eco-finish eco-views || status=1; \
	        $(MAKE) --no-print-directory check-bump-sources BUMP_DEF=$(ECO_RESULTS)/12_final.def SIGNOFF_CONFIG=$(ECO_CONFIG) || status=1; \
	        $(MAKE) --no-print-directory check-eco check-eco-case || status=1; \
	        echo "sign-off of the ECO $(ECO): $(SIGNOFF_LOGS)/$(ECO).log"; \
	        signoff run $(ECO_CONFIG) --record -j 8 > $(SIGNOFF_LOGS)/$(ECO).log 2>&1 & eco=$$!; \
	        $(MAKE) --no-print-directory -k eco-checks eco-check-floorplan eco-masks || status=1; \
	        wait $$eco || status=1; \
	        tail -n 1 $(SIGNOFF_LOGS)/$(ECO).log; \
	    else echo "signoff: the ECO is not signed off, since the base failed"; fi; \
	fi; \
	if [ $$status -ne 0 ]; then echo "signoff: a sign-off or an own check failed"; fi; \
	exit $$status

# COMPACT DERIVATIVE
# The same netlist at 850 MHz in the compact slot, built in a folder of its own with the 850 MHz
# function-mode constraints and the settings of flow/compact.tcl. Any target of this Makefile runs
# there as compact-TARGET: compact-finish, compact-views, compact-check-floorplan, compact-checks.
COMPACT_FLOW := build/compact
COMPACT_CONFIG := signoff/$(DESIGN)_compact.toml
COMPACT_MAKE = $(MAKE) --no-print-directory TARGET_PREFIX=compact- FLOW=$(COMPACT_FLOW) FLOW_SDC=constraints/func.sdc \
    FLOW_SETTINGS=flow/compact.tcl VIEW_STEM=$(DESIGN)_compact ROUTED_STAGE=11_eco_shift SIGNOFF_CONFIG=$(COMPACT_CONFIG) \
    GRADE_CONFIG=$(COMPACT_CONFIG) BASE_CHECKSUM=flow/compact_def.sha256 \
    CHECK_DIR=$(COMPACT_FLOW)/checks CASES_DIR=$(COMPACT_FLOW)/cases RECORDS=$(COMPACT_FLOW)/records \
    RECORD_SIGNOFF=build/signoff/$(DESIGN)_compact IR_SIGNOFF=build/signoff/$(DESIGN)_compact IR_MAP_STEM=compact_ir_map

compact-%: FORCE
	@$(COMPACT_MAKE) $*

compact-build: FORCE
	@$(COMPACT_MAKE) finish views

FORCE:

# LARGE-TLB DERIVATIVE
# The revision 1.3 RTL with the second-level TLB of rtl/large_tlb/ (design_large_tlb.json), at
# 850 MHz and 48%, built in a folder of its own with the settings of flow/large_tlb.tcl. Any target
# of this Makefile runs there as large-TARGET: large-finish, large-views, large-check-floorplan.
LARGE_FLOW := build/large_tlb
LARGE_CONFIG := signoff/$(DESIGN)_large_tlb.toml
LARGE_SETTINGS ?= flow/large_tlb.tcl
LARGE_MAKE = $(MAKE) --no-print-directory TARGET_PREFIX=large- FLOW=$(LARGE_FLOW) FLOW_SDC=constraints/func.sdc DESIGN_JSON=design_large_tlb.json \
    FLOW_SETTINGS=$(LARGE_SETTINGS) VIEW_STEM=$(DESIGN)_large_tlb ROUTED_STAGE=11_eco_shift SIGNOFF_CONFIG=$(LARGE_CONFIG) \
    GRADE_CONFIG=$(LARGE_CONFIG) BASE_CHECKSUM=flow/large_tlb_def.sha256 \
    CHECK_DIR=$(LARGE_FLOW)/checks CASES_DIR=$(LARGE_FLOW)/cases RECORDS=$(LARGE_FLOW)/records \
    RECORD_SIGNOFF=build/signoff/$(DESIGN)_large_tlb IR_SIGNOFF=build/signoff/$(DESIGN)_large_tlb IR_MAP_STEM=large_tlb_ir_map

large-%: FORCE
	@$(LARGE_MAKE) $*

large-build: FORCE
	@$(LARGE_MAKE) finish views
