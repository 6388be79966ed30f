# ECO REFUSAL CASES
# Each case gives an ECO target or the metal-only edit an input that it must refuse, and passes
# only if the run fails with the case's own message. They need no routed base, so CI runs them on
# the placed design.
CASES_DIR ?= build/cases
ECO_CASES := eco_no_patch eco_no_configuration eco_changed_base eco_changed_spare eco_not_a_dict

# The first two run make with -n, so that a target that failed to refuse would print its commands
# instead of building the base. They set the patch list themselves, so that they do not depend on
# what eco/ holds.
eco_no_patch.run := -n eco-plan ECO_PATCHES=
eco_no_patch.expect := eco: no patch under eco/

eco_no_configuration.run := -n eco-plan ECO=eco_case_noconfig ECO_PATCHES=tests/cases/eco_no_configuration.patch
eco_no_configuration.expect := eco: no configuration signoff/$(DESIGN)_eco_case_noconfig.toml

eco_changed_base.run := check-base BASE_DEF=$(RESULTS)/7_place.def
eco_changed_base.expect := differs from the committed checksum

eco_changed_spare.run := eco-edit-case CASE=eco_changed_spare
eco_changed_spare.start := $(CASES_DIR)/eco_changed_spare.odb
eco_changed_spare.spares := tests/cases/eco_changed_spare_spares.tcl
eco_changed_spare.expect := metal ECO: spare spare_channel1_0_0_NOR2xp33_0/A is not on spare_channel1_0_0_tie_low in the start

eco_not_a_dict.run := eco-edit-case CASE=eco_not_a_dict
eco_not_a_dict.start := $(RESULTS)/7_place.odb
eco_not_a_dict.spares := tests/cases/eco_not_a_dict_spares.tcl
eco_not_a_dict.expect := metal ECO: tests/cases/eco_not_a_dict_spares.tcl is not a Tcl dict

# The edit cases are searched in the edit's own log, the others in what make printed.
eco_case_log = $(if $($(1).start),$(CASES_DIR)/$(1)/metal_eco_edit.log,$(CASES_DIR)/$(1).out)

.PHONY: eco-cases eco-edit-case

# Case database
$(CASES_DIR)/eco_changed_spare.odb: tests/cases/eco_changed_spare.tcl scripts/apply_case.tcl $(RESULTS)/7_place.odb
	@mkdir -p $(@D)
	$(call run_layout_script,scripts/apply_case.tcl,case_eco_changed_spare,LAYOUT_DEF=$(RESULTS)/7_place.def \
	    CASE=$< CASE_DEF=$(@:.odb=.def) CASE_DB=$@)

# One edit case, in a flow folder of its own
eco-edit-case:
	$(call run_layout_at,flow/metal_eco_edit.tcl,$(CASES_DIR)/$(CASE)/metal_eco_edit.log,FLOW_DIR=$(CASES_DIR)/$(CASE) \
	    ECO_START=$($(CASE).start) ECO_SPARES=$($(CASE).spares))

check_eco_case = rm -f $(call eco_case_log,$(1)); \
	if $(MAKE) --no-print-directory $($(1).run) > $(CASES_DIR)/$(1).out 2>&1; then \
	    echo "$(1): the run passed: FAIL"; status=1; \
	elif line=$$(grep -m 1 -F -e '$($(1).expect)' $(call eco_case_log,$(1))); then \
	    echo "$(1): $$line: PASS"; \
	else \
	    echo "$(1): no '$($(1).expect)' in $(call eco_case_log,$(1)): FAIL"; status=1; \
	fi;

eco-cases: $(CASES_DIR)/eco_changed_spare.odb $(RESULTS)/7_place.odb flow/metal_eco_edit.tcl \
        tests/cases/eco_no_configuration.patch tests/cases/eco_changed_spare_spares.tcl tests/cases/eco_not_a_dict_spares.tcl
	@mkdir -p $(CASES_DIR)
	@status=0; $(foreach case,$(ECO_CASES),$(call check_eco_case,$(case))) exit $$status
