# mask queue probe: make -f tb/maskq.mk maskq BENCH_LANES=5 BENCH_SEED=2566 MASKQ_ARGS="+mq_held=64 ..."
# The bench is built with the slice's own assertions compiled in, so that gen_overflow in tag_unit can fire.

BENCH_LANES ?= 2
BENCH_DIR ?= build/maskq_lanes$(BENCH_LANES)
include tb/bench.mk

# The model is compiled at a low optimization level, which builds in a few minutes instead of a quarter of an hour.
BENCH_VERILATOR += --assert -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_SLOW=-O1

# the queue monitor is bound into the slice here alone, since it reads the tag unit's inside
BENCH_VERILATOR += +define+MEE_MASK_PROBE
BENCH_SOURCES += tb/mee_mask_probe.sv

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

# The directed overflow at five lanes: reads held at memory, the first ten answered, a pause, then the rest back
# to back while the hosts send 128 more reads. It passes only on the bench's verdict with no overflow. The queue
# of eight places overflows here, so this target fails on the present RTL.
MASK_QUEUE_ARGS := +mq_held=64 +mq_order=1 +mq_latency=1 +mq_rounds=1 +mq_pre=0 +mq_reads_after=128 +mq_first=10 \
	+mq_pause=30

MASK_QUEUE_DIR := build/maskq_lanes5

.PHONY: mask-queue
mask-queue:
	@$(MAKE) --no-print-directory -f tb/maskq.mk maskq BENCH_LANES=5 BENCH_DIR=$(MASK_QUEUE_DIR) BENCH_SEED=1 \
		MASKQ_ARGS="$(MASK_QUEUE_ARGS)"
	@log=$(MASK_QUEUE_DIR)/maskq_seed1.log; \
	if grep -q 'Assertion failed in .*gen_overflow\|^MASKQ OVERFLOW\|BENCH FAIL' $$log \
			|| ! grep -v '^MQ ' $$log | grep -q '^BENCH PASS'; then \
		echo "FAIL mask-queue: the mask queue overflowed or the run did not pass, log in $$log"; exit 1; \
	fi
	@echo "PASS mask-queue"
