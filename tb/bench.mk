# top-level testbench runs: make -f tb/bench.mk bench, or bench-four-state

BENCH_SEED ?= 1
BENCH_PERIOD ?= 0.68
BENCH_RUNS ?= workload latency order poison apb resets idle backpressure beatgap fairness heldreads
BENCH_JOBS ?= 2
.DEFAULT_GOAL := bench
# lanes of the slice under test, 2 to 5
BENCH_LANES ?= 2
BENCH_DIR ?= build/bench$(if $(filter-out 2,$(BENCH_LANES)),_lanes$(BENCH_LANES))

# design.json lists the design's and the bench's sources
BENCH_DESIGN_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# the bench sets no parameter of the slice, so another lane count is built from a copy of the top with
# its default changed
ifeq ($(BENCH_LANES),2)
BENCH_RTL := $(BENCH_DESIGN_RTL)
else
BENCH_RTL := $(patsubst rtl/mee_slice.sv,$(BENCH_DIR)/mee_slice.sv,$(BENCH_DESIGN_RTL))
$(BENCH_DIR)/mee_slice.sv: rtl/mee_slice.sv
	@mkdir -p $(@D)
	sed 's/^\(  parameter int LANES = \)2$$/\1$(BENCH_LANES)/' $< > $@
	grep -q '^  parameter int LANES = $(BENCH_LANES)$$' $@
endif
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

# The resets run starts from a random state. The heldreads run goes on past the slice's own assertions, so that a
# hang is also judged at the ports.
bench_start = case $(1) in resets) start=+verilator+rand+reset+2;; heldreads) start=+verilator+error+limit+1000;; \
	*) start=;; esac

.PHONY: bench bench-build bench-four-state

bench-build: $(BENCH_DIR)/obj/Vmee_slice_tb

$(BENCH_DIR)/obj/Vmee_slice_tb: $(BENCH_DEPS)
	@mkdir -p $(BENCH_DIR)
	$(BENCH_VERILATOR) --top-module mee_slice_tb -Mdir $(BENCH_DIR)/obj $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
		|| { tail -20 $(BENCH_DIR)/build.log; exit 1; }

bench: bench-build
	@failed=""; \
	for run in $(BENCH_RUNS); do \
		$(call bench_start,$$run); \
		began=$$(date +%s.%N); \
		$(BENCH_DIR)/obj/Vmee_slice_tb +verilator+seed+$(BENCH_SEED) $$start +test=$$run \
			+seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$run.log 2>&1; \
		seconds=$$(echo "$$(date +%s.%N) - $$began" | bc); \
		last=$$(grep -v '^- \|^FIGURE' $(BENCH_DIR)/$$run.log | grep -v '^\s*$$' | tail -1); \
		if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $(BENCH_DIR)/$$run.log; then \
			printf '%-14s pass  %6.2f s  %s\n' $$run $$seconds "$$(grep '^FIGURE' $(BENCH_DIR)/$$run.log | tr '\n' ' ')"; \
		else \
			printf '%-14s FAIL  %6.2f s  %s\n' $$run $$seconds "$$(grep -m1 'BENCH FAIL' $(BENCH_DIR)/$$run.log)"; \
			failed="$$failed $$run"; \
		fi; \
	done; \
	test -z "$$failed" || { echo "failing runs:$$failed"; exit 1; }

# The same runs in the four-state simulator. Its command lines stand with the other tool settings in tools/bench.mk,
# which sets BENCH_FOUR_STATE (the command, given the source list, the top and the seed) and BENCH_FOUR_STATE_RANDOM
# (the options that start the slice from random two-state values, for the resets run).
-include tools/bench.mk

$(BENCH_DIR)/sources.f: $(BENCH_DEPS)
	@mkdir -p $(BENCH_DIR)
	printf '%s\n' $(BENCH_SOURCES) > $@

bench-four-state: $(BENCH_DIR)/sources.f
	@test -n "$(BENCH_FOUR_STATE)" || { echo "bench-four-state: tools/bench.mk sets no BENCH_FOUR_STATE command"; exit 1; }
	@failed=""; \
	for run in $(BENCH_RUNS); do \
		start=$$(date +%s.%N); \
		if [ $$run = resets ]; then random="$(BENCH_FOUR_STATE_RANDOM)"; else random=""; fi; \
		$(BENCH_FOUR_STATE) $$random +test=$$run +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) \
			> $(BENCH_DIR)/four_state_$$run.log 2>&1; \
		code=$$?; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		last=$$(grep '[A-Za-z]' $(BENCH_DIR)/four_state_$$run.log | grep -v '^FIGURE\|warning' | tail -1); \
		if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
			printf '%-14s pass  %6.2f s\n' $$run $$seconds; \
		else \
			printf '%-14s FAIL  %6.2f s  %s\n' $$run $$seconds \
				"$$(grep -m1 'BENCH FAIL\|ERROR' $(BENCH_DIR)/four_state_$$run.log)"; \
			failed="$$failed $$run"; \
		fi; \
	done; \
	test -z "$$failed" || { echo "failing runs:$$failed"; exit 1; }
