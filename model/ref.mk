REF_DIR := build/ref
REF_LINES ?= 300
REF_SEED ?= 1
PYTHON ?= python3
VERILATOR ?= verilator

.PHONY: ref-check ref-model-check ref-sv-check

ref-check: ref-model-check ref-sv-check

ref-model-check:
	mkdir -p $(REF_DIR)
	$(PYTHON) model/mee_ref.py check > $(REF_DIR)/check.log; status=$$?; cat $(REF_DIR)/check.log; exit $$status

$(REF_DIR)/obj/ref_pkg_tb: model/mee_ref_pkg.sv tests/ref/ref_pkg_tb.sv
	mkdir -p $(REF_DIR)
	$(VERILATOR) --binary --timing -j 2 --Mdir $(REF_DIR)/obj --top-module ref_pkg_tb -o ref_pkg_tb $^ > $(REF_DIR)/verilate.log

ref-sv-check: $(REF_DIR)/obj/ref_pkg_tb
	$(PYTHON) model/mee_ref.py vectors --count $(REF_LINES) --seed $(REF_SEED) --out $(REF_DIR)/lines.hex
	$(REF_DIR)/obj/ref_pkg_tb +vectors=$(REF_DIR)/lines.hex > $(REF_DIR)/sv_check.log; status=$$?; cat $(REF_DIR)/sv_check.log; exit $$status
