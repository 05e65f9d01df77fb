# top-level testbench runs: make -f tb/bench.mk bench (or bench-poppy)

BENCH_DIR ?= build/bench
BENCH_SEED ?= 1
BENCH_PERIOD ?= 0.68
BENCH_RUNS ?= workload latency order poison apb resets idle backpressure
BENCH_JOBS ?= 2

# design.json lists the design's and the bench's sources
BENCH_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_TB := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
BENCH_SRAMS := rtl/models/fakeram7_64x256.sv rtl/models/fakeram7_128x64.sv

# The clock gate wrapper instantiates a kit cell, so the kit's own simulation model of the sequential cells is read
# where it lies. The project has no model of its own for it.
BENCH_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

BENCH_SOURCES := $(BENCH_RTL) $(BENCH_SRAMS) $(BENCH_CELLS) $(BENCH_TB)
BENCH_DEPS := $(BENCH_RTL) $(BENCH_SRAMS) $(BENCH_TB) $(wildcard tb/*.sv) design.json

BENCH_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SIDEEFFECT -Wno-INITIALDLY --x-initial unique \
	--x-assign unique -I. -j $(BENCH_JOBS)

# the resets run starts from a random state
bench_start = $(if $(filter resets,$(1)),+verilator+rand+reset+2)

.PHONY: bench bench-build bench-poppy

bench-build: $(BENCH_DIR)/obj/Vmee_slice_tb

$(BENCH_DIR)/obj/Vmee_slice_tb: $(BENCH_DEPS)
	@mkdir -p $(BENCH_DIR)
	$(BENCH_VERILATOR) --top-module mee_slice_tb -Mdir $(BENCH_DIR)/obj $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
		|| { tail -20 $(BENCH_DIR)/build.log; exit 1; }

bench: bench-build
	@failed=""; \
	for run in $(BENCH_RUNS); do \
		start=$$(date +%s.%N); \
		$(BENCH_DIR)/obj/Vmee_slice_tb +verilator+seed+$(BENCH_SEED) $(call bench_start,$$run) +test=$$run \
			+seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$run.log 2>&1; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		last=$$(grep -v '^- \|^FIGURE' $(BENCH_DIR)/$$run.log | grep -v '^\s*$$' | tail -1); \
		if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $(BENCH_DIR)/$$run.log; then \
			printf '%-14s pass  %6.2f s  %s\n' $$run $$seconds "$$(grep '^FIGURE' $(BENCH_DIR)/$$run.log | tr '\n' ' ')"; \
		else \
			printf '%-14s FAIL  %6.2f s  %s\n' $$run $$seconds "$$(grep -m1 'BENCH FAIL' $(BENCH_DIR)/$$run.log)"; \
			failed="$$failed $$run"; \
		fi; \
	done; \
	test -z "$$failed" || { echo "failing runs:$$failed"; exit 1; }

# the same runs in the four-state simulator; the resets run starts the slice from random two-state values
BENCH_POPPY_FLAGS ?=

$(BENCH_DIR)/poppy.f: $(BENCH_DEPS)
	@mkdir -p $(BENCH_DIR)
	printf '%s\n' +incdir+. -nospecify --timescale 1ns/1ps $(BENCH_SOURCES) > $@

bench-poppy: $(BENCH_DIR)/poppy.f
	@failed=""; \
	for run in $(BENCH_RUNS); do \
		start=$$(date +%s.%N); \
		if [ $$run = resets ]; then random="--two-state=random:$(BENCH_SEED) --two-state-module mee_slice"; else random=""; fi; \
		poppy sim -f $(BENCH_DIR)/poppy.f --top mee_slice_tb --seed $(BENCH_SEED) $$random $(BENCH_POPPY_FLAGS) \
			+test=$$run +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/poppy_$$run.log 2>&1; \
		code=$$?; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		last=$$(grep -v '^FIGURE\|^poppy: ' $(BENCH_DIR)/poppy_$$run.log | grep -v '^\s*$$' | tail -1); \
		if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
			printf '%-14s pass  %6.2f s\n' $$run $$seconds; \
		else \
			printf '%-14s FAIL  %6.2f s  %s\n' $$run $$seconds \
				"$$(grep -m1 'BENCH FAIL\|ERROR' $(BENCH_DIR)/poppy_$$run.log)"; \
			failed="$$failed $$run"; \
		fi; \
	done; \
	test -z "$$failed" || { echo "failing runs:$$failed"; exit 1; }
