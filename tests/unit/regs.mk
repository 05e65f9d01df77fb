# unit benches of the memory-side and register units

UNIT_BUILD ?= build/unit
UNIT_VERILATOR ?= verilator
UNIT_FLAGS ?= --binary --timing -Wno-fatal -j 2

STAGING_UNIT_FILES := tests/unit/staging_tb.sv rtl/staging.sv rtl/sram_64x256.sv \
	rtl/models/fakeram7_64x256.sv
KT_UNIT_FILES := tests/unit/key_table_tb.sv rtl/key_table.sv rtl/sram_128x64.sv \
	rtl/models/fakeram7_128x64.sv
APB_UNIT_FILES := tests/unit/apb_tb.sv rtl/apb_regs.sv rtl/apb_cdc.sv rtl/sync_2ff.sv \
	rtl/reset_sync.sv

.PHONY: unit-staging unit-kt unit-apb

unit-staging:
	$(UNIT_VERILATOR) $(UNIT_FLAGS) --top-module staging_tb -Mdir $(UNIT_BUILD)/staging $(STAGING_UNIT_FILES)
	$(UNIT_BUILD)/staging/Vstaging_tb

unit-kt:
	$(UNIT_VERILATOR) $(UNIT_FLAGS) --top-module key_table_tb -Mdir $(UNIT_BUILD)/key_table $(KT_UNIT_FILES)
	$(UNIT_BUILD)/key_table/Vkey_table_tb

# the seed sets the phase between the two clocks
unit-apb:
	$(UNIT_VERILATOR) $(UNIT_FLAGS) --top-module apb_tb -Mdir $(UNIT_BUILD)/apb $(APB_UNIT_FILES)
	$(UNIT_BUILD)/apb/Vapb_tb +verilator+seed+1
	$(UNIT_BUILD)/apb/Vapb_tb +verilator+seed+2
	$(UNIT_BUILD)/apb/Vapb_tb +verilator+seed+3

# four-state runs of every unit bench (target unit)
-include tools/unit.mk
