# SYNTHESIS (gatesyn)
SYNTH_INPUTS := tools/synth.tcl
CLOCK_GATE_CELL := ICGx1_ASAP7_75t_R

define run_synthesis
	@mkdir -p $(LOGS) $(@D)
	@echo "synthesis: $(LOGS)/synth.log"
	@DESIGN=$(DESIGN) SYNTH_DIR=$(@D) RTL_FILES="$(RTL)" PARAMETERS="$(PARAMETERS)" \
	    MACROS="$(MACROS)" DONT_USE="*x1p*_ASAP7* *xp*_ASAP7*" SDC_FILE=$(FLOW_SDC) \
	    CLOCK_GATING=$(CLOCK_GATING) CLOCK_GATE_CELL=$(CLOCK_GATE_CELL) THREADS=$(THREADS) \
	    gatesyn tools/synth.tcl > $(LOGS)/synth.log 2>&1 || { tail -40 $(LOGS)/synth.log; exit 1; }
	@grep -E 'FLOW-040|FLOW-042' $(LOGS)/synth.log || true
	@if grep -E 'SDC-002' $(LOGS)/synth.log; then echo "synthesis: a constraint failed or matched nothing"; exit 1; fi
endef

# LAYOUT (laypnr, which takes OpenROAD's commands)
# Steps that need laypnr's own commands or options are hooks, which the stage scripts source.
export FLOW_HOOKS := tools/hooks
# The ECO stage's hooks are not the frozen flow's inputs.
LAYOUT_HOOKS := $(filter-out tools/hooks/functional_eco%,$(wildcard tools/hooks/*.tcl))

# A constraint that names nothing only warns in the layout tool, so its log is searched for it.
define run_layout
	@mkdir -p $(LOGS)
	@echo "$(1): $(LOGS)/$(2).log"
	@$(3) laypnr -exit flow/$(1).tcl > $(LOGS)/$(2).log 2>&1 || { tail -40 $(LOGS)/$(2).log; exit 1; }
	@if grep -E '^\[(WARNING|ERROR) STA-[0-9]+\].*not found' $(LOGS)/$(2).log; then \
	    echo "$(2): a constraint or name matched nothing"; exit 1; fi
endef

define run_layout_script
	@mkdir -p $(LOGS)
	@echo "$(1): $(LOGS)/$(2).log"
	@$(3) laypnr -exit $(1) > $(LOGS)/$(2).log 2>&1 || { tail -40 $(LOGS)/$(2).log; exit 1; }
endef

# $(1): script, $(2): log file, $(3): environment. For flow folders other than $(FLOW).
define run_layout_at
	@mkdir -p $(dir $(2))
	@echo "$(1): $(2)"
	@$(3) laypnr -exit $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }
	@if grep -E '^\[(WARNING|ERROR) STA-[0-9]+\].*not found' $(2); then \
	    echo "$(2): a constraint or name matched nothing"; exit 1; fi
endef

# EQUIVALENCE (eqcheck against gatesyn's reference of the RTL)
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real build
# folder with its inputs one level down. The scan outputs are taken off both sides and scan_en is
# held at 0. With two clocks the control rule is off, so glitches are not judged here.
EQ_DIR = $(realpath $(FLOW))/eqcheck
LIBERTY := $(foreach vt,RVT LVT SLVT,$(foreach file,INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
    SEQ_$(vt)_SS_nldm_220123.lib,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(file))) \
    $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

$(FLOW)/eqcheck/in/ref.v: $(STAMPS)/synth
	@mkdir -p $(@D)
	@echo "equivalence reference: $(LOGS)/eqcheck_ref.log"
	@gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(LIBERTY)) --remove-port scan_out \
	    $(addprefix -G ,$(PARAMETERS)) -o $@ --findings $(@D)/ref.findings $(RTL) \
	    > $(LOGS)/eqcheck_ref.log 2>&1 || { tail -20 $(LOGS)/eqcheck_ref.log; exit 1; }

$(FLOW)/eqcheck/in/net.v: $(RESULTS)/7_place.odb flow/netlist_without_scan_outputs.tcl
	@mkdir -p $(@D)
	$(call run_layout,netlist_without_scan_outputs,eqcheck_netlist,NETLIST=$@)

$(FLOW)/eqcheck/job.yaml: $(FLOW)/eqcheck/in/ref.v $(FLOW)/eqcheck/in/net.v tools/flow.mk
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: $(DESIGN)"; \
	   echo "verilog_design2_top: $(DESIGN)"; \
	   echo "liberty_files: [$(subst $() ,$(comma) ,$(foreach file,$(LIBERTY),'$(file)'))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: [clk]"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "control_rule: off"; \
	   echo "hints: ['in/hints']"; \
	   echo "threads: $(THREADS)"; \
	   echo "budget_wall_s: 900"; \
	   echo "report_json: report.json"; \
	   echo "log_file: eqcheck.log"; } > $@
	@rm -rf $(FLOW)/eqcheck/in/hints && cp -r $(FLOW)/synth/hints $(FLOW)/eqcheck/in/hints

comma := ,

equivalence: $(FLOW)/eqcheck/job.yaml
	@echo "equivalence: $(FLOW)/eqcheck/run.log"
	@cd $(EQ_DIR) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; exit $$status
