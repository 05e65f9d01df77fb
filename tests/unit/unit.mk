# unit benches of the cipher lane and its unload

UNIT_BUILD ?= build/unit
UNIT_VERILATOR ?= verilator
LANE_UNIT_FLAGS ?= --binary --timing --assert -j 4
LANE_UNIT_SEED ?= 1

LANE_UNIT_FILES := rtl/mee_pkg.sv $(sort $(wildcard rtl/aes_*.sv)) tests/unit/aes_lane_tb.sv
UNLOAD_UNIT_FILES := rtl/mee_pkg.sv rtl/lane_unload.sv tests/unit/lane_unload_tb.sv

.PHONY: unit-lane unit-unload

unit-lane:
	@mkdir -p $(UNIT_BUILD)
	$(UNIT_VERILATOR) $(LANE_UNIT_FLAGS) --top-module aes_lane_tb -Mdir $(UNIT_BUILD)/aes_lane $(LANE_UNIT_FILES)
	$(UNIT_BUILD)/aes_lane/Vaes_lane_tb +seed=$(LANE_UNIT_SEED)

unit-unload:
	@mkdir -p $(UNIT_BUILD)
	$(UNIT_VERILATOR) $(LANE_UNIT_FLAGS) --top-module lane_unload_tb -Mdir $(UNIT_BUILD)/lane_unload $(UNLOAD_UNIT_FILES)
	$(UNIT_BUILD)/lane_unload/Vlane_unload_tb +seed=$(LANE_UNIT_SEED)

# four-state runs of every unit bench (target unit)
-include tools/unit.mk
