# ECO
# A change to the released base is a patch under eco/, applied to copies of rtl/ and tb/ under the
# ECO's own build folder. The patched RTL goes through the same synthesis script into a flow folder
# of its own, and the ECO stage edits a copy of the base's final database there. The base's flow
# folder is only read. ECO names the change, its folder and its configuration (ECO=eco3).
# With a spare mapping eco/$(ECO)_spares.tcl the ECO is metal-only: the mapping's spare cells are
# joined to their nets and only the changed nets are routed, with no cell added, moved or resized.
# Without one it is a functional ECO that adds cells from the change list of the two netlists.
# No ECO is open on the base, so there is no default name. The change that adds the first patch
# sets it here, so that make signoff builds the ECO from a clean checkout.
ECO ?=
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
ECO_SPARE_MAP := eco/$(ECO)_spares.tcl
ECO_METAL := $(if $(wildcard $(ECO_SPARE_MAP)),1)
ECO_CHECKSUM := flow/$(ECO)_def.sha256

# Register patterns of the units that the patch touches (ECO_PROVED='u_registers.*'). Their
# registers' next states are proved equal between the two netlists, the others are compared by
# simulation, and the sign-off's equivalence proves them all.
ECO_PROVED ?=

ECO_TARGETS := eco-source eco-synth eco-plan eco-layout eco-views eco-finish eco-checks \
    eco-check-floorplan eco-picture eco-equivalence eco-masks check-eco eco-checksum check-eco-case eco-timing

.PHONY: $(ECO_TARGETS)

# An ECO target without a patch, a name or a configuration stops before anything is built. The
# sources' rule stops too, for a target that reaches it as a prerequisite.
ifeq ($(ECO_PATCHES),)
ECO_REFUSAL := eco: no patch under eco/, so there is no change to make on the base
else ifeq ($(ECO),)
ECO_REFUSAL := eco: no ECO name, so no configuration (ECO=NAME reads signoff/$(DESIGN)_NAME.toml)
else ifeq ($(wildcard $(ECO_CONFIG)),)
ECO_REFUSAL := eco: no configuration $(ECO_CONFIG) for ECO $(ECO)
endif

ifneq ($(filter $(ECO_TARGETS),$(MAKECMDGOALS)),)
ifneq ($(ECO_REFUSAL),)
$(error $(ECO_REFUSAL))
endif
endif

# The base flow's rules run again in the ECO's folder for synthesis and the own checks. Those
# sub-makes must not see the rules below, which would name the same files.
ifneq ($(FLOW),$(ECO_FLOW))

# SOURCES
# The patched sources need no layout, so CI makes them without a base. Every stage that reads the
# base's database first compares its final DEF with the released checksum.
$(ECO_STAMPS)/source: $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(ECO_PATCHES) design.json scripts/eco_design.py FORCE
	@$(if $(ECO_REFUSAL),echo "$(ECO_REFUSAL)"; exit 1)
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

ifeq ($(ECO_METAL),)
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

else
# METAL-ONLY ECO
# The plan is the hand mapping: its gates, their spares and clusters, and each new net's reach.
$(ECO_REPORTS)/spare_plan.txt: $(ECO_SPARE_MAP) $(RESULTS)/12_final.def scripts/spare_plan.py
	@mkdir -p $(@D)
	python3 scripts/spare_plan.py $(ECO_SPARE_MAP) $(RESULTS)/12_final.def > $@ || { rm -f $@; exit 1; }

eco-plan: $(ECO_REPORTS)/spare_plan.txt
	@cat $<

# Joins the spares on a copy of the base's final database, routes the changed nets in a scratch
# session that holds every other net, splices the routes into the edited DEF and makes the final
# database from it. The layers that the routes changed are listed against the base's final DEF.
$(ECO_STAMPS)/12_final: $(RESULTS)/12_final.odb $(RESULTS)/12_final.def $(ECO_SPARE_MAP) flow/metal_eco_edit.tcl \
        flow/metal_eco_route.tcl flow/metal_eco_finish.tcl scripts/splice_routes.py scripts/eco_layers.py \
        $(LAYOUT_SCRIPTS) FORCE
	@$(MAKE) --no-print-directory check-base
	$(call stamp)

