# RUN RECORDS
# Path excerpts, flat port timing and a reading of the hand-off views, all from the flow's final
# database as it stands. These rules never start a stage of the flow, because that would rewrite
# the results that they describe.
RECORDS ?= build/records
RECORD_PATHS := $(RECORDS)/paths
RECORD_PORTS := $(RECORDS)/ports

.PHONY: timing-paths port-timing read-views test-read-views record-database

record-database:
	@for file in $(RESULTS)/12_final.odb $(RESULTS)/12_final.spef $(RESULTS)/12_final.def; do \
	    test -f $$file || { echo "records: no $$file"; exit 1; }; done

# TIMING PATHS
# One mode and one corner a session: setup at SS in function mode, hold at FF in both modes.
timing-paths: LOGS := $(RECORDS)/logs
timing-paths: record-database
	$(call run_layout_script,scripts/timing_paths.tcl,paths_func_SS,PATHS_MODE=func PATHS_CORNER=SS PATHS_CHECK=setup RECORD_DIR=$(RECORD_PATHS))
	$(call run_layout_script,scripts/timing_paths.tcl,paths_func_FF,PATHS_MODE=func PATHS_CORNER=FF PATHS_CHECK=hold RECORD_DIR=$(RECORD_PATHS))
	$(call run_layout_script,scripts/timing_paths.tcl,paths_shift_FF,PATHS_MODE=shift PATHS_CORNER=FF PATHS_CHECK=hold RECORD_DIR=$(RECORD_PATHS))
	@grep -h -m1 'slack (' $(RECORD_PATHS)/func_SS_setup.txt $(RECORD_PATHS)/func_FF_hold.txt $(RECORD_PATHS)/shift_FF_hold.txt

# FLAT PORT TIMING
port-timing: LOGS := $(RECORDS)/logs
port-timing: record-database
	$(call run_layout_script,scripts/port_timing.tcl,ports_func_SS,PORTS_MODE=func PORTS_CORNER=SS RECORD_DIR=$(RECORD_PORTS))
	$(call run_layout_script,scripts/port_timing.tcl,ports_func_FF,PORTS_MODE=func PORTS_CORNER=FF RECORD_DIR=$(RECORD_PORTS))

# VIEWS AS THE INTEGRATOR READS THEM
read-views: port-timing
	python3 scripts/read_views.py --lef $(VIEWS)/$(DESIGN).lef --def $(RESULTS)/12_final.def \
	    --sdc constraints/func.sdc --out $(RECORDS)/views_read \
	    $(foreach corner,SS FF,--liberty $(corner)=$(VIEWS)/$(DESIGN)_$(corner).lib --ports $(corner)=$(RECORD_PORTS)/func_$(corner).tsv)

# A view cut off inside its cell must stop the reading with an error that names the open group.
test-read-views:
	@mkdir -p $(RECORDS)/test
	@python3 scripts/read_views.py --liberty SS=tests/cases/truncated_view.lib --out $(RECORDS)/test \
	    > $(RECORDS)/test/truncated.log 2>&1; status=$$?; cat $(RECORDS)/test/truncated.log; \
	if [ $$status -ne 0 ] && grep -q 'ends inside group .*pin(req0_va\[0\])' $(RECORDS)/test/truncated.log; then \
	    echo "test-read-views: truncated view refused, exit $$status: PASS"; \
	else echo "test-read-views: exit $$status: FAIL"; exit 1; fi
