# SPARE-CELL CASES
# Each case edits a copy of a database so that one item of the floorplan check must fail. The
# cases on the placed design are checked with the spare clocks on clk, the one on the clock tree
# database with the clocks on leaves.
CASES_DIR ?= build/cases
PLACED_CASES := spare_missing_cluster spare_wrong_mix spare_input_off_tie spare_loaded_output spare_flop_in_chain
CLOCKED_CASES := spare_gated_clock

spare_missing_cluster.item := spare reach
spare_wrong_mix.item := spare mix
spare_input_off_tie.item := spare inputs
spare_loaded_output.item := spare outputs
spare_flop_in_chain.item := spare chains
spare_gated_clock.item := spare clocks
spare_gated_clock.clock := leaf

.PHONY: check-floorplan-cases check-floorplan-case

$(PLACED_CASES:%=$(CASES_DIR)/%.def): $(CASES_DIR)/%.def: tests/cases/%.tcl scripts/apply_case.tcl $(RESULTS)/7_place.odb
	@mkdir -p $(@D)
	$(call run_layout_script,scripts/apply_case.tcl,case_$*,LAYOUT_DEF=$(RESULTS)/7_place.def CASE=$< CASE_DEF=$@)

$(CLOCKED_CASES:%=$(CASES_DIR)/%.def): $(CASES_DIR)/%.def: tests/cases/%.tcl scripts/apply_case.tcl $(RESULTS)/8_cts.odb
	@mkdir -p $(@D)
	$(call run_layout_script,scripts/apply_case.tcl,case_$*,LAYOUT_DEF=$(RESULTS)/8_cts.def CASE=$< CASE_DEF=$@)

# One case through the check, which is expected to fail, so it runs in a make of its own.
check-floorplan-case:
	$(call run_layout_script,scripts/check_floorplan.tcl,case_$(CASE)_check,LAYOUT_DEF=$(CASES_DIR)/$(CASE).def \
	    SPARE_CLOCK=$(or $($(CASE).clock),root))

# A case passes only if the check exits nonzero and prints FAIL for the case's own item.
check_case = rm -f $(LOGS)/case_$(1)_check.log; \
	if $(MAKE) --no-print-directory check-floorplan-case CASE=$(1) > $(CASES_DIR)/$(1).out 2>&1; then \
	    echo "$(1): the check passed: FAIL"; status=1; \
	elif line=$$(grep -m 1 '^FAIL $($(1).item):' $(LOGS)/case_$(1)_check.log); then \
	    echo "$(1): $$line: PASS"; \
	else \
	    echo "$(1): no FAIL $($(1).item) in $(LOGS)/case_$(1)_check.log: FAIL"; status=1; \
	fi;

check-floorplan-cases: $(foreach case,$(PLACED_CASES) $(CLOCKED_CASES),$(CASES_DIR)/$(case).def) scripts/check_floorplan.tcl
	@status=0; $(foreach case,$(PLACED_CASES) $(CLOCKED_CASES),$(call check_case,$(case))) exit $$status
