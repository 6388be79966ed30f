DESIGN := spindletree_mmu
FLOW ?= build/flow
RESULTS := $(FLOW)/results
REPORTS := $(FLOW)/reports
LOGS := $(FLOW)/logs
STAMPS := $(FLOW)/stamps
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
MACROS := fakeram_256x128 fakeram7_128x64 fakeregfile_32x46 fakeregfile_64x64
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

# Synthesis settings. PARAMETERS takes NAME=VALUE words for the top (MICRO_TLB_ENTRIES=12).
PARAMETERS ?=
CLOCK_GATING ?= 1
THREADS ?= 8

export TMPDIR := /tmp
export FLOW_DIR := $(FLOW)
export PLATFORM_DIR

.PHONY: all synth floorplan scan pdn global-place stitch place timing ci ci-signoff ci-flow \
        check-floorplan eqcheck early picture model signoff FORCE

all: timing

include tools/flow.mk
-include tools/sim.mk
-include mk/bench.mk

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
LAYOUT_SCRIPTS := flow/config.tcl constraints/func.sdc

$(STAMPS)/synth: $(RTL) $(SYNTH_INPUTS) constraints/func.sdc FORCE
	$(call stamp,,$(PARAMETERS) $(CLOCK_GATING))
$(STAMPS)/2_floorplan: $(SYNTH_NETLIST) flow/floorplan.tcl $(LAYOUT_SCRIPTS) FORCE
	$(call stamp)
$(STAMPS)/3_scan: $(RESULTS)/2_floorplan.odb flow/scan_swap.tcl $(LAYOUT_SCRIPTS) FORCE
	$(call stamp)
$(STAMPS)/4_pdn: $(RESULTS)/3_scan.odb flow/pdn.tcl $(LAYOUT_SCRIPTS) FORCE
	$(call stamp)
$(STAMPS)/5_global_place: $(RESULTS)/4_pdn.odb flow/global_place.tcl $(LAYOUT_SCRIPTS) FORCE
	$(call stamp)
$(STAMPS)/6_scan_stitch: $(RESULTS)/5_global_place.odb flow/scan_stitch.tcl $(LAYOUT_SCRIPTS) FORCE
	$(call stamp)
$(STAMPS)/7_place: $(RESULTS)/6_scan_stitch.odb flow/place.tcl $(LAYOUT_SCRIPTS) FORCE
	$(call stamp)
$(STAMPS)/7_place_timing: $(RESULTS)/7_place.odb flow/timing.tcl $(LAYOUT_SCRIPTS) FORCE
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
$(RESULTS)/7_place.odb: $(STAMPS)/7_place
	$(call run_layout,place,7_place)
$(REPORTS)/7_place.setup.txt: $(STAMPS)/7_place_timing
	$(call run_layout,timing,7_place_timing,STAGE=7_place)
	@cat $(REPORTS)/7_place.wns.txt $(REPORTS)/7_place.tns.txt

synth: $(SYNTH_NETLIST)
floorplan: $(RESULTS)/2_floorplan.odb
scan: $(RESULTS)/3_scan.odb
pdn: $(RESULTS)/4_pdn.odb
global-place: $(RESULTS)/5_global_place.odb
stitch: $(RESULTS)/6_scan_stitch.odb
place: $(RESULTS)/7_place.odb
timing: $(REPORTS)/7_place.setup.txt

# CHECKS
check-floorplan: $(RESULTS)/7_place.odb
	$(call run_layout_script,scripts/check_floorplan.tcl,check_floorplan,LAYOUT_DEF=$(RESULTS)/7_place.def)

early: $(RESULTS)/7_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/7_place.def

picture: $(RESULTS)/7_place.odb
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(RESULTS)/7_place.def PICTURE=$(REPORTS)/7_place.png \
	    PICTURE_WIDTH=1000 openroad -gui scripts/layout_picture.tcl > $(LOGS)/picture.log 2>&1

# CI
ci-flow: check-floorplan eqcheck early

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

ci: ci-signoff ci-flow

model:
	$(MAKE) -C model

signoff: timing
	signoff run $(SIGNOFF_CONFIG)

FORCE:
