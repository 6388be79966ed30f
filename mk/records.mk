# RUN RECORDS
# Path excerpts, flat port timing and a reading of the hand-off views, all from the flow's final
# database as it stands. These rules never start a stage of the flow, because that would rewrite
# the results that they describe.
RECORDS ?= build/records
RECORD_PATHS := $(RECORDS)/paths
RECORD_PORTS := $(RECORDS)/ports
# The sign-off run whose extraction the path excerpts read. A derivative (FLOW_SETTINGS) has no
# 1 GHz grade, so its records leave those sessions out.
RECORD_SIGNOFF ?= build/signoff/$(DESIGN)
RECORD_SIGNOFF_1GHZ ?= build/signoff/$(DESIGN)_1ghz

.PHONY: timing-paths port-timing read-views record-views compare-views test-read-views test-compare-views \
        test-reference-pins scan-hold record-database

record-database:
	@for file in $(RESULTS)/12_final.odb $(RESULTS)/12_final.spef $(RESULTS)/12_final.def; do \
	    test -f $$file || { echo "records: no $$file"; exit 1; }; done

# TIMING PATHS
# One mode and one corner a session: setup at SS and hold at FF in function mode at both grades,
# hold at FF in shift mode.
timing-paths: LOGS := $(RECORDS)/logs
timing-paths: record-database
	$(call run_layout_script,scripts/timing_paths.tcl,paths_func_SS,PATHS_MODE=func PATHS_CORNER=SS PATHS_CHECK=setup PATHS_SIGNOFF=$(RECORD_SIGNOFF) RECORD_DIR=$(RECORD_PATHS))
	$(call run_layout_script,scripts/timing_paths.tcl,paths_func_FF,PATHS_MODE=func PATHS_CORNER=FF PATHS_CHECK=hold PATHS_SIGNOFF=$(RECORD_SIGNOFF) RECORD_DIR=$(RECORD_PATHS))
	$(if $(FLOW_SETTINGS),,$(call run_layout_script,scripts/timing_paths.tcl,paths_func_1ghz_SS,PATHS_MODE=func_1ghz PATHS_CORNER=SS PATHS_CHECK=setup PATHS_SIGNOFF=$(RECORD_SIGNOFF_1GHZ) RECORD_DIR=$(RECORD_PATHS)))
	$(if $(FLOW_SETTINGS),,$(call run_layout_script,scripts/timing_paths.tcl,paths_func_1ghz_FF,PATHS_MODE=func_1ghz PATHS_CORNER=FF PATHS_CHECK=hold PATHS_SIGNOFF=$(RECORD_SIGNOFF_1GHZ) RECORD_DIR=$(RECORD_PATHS)))
	$(call run_layout_script,scripts/timing_paths.tcl,paths_shift_FF,PATHS_MODE=shift PATHS_CORNER=FF PATHS_CHECK=hold PATHS_SIGNOFF=$(RECORD_SIGNOFF) RECORD_DIR=$(RECORD_PATHS))
	@grep -h -m1 'slack (' $(RECORD_PATHS)/func_SS_setup.txt $(RECORD_PATHS)/func_FF_hold.txt \
	    $(if $(FLOW_SETTINGS),,$(RECORD_PATHS)/func_1ghz_SS_setup.txt $(RECORD_PATHS)/func_1ghz_FF_hold.txt) $(RECORD_PATHS)/shift_FF_hold.txt

# FLAT PORT TIMING
# One set of constraints and one corner a session, for every timing view that the flow writes.
# Function mode is timed at both grades.
port-timing: LOGS := $(RECORDS)/logs
port-timing: record-database
	$(call run_layout_script,scripts/port_timing.tcl,ports_func_SS,PORTS_MODE=func PORTS_CORNER=SS RECORD_DIR=$(RECORD_PORTS))
	$(call run_layout_script,scripts/port_timing.tcl,ports_func_TT,PORTS_MODE=func PORTS_CORNER=TT RECORD_DIR=$(RECORD_PORTS))
	$(call run_layout_script,scripts/port_timing.tcl,ports_func_FF,PORTS_MODE=func PORTS_CORNER=FF RECORD_DIR=$(RECORD_PORTS))
	$(if $(FLOW_SETTINGS),,$(call run_layout_script,scripts/port_timing.tcl,ports_func_1ghz_SS,PORTS_MODE=func_1ghz PORTS_CORNER=SS RECORD_DIR=$(RECORD_PORTS)))
	$(if $(FLOW_SETTINGS),,$(call run_layout_script,scripts/port_timing.tcl,ports_func_1ghz_TT,PORTS_MODE=func_1ghz PORTS_CORNER=TT RECORD_DIR=$(RECORD_PORTS)))
	$(if $(FLOW_SETTINGS),,$(call run_layout_script,scripts/port_timing.tcl,ports_func_1ghz_FF,PORTS_MODE=func_1ghz PORTS_CORNER=FF RECORD_DIR=$(RECORD_PORTS)))
	$(call run_layout_script,scripts/port_timing.tcl,ports_shift_SS,PORTS_MODE=shift PORTS_CORNER=SS RECORD_DIR=$(RECORD_PORTS))
	$(call run_layout_script,scripts/port_timing.tcl,ports_shift_TT,PORTS_MODE=shift PORTS_CORNER=TT RECORD_DIR=$(RECORD_PORTS))
	$(call run_layout_script,scripts/port_timing.tcl,ports_shift_FF,PORTS_MODE=shift PORTS_CORNER=FF RECORD_DIR=$(RECORD_PORTS))

