MEMORY_CASES ?= build/syn/memory_case

# meminfo files written here: enough memory and swap must pass; no swap, a short total,
# an unreadable figure and a missing field must each fail
define memory_case
	@mkdir -p $(MEMORY_CASES)
	@printf '%b' '$(2)' > $(MEMORY_CASES)/$(1).meminfo
endef

.PHONY: check-memory-fault
check-memory-fault:
	$(call memory_case,good,MemTotal:       49283072 kB\nMemFree:        1000 kB\nSwapTotal:      41943036 kB\n)
	$(call memory_case,noswap,MemTotal:       49283072 kB\nSwapTotal:      0 kB\n)
	$(call memory_case,short,MemTotal:       49283072 kB\nSwapTotal:      8388604 kB\n)
	$(call memory_case,garbled,MemTotal:       49283072 kB\nSwapTotal:      lots\n)
	$(call memory_case,missing,MemTotal:       49283072 kB\n)
	python3 scripts/check_memory.py --need-gb 64 --meminfo $(MEMORY_CASES)/good.meminfo
	@for case in noswap short garbled missing; do \
	    if python3 scripts/check_memory.py --need-gb 64 --meminfo $(MEMORY_CASES)/$$case.meminfo; then \
	        echo "check-memory-fault: case $$case passed"; exit 1; fi; \
	done
	@echo "check-memory-fault: every bad case failed"
