# four-state runs of the unit benches, read by the make files in tests/unit

ifndef unit_four_state_read
unit_four_state_read := 1

UNIT_BUILD ?= build/unit
UNIT_SEED ?= 1
UNIT_JOBS ?= 2
UNIT_FOUR_STATE = poppy sim --threads $(UNIT_JOBS) --build-threads $(UNIT_JOBS)
UNIT_FOUR_STATE_DIR ?= $(UNIT_BUILD)/four_state
UNIT_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# the other fragments give the remaining benches' sources
include $(filter-out $(abspath $(MAKEFILE_LIST)),$(abspath $(wildcard tests/unit/*.mk)))

# A run passes on exit 0 with the bench's own closing line, so a bench that
# stops without reaching its verdict fails.
# $(1) run, $(2) top module, $(3) sources, $(4) seed, $(5) plusargs
define unit_four_state_run
	@mkdir -p $(UNIT_FOUR_STATE_DIR)
	@printf '%s\n' $(3) > $(UNIT_FOUR_STATE_DIR)/$(1).f
	@start=$$(date +%s.%N); \
	$(UNIT_FOUR_STATE) --seed $(4) -f $(UNIT_FOUR_STATE_DIR)/$(1).f --top $(2) $(5) \
		> $(UNIT_FOUR_STATE_DIR)/$(1).log 2>&1; \
	code=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	if [ $$code -eq 0 ] && grep -Eq '^PASS( |$$)|(^| )[0-9]+ passed, 0 failed$$' $(UNIT_FOUR_STATE_DIR)/$(1).log; then \
		printf '%-12s pass  %6.2f s\n' $(1) $$seconds; \
	else \
		printf '%-12s FAIL  %6.2f s  exit %d, log %s\n' $(1) $$seconds $$code $(UNIT_FOUR_STATE_DIR)/$(1).log; \
		grep -m 5 'ERROR\|FATAL\|FAIL\|error' $(UNIT_FOUR_STATE_DIR)/$(1).log; \
		exit 1; \
	fi
endef

UNIT_FOUR_STATE_BENCHES := tracker dispatch staging kt apb tweak tag ts lane unload

.PHONY: unit $(foreach bench,$(UNIT_FOUR_STATE_BENCHES),unit-$(bench)-four-state)

# every bench runs, and the target fails if any of them failed
unit:
	@passed=0; failed=""; \
	for bench in $(UNIT_FOUR_STATE_BENCHES); do \
		if $(UNIT_MAKE) unit-$$bench-four-state; then passed=$$((passed + 1)); else failed="$$failed $$bench"; fi; \
	done; \
	test -z "$$failed" || echo "unit benches failing:$$failed"; \
	echo "unit: $$passed passed, $$(echo $$failed | wc -w) failed"; \
	test -z "$$failed"

unit-tracker-four-state:
	$(call unit_four_state_run,tracker,tracker_tb,$(TRACKER_UNIT_FILES),$(UNIT_SEED))

unit-dispatch-four-state:
	$(call unit_four_state_run,dispatch,dispatch_tb,$(DISPATCH_UNIT_FILES),$(UNIT_SEED))

unit-staging-four-state:
	$(call unit_four_state_run,staging,staging_tb,$(STAGING_UNIT_FILES),$(UNIT_SEED))

unit-kt-four-state:
	$(call unit_four_state_run,kt,key_table_tb,$(KT_UNIT_FILES),$(UNIT_SEED))

# the seed sets the phase between the two clocks
unit-apb-four-state:
	$(call unit_four_state_run,apb_seed1,apb_tb,$(APB_UNIT_FILES),1)
	$(call unit_four_state_run,apb_seed2,apb_tb,$(APB_UNIT_FILES),2)
	$(call unit_four_state_run,apb_seed3,apb_tb,$(APB_UNIT_FILES),3)

unit-tweak-four-state:
	$(call unit_four_state_run,tweak,tweak_file_tb,$(TWEAK_UNIT_FILES),$(UNIT_SEED))

unit-tag-four-state:
	$(call unit_four_state_run,tag,tag_unit_tb,$(TAG_UNIT_FILES),$(UNIT_SEED))

unit-ts-four-state:
	$(call unit_four_state_run,ts,tag_store_tb,$(TS_UNIT_FILES),$(UNIT_SEED))

unit-lane-four-state:
	$(call unit_four_state_run,lane,aes_lane_tb,$(LANE_UNIT_FILES),$(UNIT_SEED),+seed=$(LANE_UNIT_SEED))

unit-unload-four-state:
	$(call unit_four_state_run,unload,lane_unload_tb,$(UNLOAD_UNIT_FILES),$(UNIT_SEED),+seed=$(LANE_UNIT_SEED))

endif
