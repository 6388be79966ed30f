# FUNCTIONAL ECO
# A change to the released base is a patch under eco/, applied to copies of rtl/ and tb/ under the
# ECO's own build folder. The patched RTL goes through the same synthesis script into a flow folder
# of its own, and the ECO stage edits a copy of the base's final database there. The base's flow
# folder is only read. ECO names the change, its folder and its configuration (ECO=eco2).
ECO ?= eco
ECO_DIR := build/$(ECO)
ECO_SRC := $(ECO_DIR)/src
ECO_FLOW := $(ECO_DIR)/flow
ECO_RESULTS := $(ECO_FLOW)/results
ECO_REPORTS := $(ECO_FLOW)/reports
ECO_LOGS := $(ECO_FLOW)/logs
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_CONFIG := signoff/$(DESIGN)_$(ECO).toml
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL))
ECO_NETLIST := $(ECO_FLOW)/synth/$(DESIGN).v
ECO_CHANGES := $(ECO_REPORTS)/eco_changes.tcl
ECO_VIEWS := $(ECO_FLOW)/views

# Register patterns of the units that the patch touches (ECO_PROVED='u_registers.*'). Their
# registers' next states are proved equal between the two netlists, the others are compared by
# simulation, and the sign-off's equivalence proves them all.
ECO_PROVED ?=

ECO_TARGETS := eco-source eco-synth eco-plan eco-layout eco-views eco-finish eco-checks \
    eco-check-floorplan eco-picture eco-equivalence

.PHONY: $(ECO_TARGETS)

# An ECO target without a patch or without its configuration stops before anything is built.
ifneq ($(filter $(ECO_TARGETS),$(MAKECMDGOALS)),)
ifeq ($(ECO_PATCHES),)
$(error eco: no patch under eco/, so there is no change to make on the base)
endif
ifeq ($(wildcard $(ECO_CONFIG)),)
$(error eco: no configuration $(ECO_CONFIG) for ECO $(ECO))
endif
endif

# The base flow's rules run again in the ECO's folder for synthesis and the own checks. Those
# sub-makes must not see the rules below, which would name the same files.
ifneq ($(FLOW),$(ECO_FLOW))

# SOURCES
# No ECO starts from a base other than the released one, so the base's final DEF is compared
# with the released checksum first.
$(ECO_STAMPS)/source: $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(ECO_PATCHES) design.json scripts/eco_design.py FORCE
	@$(MAKE) --no-print-directory check-base
	$(call stamp)

# The patched sources and the ECO's design description, which names them
$(ECO_DIR)/design.json: $(ECO_STAMPS)/source
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r rtl tb $(ECO_SRC)/ && rm -f $(ECO_SRC)/tb/pending
	@for p in $(ECO_PATCHES); do echo "eco: applying $$p"; patch -p1 -s -d $(ECO_SRC) < $$p || exit 1; done
	@if find $(ECO_SRC) -name '*.orig' -o -name '*.rej' | grep .; then echo "eco: a patch did not apply cleanly"; exit 1; fi
	python3 scripts/eco_design.py design.json $(ECO_SRC) $@

eco-source: $(ECO_DIR)/design.json

# The patched RTL through the base's synthesis script. The sub-make's content stamps decide
# whether it runs again.
eco-synth: $(ECO_DIR)/design.json
	@$(MAKE) --no-print-directory synth FLOW=$(ECO_FLOW) RTL="$(ECO_RTL)"

# ECO PLAN
# The cells, nets and rewiring that turn the base's netlist into the patched one, as a Tcl dict
$(ECO_STAMPS)/plan: eco-synth $(SYNTH_NETLIST) scripts/eco_diff.py FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(SYNTH_NETLIST) $(ECO_NETLIST) scripts/eco_diff.py; echo '$(ECO) $(ECO_PROVED)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_CHANGES): $(ECO_STAMPS)/plan
	@mkdir -p $(@D) $(ECO_LOGS)
	python3 scripts/eco_diff.py $(SYNTH_NETLIST) $(ECO_NETLIST) --liberty $(LIBERTY) --changes $@ \
	    --plan $(ECO_REPORTS)/eco_plan.txt --prefix $(ECO) --prove $(foreach p,$(ECO_PROVED),'$(p)') \
	    > $(ECO_LOGS)/eco_plan.log 2>&1 || { tail -20 $(ECO_LOGS)/eco_plan.log; exit 1; }

eco-plan: $(ECO_CHANGES)
	@cat $(ECO_REPORTS)/eco_plan.txt