$(ECO_RESULTS)/12_final.odb: $(ECO_STAMPS)/12_final
	$(call run_layout_at,flow/metal_eco_edit.tcl,$(ECO_LOGS)/metal_eco_edit.log,FLOW_DIR=$(ECO_FLOW) \
	    ECO_START=$(RESULTS)/12_final.odb ECO_SPARES=$(ECO_SPARE_MAP))
	@grep '^metal ECO' $(ECO_LOGS)/metal_eco_edit.log
	$(call run_layout_at,flow/metal_eco_route.tcl,$(ECO_LOGS)/metal_eco_route.log,FLOW_DIR=$(ECO_FLOW))
	@grep '^metal ECO' $(ECO_LOGS)/metal_eco_route.log
	python3 scripts/splice_routes.py $(ECO_RESULTS)/11_metal_edit.def $(ECO_RESULTS)/11_metal_routed_scratch.def \
	    $(ECO_REPORTS)/metal_eco_nets.txt $(ECO_REPORTS)/metal_eco_branches.txt $(ECO_RESULTS)/11_metal_routed.def \
	    --drc $(ECO_REPORTS)/metal_eco_route.drc --left $(ECO_REPORTS)/metal_eco_branch_pins.txt
	$(call run_layout_at,flow/metal_eco_finish.tcl,$(ECO_LOGS)/metal_eco_finish.log,FLOW_DIR=$(ECO_FLOW))
	python3 scripts/eco_layers.py $(RESULTS)/12_final.def $(ECO_RESULTS)/12_final.def $(ECO_REPORTS)/metal_eco_nets.txt \
	    > $(ECO_REPORTS)/metal_eco_layers.txt || { cat $(ECO_REPORTS)/metal_eco_layers.txt; exit 1; }
	@tail -4 $(ECO_REPORTS)/metal_eco_layers.txt

# Slack at the ECO's endpoints and from its flops, by the layout tool
eco-timing: $(ECO_RESULTS)/12_final.odb scripts/metal_eco_timing.tcl
	$(call run_layout_at,scripts/metal_eco_timing.tcl,$(ECO_LOGS)/metal_eco_timing.log,FLOW_DIR=$(ECO_FLOW) \
	    ECO_SPARES=$(ECO_SPARE_MAP))
	@cat $(ECO_REPORTS)/metal_eco_timing.txt

endif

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

ECO_PICTURE_LIST := $(if $(ECO_METAL),$(ECO_SPARE_MAP),$(ECO_CHANGES))

eco-picture: $(ECO_RESULTS)/12_final.def $(ECO_PICTURE_LIST) scripts/eco_picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(ECO_RESULTS)/12_final.def ECO_CHANGES=$(ECO_PICTURE_LIST) \
	    PICTURE=$(ECO_PICTURE) PICTURE_WIDTH=700 openroad -gui scripts/eco_picture.tcl > $(ECO_LOGS)/eco_picture.log 2>&1 \
	    || { tail -20 $(ECO_LOGS)/eco_picture.log; exit 1; }

# CHECKS ON THE ECO DATABASE
# The own checks run on the ECO's final database with the patched RTL, in a check folder of their
# own, and the floorplan check reads its final DEF.
eco-checks:
	@$(MAKE) --no-print-directory -k checks FLOW=$(ECO_FLOW) CHECK_STAGE=12_final CHECK_DIR=$(ECO_DIR)/checks \
	    RTL="$(ECO_RTL)"

# A metal-only ECO's spares are judged by its mapping, and its chains against the base's lengths,
# which the check reads from the base's final DEF first.
ECO_FLOORPLAN_BASE := $(ECO_LOGS)/check_floorplan_base.log

