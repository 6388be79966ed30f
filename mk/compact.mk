# DERIVATIVES: PINS
# A derivative keeps the base's pins, directions, layers, edges and order along each edge. Its
# abstract is compared with the base's, and the comparison must refuse an abstract in which two
# neighbouring pins of one edge trade places. The compact derivative's by default, or
# DERIVATIVE_LEF=FILE.
BASE_LEF ?= build/flow/views/$(DESIGN).lef
DERIVATIVE_LEF ?= $(COMPACT_FLOW)/views/$(DESIGN)_compact.lef

.PHONY: compare-lef compare-lef-case

compare-lef:
	@python3 scripts/compare_lef_pins.py $(BASE_LEF) $(DERIVATIVE_LEF)

compare-lef-case:
	@mkdir -p build/cases
	@python3 scripts/swap_lef_pins.py $(DERIVATIVE_LEF) build/cases/swapped_pins.lef
	@if python3 scripts/compare_lef_pins.py $(BASE_LEF) build/cases/swapped_pins.lef > build/cases/swapped_pins.log 2>&1; then \
	    cat build/cases/swapped_pins.log; echo "compare-lef-case: two swapped pins passed: FAIL"; exit 1; fi
	@grep 'order differs' build/cases/swapped_pins.log
	@echo "compare-lef-case: an abstract with two pins swapped is refused: PASS"

# GLOBAL-ROUTE CONGESTION
# Usage by gcell of the stage's placement, routed again by the picture tool, with a summary by port
# band, for a run record: make congestion-map CONGESTION_RUN=NAME (compact-congestion-map for the
# derivative). CONGESTION_PICTURE names the picture to write. The rule reads the stage's DEF as it
# stands and never starts a stage.
CONGESTION_STAGE ?= 9_global_route
CONGESTION_RUN ?=
CONGESTION_PICTURE ?= $(REPORTS)/$(CONGESTION_STAGE).congestion.png
CONGESTION_GRID := $(REPORTS)/$(CONGESTION_STAGE).congestion.csv

.PHONY: congestion-map
congestion-map:
	$(if $(CONGESTION_RUN),,$(error congestion-map needs CONGESTION_RUN=NAME of the run that built $(FLOW)))
	@test -f $(RESULTS)/$(CONGESTION_STAGE).def || { echo "congestion-map: no $(RESULTS)/$(CONGESTION_STAGE).def"; exit 1; }
	@mkdir -p $(LOGS)
	QT_QPA_PLATFORM=offscreen CONGESTION_DEF=$(RESULTS)/$(CONGESTION_STAGE).def CONGESTION_CSV=$(CONGESTION_GRID) \
	    openroad -threads 4 -exit -gui scripts/congestion_map.tcl > $(LOGS)/congestion_map.log 2>&1 \
	    || { tail -20 $(LOGS)/congestion_map.log; exit 1; }
	python3 scripts/congestion_picture.py $(CONGESTION_GRID) $(CONGESTION_PICTURE) --def $(RESULTS)/$(CONGESTION_STAGE).def \
	    --run $(CONGESTION_RUN) --bands $$(cat $(CONGESTION_GRID).bands)

# COMPACT DERIVATIVE: FLOORPLAN CASES
# Each case edits a copy of the derivative's placed database so that one of its own floorplan
# items must fail: the pin density and the utilization ceiling. make compact-check-floorplan-cases.
COMPACT_CASES := pins_crowded utilization_over
pins_crowded.item := pin tracks east
utilization_over.item := utilization

.PHONY: check-compact-cases
check-compact-cases: $(foreach case,$(COMPACT_CASES),$(CASES_DIR)/$(case).def) scripts/check_floorplan.tcl
	@status=0; $(foreach case,$(COMPACT_CASES),$(call check_case,$(case))) exit $$status

# LARGE-TLB DERIVATIVE: FLOORPLAN CASES
# The same two, and a memory-port pin above the halo under the row. make large-check-large-cases.
LARGE_CASES := pins_crowded utilization_over memory_pin_high
memory_pin_high.item := pins memory port

.PHONY: check-large-cases
check-large-cases: $(foreach case,$(LARGE_CASES),$(CASES_DIR)/$(case).def) scripts/check_floorplan.tcl
	@status=0; $(foreach case,$(LARGE_CASES),$(call check_case,$(case))) exit $$status

$(patsubst %,$(CASES_DIR)/%.def,$(sort $(COMPACT_CASES) $(LARGE_CASES))): $(CASES_DIR)/%.def: tests/cases/%.tcl scripts/apply_case.tcl $(RESULTS)/7_place.odb
	@mkdir -p $(@D)
	$(call run_layout_script,scripts/apply_case.tcl,case_$*,LAYOUT_DEF=$(RESULTS)/7_place.def CASE=$< CASE_DEF=$@)
