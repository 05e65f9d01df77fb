# mask queue probe: make -f tb/maskq.mk maskq BENCH_LANES=5 BENCH_SEED=2566 MASKQ_ARGS="+mq_held=64 ..."
# The bench is built with the slice's own assertions compiled in, so that gen_overflow in tag_unit can fire.

BENCH_LANES ?= 2
BENCH_DIR ?= build/maskq_lanes$(BENCH_LANES)
include tb/bench.mk

# The model is compiled at a low optimization level, which builds in a few minutes instead of a quarter of an hour.
BENCH_VERILATOR += --assert -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_SLOW=-O1

MASKQ_ARGS ?=
MASKQ_LOG ?= $(BENCH_DIR)/maskq_seed$(BENCH_SEED).log

.PHONY: maskq

# a failing check of the slice stops the run only after a thousand of them, so every overflow is logged
maskq: bench-build
	@$(BENCH_DIR)/obj/Vmee_slice_tb +verilator+seed+$(BENCH_SEED) +verilator+error+limit+1000 +test=maskq \
		+seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) $(MASKQ_ARGS) > $(MASKQ_LOG) 2>&1; \
	grep -m1 '^maskq:' $(MASKQ_LOG); \
	grep '^MASKQ' $(MASKQ_LOG); \
	grep -c 'Assertion failed in .*gen_overflow' $(MASKQ_LOG) | sed 's/^/gen_overflow assertion failures: /'; \
	grep -v '^MQ ' $(MASKQ_LOG) | grep -E 'BENCH (PASS|FAIL)' | tail -1