eco-check-floorplan: $(ECO_RESULTS)/12_final.def scripts/check_floorplan.tcl
	$(if $(ECO_METAL),$(call run_layout_at,scripts/check_floorplan.tcl,$(ECO_FLOORPLAN_BASE),FLOW_DIR=$(ECO_FLOW) \
	    LAYOUT_DEF=$(RESULTS)/12_final.def SPARE_CLOCK=leaf))
	$(call run_layout_at,scripts/check_floorplan.tcl,$(ECO_LOGS)/check_floorplan.log,FLOW_DIR=$(ECO_FLOW) \
	    LAYOUT_DEF=$(ECO_RESULTS)/12_final.def SPARE_CLOCK=leaf $(if $(ECO_METAL),ECO_SPARES=$(ECO_SPARE_MAP) \
	    ECO_BASE_LENGTHS="$$(sed -n 's/^INFO scan lengths: //p' $(ECO_FLOORPLAN_BASE))"))
	@grep -E '^(FAIL|PASS (scan|utilization|outline|spare use))' $(ECO_LOGS)/check_floorplan.log; tail -1 $(ECO_LOGS)/check_floorplan.log

# ECO CHECKSUM
# The ECO's final DEF is released with its SHA-256, which a rebuilt ECO must match.
define compare_eco
	@test -f $(ECO_CHECKSUM) || { echo "check-eco: $(ECO_CHECKSUM) is missing: FAIL"; exit 1; }
	@test -f $(1) || { echo "check-eco: $(1) is missing: FAIL"; exit 1; }
	@committed=$$(awk 'NF == 2 && length($$1) == 64 {print $$1}' $(ECO_CHECKSUM)); \
	rebuilt=$$(sha256sum $(1) | awk '{print $$1}'); \
	if [ -z "$$committed" ]; then echo "check-eco: no checksum in $(ECO_CHECKSUM): FAIL"; exit 1; fi; \
	if [ "$$committed" != "$$rebuilt" ]; then \
	    echo "check-eco: $(1) $$rebuilt differs from the released ECO $$committed: FAIL"; exit 1; fi; \
	echo "check-eco: $(1) equals the released ECO $$committed: PASS"
endef

check-eco: $(ECO_RESULTS)/12_final.def
	$(call compare_eco,$(ECO_RESULTS)/12_final.def)

eco-checksum: $(ECO_RESULTS)/12_final.def
	@{ echo "# SHA-256 of the $(ECO) ECO's final DEF, written by make eco-checksum"; \
	   sha256sum $(ECO_RESULTS)/12_final.def; } > $(ECO_CHECKSUM)
	@cat $(ECO_CHECKSUM)

# The comparison must refuse an ECO DEF with one coordinate changed.
check-eco-case: $(ECO_RESULTS)/12_final.def
	@mkdir -p build/cases
	@awk '!done && /^ *- .* PLACED \( [0-9]+ [0-9]+ \)/ {sub(/PLACED \( [0-9]+/, "&1"); done = 1} {print}' \
	    $(ECO_RESULTS)/12_final.def > build/cases/changed_eco_final.def
	@if cmp -s $(ECO_RESULTS)/12_final.def build/cases/changed_eco_final.def; then echo "check-eco-case: no change made: FAIL"; exit 1; fi
	@if $(MAKE) --no-print-directory compare-eco-case > build/cases/changed_eco_final.log 2>&1; then \
	    cat build/cases/changed_eco_final.log; echo "check-eco-case: a changed DEF passed: FAIL"; exit 1; fi
	@grep 'differs from the released ECO' build/cases/changed_eco_final.log
	@echo "check-eco-case: an ECO DEF with one coordinate changed is refused: PASS"

compare-eco-case:
	$(call compare_eco,build/cases/changed_eco_final.def)

# MASKS
# The GDS layers in which the ECO differs from the base, from a layer-by-layer comparison
eco-masks: $(ECO_RESULTS)/$(DESIGN).gds $(RESULTS)/$(DESIGN).gds scripts/gds_layers.py
	$$PYTHON_EXE scripts/gds_layers.py $(RESULTS)/$(DESIGN).gds $(ECO_RESULTS)/$(DESIGN).gds \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyp > $(ECO_REPORTS)/masks.txt || { cat $(ECO_REPORTS)/masks.txt; exit 1; }
	@cat $(ECO_REPORTS)/masks.txt

endif
