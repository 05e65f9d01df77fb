MEMORY_CASES ?= build/syn/memory_case

# meminfo files written here: enough memory and swap must pass; no swap, a short total,
# an unreadable figure and a missing field must each fail. The swap file step, asked only what it would
# add, must add nothing to enough memory and swap, the shortfall to a machine without swap or zswap, and the
# shortfall and zswap's pool at its most where zswap is there, off or on, and must
# fail on an unreadable figure, without root (a copy of the scripts run as nobody), and without room on
# the disk, writing no file. Its zswap part, on a settings folder of its own, must turn zswap on and put the
# settings back, must say that a kernel without zswap has none, and must fail on an unreadable setting,
# keeping nothing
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
	python3 scripts/check_memory.py --need-gb 84 --meminfo $(MEMORY_CASES)/good.meminfo
	@for case in noswap short garbled missing; do \
	    if python3 scripts/check_memory.py --need-gb 84 --meminfo $(MEMORY_CASES)/$$case.meminfo; then \
	        echo "check-memory-fault: case $$case passed"; exit 1; fi; \
	done
	@echo "check-memory-fault: every bad case failed"

SWAP_CASE_FILE ?= $(MEMORY_CASES)/case.swap
ZSWAP_CASE ?= $(MEMORY_CASES)/zswap
.PHONY: check-swap-fault
check-swap-fault: check-memory-fault
	python3 scripts/swap_file.py add --dry-run --need-gb 84 --file $(SWAP_CASE_FILE) --meminfo $(MEMORY_CASES)/good.meminfo \
		| tee $(MEMORY_CASES)/swap_good.txt
	grep -q '^swap file: none added' $(MEMORY_CASES)/swap_good.txt
	python3 scripts/swap_file.py add --dry-run --need-gb 84 --file $(SWAP_CASE_FILE) --meminfo $(MEMORY_CASES)/noswap.meminfo \
		--zswap-params $(ZSWAP_CASE).none | tee $(MEMORY_CASES)/swap_noswap.txt
	grep -q '^swap file: would add 37 GiB' $(MEMORY_CASES)/swap_noswap.txt
	@if python3 scripts/swap_file.py add --dry-run --need-gb 84 --file $(SWAP_CASE_FILE) \
	    --meminfo $(MEMORY_CASES)/garbled.meminfo; then echo "check-swap-fault: case garbled passed"; exit 1; fi
	@copy=$$(mktemp -d) && chmod 755 $$copy && cp scripts/swap_file.py scripts/check_memory.py $$copy/ && \
	setpriv --reuid=65534 --regid=65534 --clear-groups /usr/bin/python3 $$copy/swap_file.py add --need-gb 100000 \
	    --file /tmp/mee_swap_case.swap > $(MEMORY_CASES)/swap_notroot.txt; status=$$?; rm -rf $$copy; \
	cat $(MEMORY_CASES)/swap_notroot.txt; \
	if [ $$status = 0 ] || ! grep -q 'needs root' $(MEMORY_CASES)/swap_notroot.txt; then \
	    echo "check-swap-fault: case not-root did not fail for want of root"; exit 1; fi
	@if [ "$$(id -u)" = 0 ]; then \
	    python3 scripts/swap_file.py add --need-gb 100000 --file $(SWAP_CASE_FILE) > $(MEMORY_CASES)/swap_noroom.txt; \
	    status=$$?; cat $(MEMORY_CASES)/swap_noroom.txt; \
	    if [ $$status = 0 ] || ! grep -q 'GiB free in' $(MEMORY_CASES)/swap_noroom.txt; then \
	        echo "check-swap-fault: case no-room did not fail for want of room"; exit 1; fi; \
	else echo "check-swap-fault: case no-room not run: it needs root"; exit 1; fi
	@test ! -e $(SWAP_CASE_FILE) && test ! -e /tmp/mee_swap_case.swap || { echo "check-swap-fault: a swap file was written"; exit 1; }
	@echo "check-swap-fault: every bad case failed, and no swap file was written"
	@mkdir -p $(ZSWAP_CASE) && printf 'N\n' > $(ZSWAP_CASE)/enabled && printf 'lzo\n' > $(ZSWAP_CASE)/compressor && \
	    printf '20\n' > $(ZSWAP_CASE)/max_pool_percent && rm -f $(SWAP_CASE_FILE).zswap
	python3 scripts/swap_file.py add --dry-run --need-gb 84 --file $(SWAP_CASE_FILE) --meminfo $(MEMORY_CASES)/noswap.meminfo \
		--zswap-params $(ZSWAP_CASE) | tee $(MEMORY_CASES)/zswap_dry.txt
	grep -q '^swap file: would add 56 GiB .*18.8 GiB more for zswap' $(MEMORY_CASES)/zswap_dry.txt
	grep -q '^zswap: would turn on (pool up to 40% of memory, lzo-rle)' $(MEMORY_CASES)/zswap_dry.txt
	test "$$(cat $(ZSWAP_CASE)/enabled)" = N && test ! -e $(SWAP_CASE_FILE).zswap
	python3 scripts/swap_file.py zswap-on --file $(SWAP_CASE_FILE) --zswap-params $(ZSWAP_CASE) --pool-percent 40
	test "$$(cat $(ZSWAP_CASE)/enabled)" = Y && test "$$(cat $(ZSWAP_CASE)/compressor)" = lzo-rle && \
	    test "$$(cat $(ZSWAP_CASE)/max_pool_percent)" = 40 && test -e $(SWAP_CASE_FILE).zswap
	python3 scripts/swap_file.py remove --file $(SWAP_CASE_FILE) --zswap-params $(ZSWAP_CASE)
	test "$$(cat $(ZSWAP_CASE)/enabled)" = N && test "$$(cat $(ZSWAP_CASE)/compressor)" = lzo && \
	    test "$$(cat $(ZSWAP_CASE)/max_pool_percent)" = 20
	test ! -e $(SWAP_CASE_FILE).zswap
	@printf 'Y\n' > $(ZSWAP_CASE)/enabled
	python3 scripts/swap_file.py add --dry-run --need-gb 84 --file $(SWAP_CASE_FILE) --meminfo $(MEMORY_CASES)/noswap.meminfo \
		--zswap-params $(ZSWAP_CASE) | tee $(MEMORY_CASES)/zswap_dry_on.txt
	grep -q '^swap file: would add 47 GiB .*9.4 GiB more for zswap.s pool of up to 20%' $(MEMORY_CASES)/zswap_dry_on.txt
	@printf 'N\n' > $(ZSWAP_CASE)/enabled
	python3 scripts/swap_file.py zswap-on --file $(SWAP_CASE_FILE) --zswap-params $(ZSWAP_CASE).none | tee $(MEMORY_CASES)/zswap_none.txt
	grep -q '^zswap: this kernel has none' $(MEMORY_CASES)/zswap_none.txt
	@printf 'maybe\n' > $(ZSWAP_CASE)/enabled; \
	if python3 scripts/swap_file.py zswap-on --file $(SWAP_CASE_FILE) --zswap-params $(ZSWAP_CASE); then \
	    echo "check-swap-fault: case zswap-garbled passed"; exit 1; fi; \
	test "$$(cat $(ZSWAP_CASE)/enabled)" = maybe && test ! -e $(SWAP_CASE_FILE).zswap || \
	    { echo "check-swap-fault: case zswap-garbled changed a setting or kept one"; exit 1; }
	@if python3 scripts/swap_file.py add --dry-run --need-gb 84 --file $(SWAP_CASE_FILE) \
	    --meminfo $(MEMORY_CASES)/noswap.meminfo --zswap-params $(ZSWAP_CASE); then \
	    echo "check-swap-fault: case zswap-garbled sized a swap file"; exit 1; fi
	@echo "check-swap-fault: zswap turned on and put back on a folder of its own; a missing zswap said so; a bad setting failed"
