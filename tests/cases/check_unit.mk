UNIT_CASES ?= build/unit_case

# Planted faults for the unit benches. Each case copies the RTL with one line broken into a folder of its own,
# runs every unit bench there (target unit), and must fail, naming among the failing benches the one that
# reads the broken unit. The unchanged RTL passes the same target (CI's unit step).
# $(1) case, $(2) file under rtl, $(3) sed expression, $(4) bench that must be named
define unit_case
	@rm -rf $(UNIT_CASES)/$(1) && mkdir -p $(UNIT_CASES)/$(1)
	@cp -r rtl model tests tools $(UNIT_CASES)/$(1)/
	@sed -i -e '$(3)' $(UNIT_CASES)/$(1)/rtl/$(2)
	@if cmp -s rtl/$(2) $(UNIT_CASES)/$(1)/rtl/$(2); then echo "check-unit-fault: case $(1) changed nothing"; exit 1; fi
	@if $(MAKE) --no-print-directory -C $(UNIT_CASES)/$(1) -f tests/unit/control.mk unit UNIT_BUILD=build/unit \
			> $(UNIT_CASES)/$(1).log 2>&1; then \
		echo "check-unit-fault: case $(1) passed"; exit 1; \
	fi
	@if ! grep -Eq '^unit benches failing:(.* )?$(4)( |$$)' $(UNIT_CASES)/$(1).log; then \
		echo "check-unit-fault: case $(1) failed, but not in bench $(4)"; tail -5 $(UNIT_CASES)/$(1).log; exit 1; \
	fi
	@echo "case $(1): $$(grep '^unit benches failing' $(UNIT_CASES)/$(1).log)"
endef

.PHONY: check-unit-fault
check-unit-fault:
	$(call unit_case,first_never_found,find_first.sv,s/assign found = |set_any;/assign found = 1'"'"'b0;/,tracker)
	$(call unit_case,gf64_fold_bit,gf64_multiply.sv,s/product\[d-60\] = product\[d-60\] ^ folded\[d\];/product[d-60] = product[d-60];/,tag)
	$(call unit_case,apb_retire_early,apb_cdc.sv,s/assign retire         = acknowledge \&\& !request_held;/assign retire         = acknowledge;/,apb)
	$(call unit_case,mask_room_ignored,dispatch.sv,s/ \&\& tf_next0_valid \&\& mask_room\[0\];/ \&\& tf_next0_valid;/,dispatch)
	$(call unit_case,mask_taken_lost,tag_unit.sv,s/      mask_taken <= pop;/      mask_taken <= 1'"'"'b0;/,tag)
	@echo "check-unit-fault: every broken copy failed in its bench"
