# unit benches of the tweak file, tag unit and tag store

UNIT_BUILD ?= build/unit
UNIT_VERILATOR ?= verilator
TAG_UNIT_FLAGS ?= --binary --timing --assert -Wno-fatal -j 2

TWEAK_UNIT_FILES := model/mee_ref_pkg.sv rtl/tweak_file.sv tests/unit/tweak_file_tb.sv
TAG_UNIT_FILES := rtl/mee_pkg.sv model/mee_ref_pkg.sv rtl/gf64_multiply.sv rtl/tag_unit.sv tests/unit/tag_unit_tb.sv
TS_UNIT_FILES := rtl/tag_store.sv rtl/sram_128x64.sv rtl/models/fakeram7_128x64.sv tests/unit/tag_store_tb.sv

.PHONY: unit-tweak unit-tag unit-ts

unit-tweak:
	@mkdir -p $(UNIT_BUILD)
	$(UNIT_VERILATOR) $(TAG_UNIT_FLAGS) --top-module tweak_file_tb -Mdir $(UNIT_BUILD)/tweak_file $(TWEAK_UNIT_FILES)
	$(UNIT_BUILD)/tweak_file/Vtweak_file_tb

unit-tag:
	@mkdir -p $(UNIT_BUILD)
	$(UNIT_VERILATOR) $(TAG_UNIT_FLAGS) --top-module tag_unit_tb -Mdir $(UNIT_BUILD)/tag_unit $(TAG_UNIT_FILES)
	$(UNIT_BUILD)/tag_unit/Vtag_unit_tb

unit-ts:
	@mkdir -p $(UNIT_BUILD)
	$(UNIT_VERILATOR) $(TAG_UNIT_FLAGS) --top-module tag_store_tb -Mdir $(UNIT_BUILD)/tag_store $(TS_UNIT_FILES)
	$(UNIT_BUILD)/tag_store/Vtag_store_tb

# four-state runs of every unit bench (target unit)
-include tools/unit.mk