# VIEWS WRITTEN AGAIN
# The view script on the final database, into the records folder. This serves a flow folder whose
# own views were written from an earlier database; read them with VIEWS=$(RECORDS)/views.
record-views: LOGS := $(RECORDS)/logs
record-views: record-database
	$(call run_layout_script,flow/views.tcl,views_func_SS,VIEW_MODE=func VIEW_CORNER=SS VIEW_DIR=$(RECORDS)/views)
	$(call run_layout_script,flow/views.tcl,views_func_TT,VIEW_MODE=func VIEW_CORNER=TT VIEW_DIR=$(RECORDS)/views)
	$(call run_layout_script,flow/views.tcl,views_func_FF,VIEW_MODE=func VIEW_CORNER=FF VIEW_DIR=$(RECORDS)/views)
	$(call run_layout_script,flow/views.tcl,views_850mhz_SS,VIEW_SDC=constraints/func.sdc VIEW_CORNER=SS VIEW_DIR=$(RECORDS)/views)
	$(call run_layout_script,flow/views.tcl,views_shift_SS,VIEW_MODE=shift VIEW_CORNER=SS VIEW_DIR=$(RECORDS)/views)
	$(call run_layout_script,flow/views.tcl,views_shift_TT,VIEW_MODE=shift VIEW_CORNER=TT VIEW_DIR=$(RECORDS)/views)
	$(call run_layout_script,flow/views.tcl,views_shift_FF,VIEW_MODE=shift VIEW_CORNER=FF VIEW_DIR=$(RECORDS)/views)
	python3 scripts/check_reference_pins.py $(foreach constraints,$(VIEW_CONSTRAINTS),$(RECORDS)/views/$(DESIGN)_$(constraints).sdc)

# VIEWS AS THE INTEGRATOR READS THEM
# Function-mode views keep their first names, shift-mode views carry the mode. Both grades read
# the one set of function-mode models, each against the flat block under its own constraints.
# The reading fails when the abstract is not the routed block's.
# A derivative has no 1 GHz grade, and its views' names begin with its own stem.
VIEW_CORNERS := SS TT FF
VIEW_CONSTRAINTS := func $(if $(FLOW_SETTINGS),,func_1ghz) shift
view_in = $(1)/$(VIEW_STEM)_$(if $(filter func%,$(2)),,$(2)_)$(3).lib
view_of = $(call view_in,$(VIEWS),$(1),$(2))

read-views: port-timing
	python3 scripts/read_views.py --lef $(VIEWS)/$(VIEW_STEM).lef --def $(RESULTS)/12_final.def --stem $(VIEW_STEM) \
	    $(foreach constraints,$(VIEW_CONSTRAINTS),--sdc $(constraints)=constraints/$(constraints).sdc) --out $(RECORDS)/views_read \
	    $(foreach mode,$(VIEW_CONSTRAINTS),$(foreach corner,$(VIEW_CORNERS),--liberty $(mode)/$(corner)=$(call view_of,$(mode),$(corner)) \
	    --ports $(mode)/$(corner)=$(RECORD_PORTS)/$(mode)_$(corner).tsv))

# RELEASE AGAINST RELEASE
# The views of this flow folder against an earlier release's (BASE_VIEWS). It fails when a pin, a
# layer, an arc or a constraint differs, and lists every timing figure that moved. A release
# without the 1 GHz grade has its function-mode SDC compared with the grade's.
BASE_VIEWS ?=
COMPARE_OUT ?= $(RECORDS)/views_compared
base_sdc = $(firstword $(wildcard $(BASE_VIEWS)/$(DESIGN)_$(1).sdc) $(BASE_VIEWS)/$(DESIGN)_$(firstword $(subst _, ,$(1))).sdc)

