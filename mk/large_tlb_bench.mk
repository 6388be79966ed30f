# Second testbench of the large-TLB derivative, in Verilator: make large-tlb-bench, or
# make large-tlb-bench LARGE_TLB_TESTS=residency

LARGE_TLB_BENCH_TOP := large_tlb_tb
LARGE_TLB_BENCH_FILES := tb/mmu_reference.sv tb/mmu_l2_memory.sv tests/bench/large_tlb_tb.sv
LARGE_TLB_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design_large_tlb.json"))["files"]))')
LARGE_TLB_UNIT := rtl/large_tlb/mmu_l2_tlb.sv
LARGE_TLB_MODELS := $(wildcard models/*.v)
LARGE_TLB_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
LARGE_TLB_BENCH_DIR := build/tb/large_tlb
LARGE_TLB_PROGRAM := $(LARGE_TLB_BENCH_DIR)/obj/bench
LARGE_TLB_TESTS ?= residency bank_alias invalidate_page
PERIOD_NS ?= 1.176

# Broken copies of the unit, each with the test that must catch it
LARGE_TLB_CASES ?= large_tlb_bank_ignored large_tlb_tag_short
LARGE_TLB_CASE_PATCHES ?= tests/cases
LARGE_TLB_CASE_DIR := build/tb/large_tlb_cases
large_tlb_bank_ignored.test := bank_alias
large_tlb_tag_short.test := residency

.PHONY: large-tlb-bench large-tlb-bench-build check-large-tlb-bench-cases

# Same flags as the locked bench: $(1) is the output folder, $(2) the RTL list
large_tlb_verilate = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	-Wno-TIMESCALEMOD -Wno-MULTIDRIVEN -Wno-INITIALDLY -Wno-ZERODLY --x-initial unique --x-assign unique \
	--top-module $(LARGE_TLB_BENCH_TOP) --Mdir $(1)/obj -o bench -j 4 \
	$(2) $(LARGE_TLB_MODELS) -v $(LARGE_TLB_CELLS) $(LARGE_TLB_BENCH_FILES) > $(1)/build.log 2>&1

# The verdict is the last line before the simulator's own report.
large_tlb_verdict = grep -v '^- ' $(1) | grep -v '^FIGURE ' | grep -v '^\s*$$' | tail -n 1

large-tlb-bench-build: $(LARGE_TLB_PROGRAM)

$(LARGE_TLB_PROGRAM): $(LARGE_TLB_BENCH_FILES) $(LARGE_TLB_RTL) $(LARGE_TLB_MODELS) design_large_tlb.json
	mkdir -p $(LARGE_TLB_BENCH_DIR)
	$(call large_tlb_verilate,$(LARGE_TLB_BENCH_DIR),$(LARGE_TLB_RTL)) \
	  || (grep -m 5 '%Error' $(LARGE_TLB_BENCH_DIR)/build.log; exit 1)

large-tlb-bench: $(LARGE_TLB_PROGRAM)
	@failed=0; \
	for test in $(LARGE_TLB_TESTS); do \
	  log=$(LARGE_TLB_BENCH_DIR)/$$test.log; \
	  start=$$(date +%s.%N); \
	  $(LARGE_TLB_PROGRAM) +verilator+seed+1 +test=$$test +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$($(call large_tlb_verdict,$$log)); \
	  simulated=$$(grep -m 1 -o 'finish at [^;]*' $$log); \
	  printf '%-16s %6.2f s  %-28s %s\n' $$test $$seconds "$$simulated" "$$verdict"; \
	  if [ "$$verdict" != "BENCH PASS" ]; then failed=1; fi; \
	done; \
	exit $$failed

# A case passes only if its patch applies to a copy of the unit, the bench builds on that copy, and
# the case's own test then fails. The copy is built in a folder of its own under build/, and the
# patched text goes through standard output because patch refuses to write below the build link.
check_large_tlb_case = dir=$(LARGE_TLB_CASE_DIR)/$(1); log=$$dir/$($(1).test).log; \
	rm -rf $$dir; mkdir -p $$dir; \
	if [ -z "$($(1).test)" ]; then \
	    echo "$(1): no test named for the case: FAIL"; status=1; \
	elif ! patch -s -f --no-backup-if-mismatch -r - -o - $(LARGE_TLB_UNIT) < $(LARGE_TLB_CASE_PATCHES)/$(1).patch \
	        > $$dir/mmu_l2_tlb.sv 2> $$dir/patch.log; then \
	    echo "$(1): $(LARGE_TLB_CASE_PATCHES)/$(1).patch does not apply: FAIL"; sed 's/^/  /' $$dir/patch.log; status=1; \
	elif ! $(call large_tlb_verilate,$$dir,$(subst $(LARGE_TLB_UNIT),$$dir/mmu_l2_tlb.sv,$(LARGE_TLB_RTL))); then \
	    echo "$(1): the bench does not build on the broken copy: FAIL"; grep -m 3 '%Error' $$dir/build.log; status=1; \
	elif $$dir/obj/bench +verilator+seed+1 +test=$($(1).test) +period_ns=$(PERIOD_NS) > $$log 2>&1 && \
	        [ "$$($(call large_tlb_verdict,$$log))" = "BENCH PASS" ]; then \
	    echo "$(1): +test=$($(1).test) passed on the broken copy: FAIL"; status=1; \
	else \
	    echo "$(1): +test=$($(1).test): $$(grep -m 1 -e '^ERROR' -e '^BENCH FAIL' $$log || tail -n 1 $$log): PASS"; \
	fi;

check-large-tlb-bench-cases: $(LARGE_TLB_CASES:%=$(LARGE_TLB_CASE_PATCHES)/%.patch) $(LARGE_TLB_UNIT) \
        $(LARGE_TLB_BENCH_FILES) $(LARGE_TLB_RTL)
	@status=0; $(foreach case,$(LARGE_TLB_CASES),$(call check_large_tlb_case,$(case))) exit $$status
