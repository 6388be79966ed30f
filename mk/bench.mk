# Testbench runs in Verilator: make bench, or make bench TEST=virus SEED=3

BENCH_TOP := spindletree_mmu_tb
BENCH_FILES := tb/mmu_reference.sv tb/mmu_l2_memory.sv tb/spindletree_mmu_tb.sv
BENCH_RTL := rtl/mmu_pkg.sv $(filter-out rtl/mmu_pkg.sv,$(wildcard rtl/*.sv))
BENCH_MODELS := $(wildcard models/*.v)
BENCH_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_DIR := build/tb/verilator
BENCH_PROGRAM := $(BENCH_DIR)/obj/bench
PERIOD_NS ?= 1.176
SEED ?= 1

# Runs as test:seed, the same twelve that sign-off runs
BENCH_RUNS := workload:1 virus:1 latency:1 faults:1 merge:1 invalidate:1 reset_core:1 reset_axi:1 \
              backpressure:1 registers:1 random:1 random:2
ifdef TEST
BENCH_RUNS := $(addsuffix :$(SEED),$(TEST))
endif

.PHONY: bench bench-build

bench-build: $(BENCH_PROGRAM)

$(BENCH_PROGRAM): $(BENCH_FILES) $(BENCH_RTL) $(BENCH_MODELS)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  -Wno-MULTIDRIVEN -Wno-INITIALDLY -Wno-ZERODLY --x-initial unique --x-assign unique \
	  --top-module $(BENCH_TOP) --Mdir $(BENCH_DIR)/obj -o bench -j 4 \
	  $(BENCH_RTL) $(BENCH_MODELS) -v $(BENCH_CELLS) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || (grep -m 5 '%Error' $(BENCH_DIR)/build.log; exit 1)

# A run passes when its last line before the simulator's own report is BENCH PASS.
bench: $(BENCH_PROGRAM)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; \
	  log=$(BENCH_DIR)/$$test.$$seed.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_PROGRAM) +verilator+seed+1 +test=$$test +seed=$$seed +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$(grep -v '^- ' $$log | grep -v '^FIGURE ' | grep -v '^\s*$$' | tail -n 1); \
	  printf '%-14s %2s %6.2f s  %s\n' $$test $$seed $$seconds "$$verdict"; \
	  grep '^FIGURE ' $$log | grep -v '^FIGURE cycles' | sed 's/^/                     /'; \
	  if [ "$$verdict" != "BENCH PASS" ]; then failed=1; fi; \
	done; \
	exit $$failed