compare-views:
	$(if $(BASE_VIEWS),,$(error compare-views needs BASE_VIEWS=FOLDER of the views to compare with))
	python3 scripts/compare_views.py --out $(COMPARE_OUT) --lef $(BASE_VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).lef \
	    $(foreach constraints,$(VIEW_CONSTRAINTS),--sdc $(call base_sdc,$(constraints)) $(VIEWS)/$(DESIGN)_$(constraints).sdc) \
	    $(foreach mode,func shift,$(foreach corner,$(VIEW_CORNERS),--liberty $(mode)_$(corner) \
	    $(call view_in,$(BASE_VIEWS),$(mode),$(corner)) $(call view_of,$(mode),$(corner))))

# A view cut off inside its cell must stop the reading with an error that names the open group.
test-read-views:
	@mkdir -p $(RECORDS)/test
	@python3 scripts/read_views.py --liberty SS=tests/cases/truncated_view.lib --out $(RECORDS)/test \
	    > $(RECORDS)/test/truncated.log 2>&1; status=$$?; cat $(RECORDS)/test/truncated.log; \
	if [ $$status -ne 0 ] && grep -q 'ends inside group .*pin(req0_va\[0\])' $(RECORDS)/test/truncated.log; then \
	    echo "test-read-views: truncated view refused, exit $$status: PASS"; \
	else echo "test-read-views: exit $$status: FAIL"; exit 1; fi

# A pin that loses its setup arc between releases must fail the comparison and be named.
test-compare-views:
	@mkdir -p $(RECORDS)/test
	@python3 scripts/compare_views.py --liberty func_SS tests/cases/view_release.lib tests/cases/view_without_setup.lib \
	    > $(RECORDS)/test/lost_arc.log 2>&1; status=$$?; tail -3 $(RECORDS)/test/lost_arc.log; \
	if [ $$status -ne 0 ] && grep -q 'pin req0_valid lost the setup arc' $(RECORDS)/test/lost_arc.log; then \
	    echo "test-compare-views: lost arc refused, exit $$status: PASS"; \
	else echo "test-compare-views: exit $$status: FAIL"; exit 1; fi

# A written SDC whose port delays refer to a spare flop's clock pin must be refused and the pin
# named. The case is the function-mode SDC of this flow folder with its core reference register
# swapped for a spare flop.
REFERENCE_CASE := $(RECORDS)/test/spare_reference.sdc

test-reference-pins:
	@mkdir -p $(dir $(REFERENCE_CASE))
	@spare=$$(awk '$$1 == "-" && $$2 ~ /^spare_.*SDF/ {print $$2; exit}' $(RESULTS)/12_final.def); \
	test -n "$$spare" || { echo "test-reference-pins: no spare flop in $(RESULTS)/12_final.def: FAIL"; exit 1; }; \
	sed -E "/-clock \[get_clocks \{clk\}\]/ s/(-reference_pin \[get_pins \{)[^}]*/\1$$spare\/CLK/" \
	    $(VIEWS)/$(DESIGN)_func_1ghz.sdc > $(REFERENCE_CASE); \
	python3 scripts/check_reference_pins.py $(REFERENCE_CASE) > $(REFERENCE_CASE:.sdc=.log) 2>&1; status=$$?; \
	cat $(REFERENCE_CASE:.sdc=.log); \
	if [ $$status -ne 0 ] && grep -q "spare cell pin $$spare/CLK" $(REFERENCE_CASE:.sdc=.log); then \
	    echo "test-reference-pins: a spare reference pin is refused, exit $$status: PASS"; \
	else echo "test-reference-pins: exit $$status: FAIL"; exit 1; fi

# SCAN INPUTS BEHIND HOLD BUFFERS
# Each with its launch flop and the two clock arrivals at FF
scan-hold: record-database scripts/scan_hold_buffers.tcl
	$(call run_layout_script,scripts/scan_hold_buffers.tcl,scan_hold,STAGE=12_final)
	@grep '^scan-hold:' $(LOGS)/scan_hold.log

# FAILING ENDPOINTS BY UNIT
# A trial's violating setup endpoints grouped by start and end unit, with the port slack by
# interface, for one stage of the flow (GROUPS_STAGE=7_place before any repair).
GROUPS_STAGE ?= 7_place
.PHONY: endpoint-groups
endpoint-groups: LOGS := $(RECORDS)/logs
endpoint-groups:
	@test -f $(RESULTS)/$(GROUPS_STAGE).odb || { echo "endpoint groups: no $(RESULTS)/$(GROUPS_STAGE).odb"; exit 1; }
	@mkdir -p $(RECORDS)
	$(call run_layout_script,scripts/endpoint_groups.tcl,endpoint_groups_$(GROUPS_STAGE),STAGE=$(GROUPS_STAGE) GROUPS_OUT=$(RECORDS)/endpoint_groups_$(GROUPS_STAGE).txt)
	@head -n 2 $(RECORDS)/endpoint_groups_$(GROUPS_STAGE).txt
