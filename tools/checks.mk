# PROJECT CHECKS (Poppy for simulation, laypnr for the layout)
# The checks read the latest database of the flow as it stands, or CHECK_STAGE=NAME. They never
# start a stage of the flow, because that would rewrite the results that they are meant to judge.
CHECK_DIR := build/checks
ifeq ($(origin CHECK_STAGE),undefined)
CHECK_STAGE := $(or $(basename $(notdir $(lastword $(shell ls $(RESULTS)/*.odb 2>/dev/null | sort -V)))),none)
endif
CHECK_THREADS := 4
CHECK_NETLIST := $(CHECK_DIR)/$(CHECK_STAGE)/netlist.v
CHECK_CHAINS := $(CHECK_DIR)/$(CHECK_STAGE)/chains.txt
CHAIN_LOG := $(CHECK_DIR)/$(CHECK_STAGE)/chains.log
CELL_MODELS := $(foreach vt,R L SL,$(CHECK_DIR)/cells/asap7_$(vt).v)
SIM_MODELS := $(addprefix -v ,$(CELL_MODELS) $(wildcard models/*.v))
POPPY := poppy sim --seed 1 --threads $(CHECK_THREADS)
NETLIST_SIM_OPTIONS := -nospecify --timescale 1ns/1ps

.PHONY: checks scan-shift reset-unknown skew vt-share outputs-registered checks-faults check-database \
        check-netlist

checks: scan-shift reset-unknown skew vt-share outputs-registered

# $(1): check name, $(2): log, $(3): command. A check passes when its command exits 0 and its last
# summary line ends in PASS. The line is echoed with the run time.
define run_check
	@mkdir -p $(dir $(2))
	@start=$$(date +%s); $(3) > $(2) 2>&1; status=$$?; \
	line=$$(grep -h '^$(1):' $(2) | tail -n 1); \
	if [ -z "$$line" ]; then tail -n 20 $(2); echo "$(1): no result in $(2): FAIL"; exit 1; fi; \
	echo "$$line ($$(( $$(date +%s) - start )) s)"; \
	case "$$line" in *": PASS") exit $$status ;; *) exit 1 ;; esac
endef

# $(1): check name, $(2): log, $(3): command, $(4): the fault. Passes only when the check fails.
define expect_failure
	@mkdir -p $(dir $(2))
	@$(3) > $(2) 2>&1; status=$$?; \
	line=$$(grep -h '^$(1):' $(2) | tail -n 1); \
	if [ $$status -ne 0 ] && [ "$${line%: FAIL}" != "$$line" ]; then \
	    echo "$(4): caught, exit $$status"; echo "  $$line"; \
	else \
	    echo "$(4): NOT CAUGHT, exit $$status"; echo "  $$line"; exit 1; \
	fi
endef

# $(1): script name under scripts/, $(2): flow folder, $(3): stage
layout_check = FLOW_DIR=$(2) STAGE=$(3) laypnr -threads $(CHECK_THREADS) -exit scripts/check_$(1).tcl

check-database:
	@test -f $(RESULTS)/$(CHECK_STAGE).odb || { echo "checks: no database $(CHECK_STAGE) in $(RESULTS)"; exit 1; }

# CELL MODELS
# The kit has behavioural models for its RVT cells only. The LVT and SLVT cells have the same
# functions, so their models are the RVT text under the other names, written at run time.
$(CHECK_DIR)/cells/asap7_%.v:
	@mkdir -p $(@D)
	@for group in AO INVBUF OA SEQ SIMPLE; do \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$${group}_RVT_*.v; \
	done > $@

# NETLIST AND CHAIN TABLE
check-netlist: check-database
	@mkdir -p $(dir $(CHECK_NETLIST))
	@rm -f $(CHECK_NETLIST) $(CHECK_CHAINS)
	@STAGE=$(CHECK_STAGE) NETLIST=$(CHECK_NETLIST) CHAIN_REPORT=$(CHECK_CHAINS) laypnr -threads $(CHECK_THREADS) \
	    -exit checks/scan_chains.tcl > $(CHAIN_LOG) 2>&1 || { tail -20 $(CHAIN_LOG); exit 1; }

# SCAN SHIFT
scan_shift = $(POPPY) -f $(1) --top scan_shift_tb $(NETLIST_SIM_OPTIONS) +chains=$(2)

scan-shift: check-netlist $(CELL_MODELS) checks/scan_shift_tb.sv
	@if ! grep -q 'chain faults: 0$$' $(CHAIN_LOG); then \
	    grep -m 10 '^chain fault:' $(CHAIN_LOG); echo "scan-shift: chains broken in $(CHECK_STAGE): FAIL"; exit 1; fi
	@echo $(SIM_MODELS) $(CHECK_NETLIST) checks/scan_shift_tb.sv > $(CHECK_DIR)/scan_shift.f
	$(call run_check,scan-shift,$(CHECK_DIR)/$(CHECK_STAGE)/scan_shift.log,$(call scan_shift,$(CHECK_DIR)/scan_shift.f,$(CHECK_CHAINS)))

# RESET AND UNKNOWNS
reset_unknown = $(POPPY) -f $(1) --top reset_unknown_tb +subject=$(2) $(3)

reset-unknown: check-netlist $(CELL_MODELS) $(RTL) checks/reset_unknown_tb.sv
	@echo $(SIM_MODELS) $(RTL) checks/reset_unknown_tb.sv > $(CHECK_DIR)/reset_rtl.f
	@echo $(SIM_MODELS) $(CHECK_NETLIST) checks/reset_unknown_tb.sv > $(CHECK_DIR)/reset_netlist.f
	$(call run_check,reset-unknown,$(CHECK_DIR)/reset_rtl.log,$(call reset_unknown,$(CHECK_DIR)/reset_rtl.f,rtl))
	$(call run_check,reset-unknown,$(CHECK_DIR)/$(CHECK_STAGE)/reset_netlist.log,$(call reset_unknown,$(CHECK_DIR)/reset_netlist.f,$(CHECK_STAGE),$(NETLIST_SIM_OPTIONS)))

# LAYOUT
skew: check-database scripts/check_skew.tcl
	$(call run_check,skew,$(CHECK_DIR)/$(CHECK_STAGE)/skew.log,$(call layout_check,skew,$(FLOW),$(CHECK_STAGE)))

vt-share: check-database scripts/check_vt_share.tcl
	$(call run_check,vt-share,$(CHECK_DIR)/$(CHECK_STAGE)/vt_share.log,$(call layout_check,vt_share,$(FLOW),$(CHECK_STAGE)))

outputs-registered: check-database scripts/check_outputs_registered.tcl
	$(call run_check,outputs-registered,$(CHECK_DIR)/$(CHECK_STAGE)/outputs_registered.log,$(call layout_check,outputs_registered,$(FLOW),$(CHECK_STAGE)))

# FAULTS
# Every check is run once on an input with a known fault and must fail on it. The layout faults are
# written into copies of the database under FAULT_DIR, and the RTL fault into a copy of rtl/.
FAULT_DIR := $(CHECK_DIR)/faults
inject_fault = FAULT=$(1) STAGE=$(CHECK_STAGE) FAULT_DIR=$(FAULT_DIR)/$(1) NETLIST=$(FAULT_DIR)/$(1)/netlist.v \
    laypnr -threads $(CHECK_THREADS) -exit checks/faults.tcl > $(FAULT_DIR)/$(1).log 2>&1 \
    || { tail -20 $(FAULT_DIR)/$(1).log; exit 1; }

checks-faults: check-netlist $(CELL_MODELS) $(RTL) checks/faults.tcl
	@mkdir -p $(FAULT_DIR)/rtl
	@$(call inject_fault,scan)
	@echo $(SIM_MODELS) $(FAULT_DIR)/scan/netlist.v checks/scan_shift_tb.sv > $(FAULT_DIR)/scan_shift.f
	$(call expect_failure,scan-shift,$(FAULT_DIR)/scan_shift.log,$(call scan_shift,$(FAULT_DIR)/scan_shift.f,$(CHECK_CHAINS)),scan-shift on a chain that skips a flop)
	@cp $(RTL) $(FAULT_DIR)/rtl/
	@sed -i '/^ *bvalid_q <= 1.b0;$$/d' $(FAULT_DIR)/rtl/mmu_registers.sv
	@! cmp -s rtl/mmu_registers.sv $(FAULT_DIR)/rtl/mmu_registers.sv || { echo "checks: the reset of bvalid_q was not found"; exit 1; }
	@echo $(SIM_MODELS) $(addprefix $(FAULT_DIR)/,$(RTL)) checks/reset_unknown_tb.sv > $(FAULT_DIR)/reset_rtl.f
	$(call expect_failure,reset-unknown,$(FAULT_DIR)/reset_rtl.log,$(call reset_unknown,$(FAULT_DIR)/reset_rtl.f,rtl),reset-unknown on RTL without the reset of bvalid_q)
	@$(call inject_fault,skew)
	$(call expect_failure,skew,$(FAULT_DIR)/skew.log,$(call layout_check,skew,$(FAULT_DIR)/skew,$(CHECK_STAGE)),skew with eight buffers before one clock pin)
	@$(call inject_fault,vt)
	$(call expect_failure,vt-share,$(FAULT_DIR)/vt_share.log,$(call layout_check,vt_share,$(FAULT_DIR)/vt,$(CHECK_STAGE)),vt-share with every cell swapped to SLVT)
	@$(call inject_fault,outputs)
	$(call expect_failure,outputs-registered,$(FAULT_DIR)/outputs_registered.log,$(call layout_check,outputs_registered,$(FAULT_DIR)/outputs,$(CHECK_STAGE)),outputs-registered with a NAND2 before xlt0_pa[3])
