# unit benches of the tracker and dispatch

UNIT_BUILD ?= build/unit
UNIT_VERILATOR ?= verilator
UNIT_FLAGS ?= --binary --timing -Wno-fatal -j 2

TRACKER_UNIT_FILES := tests/unit/tracker_tb.sv rtl/tracker.sv rtl/round_robin_pick.sv rtl/find_first.sv
DISPATCH_UNIT_FILES := rtl/mee_pkg.sv tests/unit/dispatch_tb.sv rtl/dispatch.sv rtl/find_first.sv

.PHONY: unit-tracker unit-dispatch

unit-tracker:
	@mkdir -p $(UNIT_BUILD)/tracker
	$(UNIT_VERILATOR) $(UNIT_FLAGS) --top-module tracker_tb -Mdir $(UNIT_BUILD)/tracker $(TRACKER_UNIT_FILES)
	$(UNIT_BUILD)/tracker/Vtracker_tb

unit-dispatch:
	@mkdir -p $(UNIT_BUILD)/dispatch
	$(UNIT_VERILATOR) $(UNIT_FLAGS) --top-module dispatch_tb -Mdir $(UNIT_BUILD)/dispatch $(DISPATCH_UNIT_FILES)
	$(UNIT_BUILD)/dispatch/Vdispatch_tb

# four-state runs of every unit bench (target unit)
-include tools/unit.mk
