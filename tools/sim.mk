# Testbench runs in Poppy, four-state: make -f tools/sim.mk bench-four-state, or add TEST=faults SEED=2

POPPY_DIR := build/tb/poppy
POPPY_FILES := $(POPPY_DIR)/files.f
POPPY_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
PERIOD_NS ?= 1.176
SEED ?= 1

POPPY_RUNS := workload:1 virus:1 latency:1 faults:1 merge:1 invalidate:1 reset_core:1 reset_axi:1 \
              backpressure:1 registers:1 random:1 random:2
ifdef TEST
POPPY_RUNS := $(addsuffix :$(SEED),$(TEST))
endif

.PHONY: bench-four-state

$(POPPY_FILES): $(wildcard rtl/*.sv) $(wildcard models/*.v) $(wildcard tb/*.sv)
	mkdir -p $(POPPY_DIR)
	printf '%s\n' --timescale 1ns/1ps rtl/mmu_pkg.sv $(filter-out rtl/mmu_pkg.sv,$(wildcard rtl/*.sv)) \
	  $(wildcard models/*.v) -v $(POPPY_CELLS) tb/mmu_reference.sv tb/mmu_l2_memory.sv tb/spindletree_mmu_tb.sv \
	  > $@

# The verdict is the bench's last BENCH line. Poppy exits 1 on an $error or a failed assertion.
bench-four-state: $(POPPY_FILES)
	@failed=0; \
	for run in $(POPPY_RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; \
	  log=$(POPPY_DIR)/$$test.$$seed.log; \
	  start=$$(date +%s.%N); \
	  TMPDIR=/tmp poppy sim -f $(POPPY_FILES) --top spindletree_mmu_tb --seed $$seed --threads 4 \
	    +test=$$test +seed=$$seed +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
	  printf '%-14s %2s %7.2f s  exit %d  %s\n' $$test $$seed $$seconds $$status "$$verdict"; \
	  if [ $$status -ne 0 ] || [ "$$verdict" != "BENCH PASS" ]; then failed=1; fi; \
	done; \
	exit $$failed