# ECO STAGE
# A copy of the base's final database with the change list applied, placed, routed and repaired
$(ECO_STAMPS)/12_final: $(RESULTS)/12_final.odb $(RESULTS)/12_final.spef $(ECO_CHANGES) flow/functional_eco.tcl \
        $(LAYOUT_SCRIPTS) FORCE
	@$(MAKE) --no-print-directory check-base
	$(call stamp)

$(ECO_RESULTS)/12_final.odb: $(ECO_STAMPS)/12_final
	$(call run_layout_at,flow/functional_eco.tcl,$(ECO_LOGS)/functional_eco.log,FLOW_DIR=$(ECO_FLOW) \
	    ECO_START=$(RESULTS)/12_final.odb ECO_SPEF=$(RESULTS)/12_final.spef ECO_CHANGES=$(ECO_CHANGES))
	@cat $(ECO_REPORTS)/eco_summary.txt

$(ECO_RESULTS)/12_final.def: $(ECO_RESULTS)/12_final.odb

$(ECO_STAMPS)/gds: $(ECO_RESULTS)/12_final.def scripts/merge_gds.py FORCE
	$(call stamp)

$(ECO_RESULTS)/$(DESIGN).gds: $(ECO_STAMPS)/gds
	@echo "gds: $(ECO_LOGS)/gds.log"
	@python3 scripts/merge_gds.py --platform $(PLATFORM_DIR) --def $(ECO_RESULTS)/12_final.def \
	    --macros "$(MACROS)" --out $@ > $(ECO_LOGS)/gds.log 2>&1 || { tail -20 $(ECO_LOGS)/gds.log; exit 1; }

eco-layout: $(ECO_RESULTS)/12_final.odb
eco-finish: $(ECO_RESULTS)/12_final.odb $(ECO_RESULTS)/$(DESIGN).gds

# VIEWS, one session a corner and mode
$(ECO_STAMPS)/views: $(ECO_RESULTS)/12_final.odb flow/views.tcl constraints/shift.sdc $(LAYOUT_SCRIPTS) FORCE
	$(call stamp)

$(ECO_VIEWS)/$(DESIGN)_%.lib: $(ECO_STAMPS)/views
	$(call run_layout_at,flow/views.tcl,$(ECO_LOGS)/views_$*.log,FLOW_DIR=$(ECO_FLOW) \
	    VIEW_MODE=$(if $(filter shift_%,$*),shift) VIEW_CORNER=$(lastword $(subst _, ,$*)) VIEW_DIR=$(ECO_VIEWS))

eco-views: $(foreach corner,SS TT FF,$(ECO_VIEWS)/$(DESIGN)_$(corner).lib $(ECO_VIEWS)/$(DESIGN)_shift_$(corner).lib)

# The ECO's cells and nets highlighted over the base's cells around them
ECO_PICTURE ?= $(ECO_DIR)/$(ECO)_layout.png

eco-picture: $(ECO_RESULTS)/12_final.def $(ECO_CHANGES) scripts/eco_picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(ECO_RESULTS)/12_final.def ECO_CHANGES=$(ECO_CHANGES) \
	    PICTURE=$(ECO_PICTURE) PICTURE_WIDTH=700 openroad -gui scripts/eco_picture.tcl > $(ECO_LOGS)/eco_picture.log 2>&1 \
	    || { tail -20 $(ECO_LOGS)/eco_picture.log; exit 1; }

# CHECKS ON THE ECO DATABASE
# The own checks run on the ECO's final database with the patched RTL, in a check folder of their
# own, and the floorplan check reads its final DEF.
eco-checks:
	@$(MAKE) --no-print-directory -k checks FLOW=$(ECO_FLOW) CHECK_STAGE=12_final CHECK_DIR=$(ECO_DIR)/checks \
	    RTL="$(ECO_RTL)"

eco-check-floorplan: $(ECO_RESULTS)/12_final.def scripts/check_floorplan.tcl
	$(call run_layout_at,scripts/check_floorplan.tcl,$(ECO_LOGS)/check_floorplan.log,FLOW_DIR=$(ECO_FLOW) \
	    LAYOUT_DEF=$(ECO_RESULTS)/12_final.def SPARE_CLOCK=leaf)
	@grep -E '^(FAIL|PASS (scan|utilization|outline))' $(ECO_LOGS)/check_floorplan.log; tail -1 $(ECO_LOGS)/check_floorplan.log

endif
