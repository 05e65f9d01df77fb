UNIT_BUILD ?= build/unit
UNIT_SEED ?= 1
UNIT_VERILATOR ?= verilator --binary --timing --assert -j 4

AES_LANE_RTL := rtl/mee_pkg.sv $(sort $(wildcard rtl/aes_*.sv))

.PHONY: unit-lane unit-unload

unit-lane:
	mkdir -p $(UNIT_BUILD)
	$(UNIT_VERILATOR) --top-module aes_lane_tb -Mdir $(UNIT_BUILD)/aes_lane $(AES_LANE_RTL) tests/unit/aes_lane_tb.sv
	$(UNIT_BUILD)/aes_lane/Vaes_lane_tb +seed=$(UNIT_SEED)

unit-unload:
	mkdir -p $(UNIT_BUILD)
	$(UNIT_VERILATOR) --top-module lane_unload_tb -Mdir $(UNIT_BUILD)/lane_unload rtl/mee_pkg.sv rtl/lane_unload.sv tests/unit/lane_unload_tb.sv
	$(UNIT_BUILD)/lane_unload/Vlane_unload_tb +seed=$(UNIT_SEED)
