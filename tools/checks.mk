RESULTS ?= build/mee_slice
CHECKS_DIR ?= build/checks
CHECKS_THREADS ?= 3
CHECKS_SEED ?= 1
CHECKS_PERIOD_NS ?= 0.68

# layout and netlists under check
CHECKS_FINAL_DB ?= $(RESULTS)/8_final.odb
CHECKS_FINAL_DEF ?= $(RESULTS)/8_final.def
CHECKS_FLOORPLAN_DEF ?= $(RESULTS)/4_pins.def
CHECKS_SPEF ?= $(RESULTS)/8_final.spef
CHECKS_CHAINS ?= $(RESULTS)/scan_chains.txt
CHECKS_SYNTH_NETLIST ?= $(RESULTS)/synth.v
CHECKS_FUNC_SDC ?= constraints/mee_slice.func.sdc
CHECKS_SHIFT_SDC ?= constraints/mee_slice.shift.sdc

# kit views
CHECKS_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
checks_lib_dir := $(CHECKS_PLATFORM)/lib/NLDM
checks_cell_libs = $(foreach vt,L R SL,$(addprefix $(checks_lib_dir)/asap7sc7p5t_,\
	AO_$(vt)VT_$(1)_nldm_211120.lib.gz INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
	OA_$(vt)VT_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz SEQ_$(vt)VT_$(1)_nldm_220123.lib))
CHECKS_MACRO_LIBS := $(checks_lib_dir)/fakeram7_64x256.lib $(checks_lib_dir)/fakeram7_128x64.lib
CHECKS_LIBS_SLOW := $(call checks_cell_libs,SS) $(CHECKS_MACRO_LIBS)
CHECKS_LIBS_FAST := $(call checks_cell_libs,FF) $(CHECKS_MACRO_LIBS)
CHECKS_LIBS_TYPICAL := $(call checks_cell_libs,TT) $(CHECKS_MACRO_LIBS)
CHECKS_LEFS := $(CHECKS_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L SL R,$(CHECKS_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(CHECKS_PLATFORM)/lef/fakeram7_64x256.lef $(CHECKS_PLATFORM)/lef/fakeram7_128x64.lef
CHECKS_SRAM_MODELS := rtl/models/fakeram7_64x256.sv rtl/models/fakeram7_128x64.sv

# tools
# the simulator runs in four states with the cell models' timing blocks off; the scripts fill in the braces
CHECKS_SIM = poppy sim -nospecify --timescale 1ns/1ps --seed $(CHECKS_SEED) --threads $(CHECKS_THREADS) \
	--build-threads $(CHECKS_THREADS) -f {files}
CHECKS_SIM_TOP = --top {top}
CHECKS_SIM_ACTIVITY = --activity {file} --activity-scope {scope} --activity-from {start_ps}
CHECKS_PNR = laypnr -no_splash -threads $(CHECKS_THREADS) -exit
CHECKS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

CHECK_NAMES := scan-shift x-after-reset x-after-reset-synth gating vt utilization idle-power clock

.PHONY: checks checks-faults checks-netlist $(addprefix check-,$(CHECK_NAMES))

# every check runs, and the target fails if any of them failed
checks:
	@failed=""; \
	for check in $(CHECK_NAMES); do \
		echo "== check-$$check"; \
		$(CHECKS_MAKE) check-$$check || failed="$$failed $$check"; \
	done; \
	test -z "$$failed" || { echo "checks failing:$$failed"; exit 1; }; \
	echo "checks: all passed"

# netlists and cell models
# the layout's netlist is written afresh each time and replaces the old one only when it differs
checks-netlist:
	@mkdir -p $(CHECKS_DIR)/final
	@test -f $(CHECKS_FINAL_DB) || { echo "FAIL checks-netlist: $(CHECKS_FINAL_DB) is missing"; exit 1; }
	CHECKS_DB=$(CHECKS_FINAL_DB) CHECKS_NETLIST=$(CHECKS_DIR)/final/netlist.v.new \
		$(CHECKS_PNR) scripts/write_netlist.tcl > $(CHECKS_DIR)/final/write_netlist.log 2>&1 \
		|| { tail -20 $(CHECKS_DIR)/final/write_netlist.log; exit 1; }
	@if cmp -s $(CHECKS_DIR)/final/netlist.v.new $(CHECKS_DIR)/final/netlist.v; then \
		rm -f $(CHECKS_DIR)/final/netlist.v.new; else mv -f $(CHECKS_DIR)/final/netlist.v.new $(CHECKS_DIR)/final/netlist.v; fi

$(CHECKS_DIR)/final/cells.v: $(CHECKS_DIR)/final/netlist.v scripts/cell_models.py
	python3 scripts/cell_models.py $(CHECKS_LIBS_TYPICAL) --netlist $< -o $@

$(CHECKS_DIR)/final/netlist.v:
	$(CHECKS_MAKE) checks-netlist

# scan shift through every chain of the final netlist
check-scan-shift: checks-netlist
	$(CHECKS_MAKE) $(CHECKS_DIR)/final/cells.v
	python3 scripts/scan_shift.py --netlist $(CHECKS_DIR)/final/netlist.v --chains $(CHECKS_CHAINS) \
		--models $(CHECKS_DIR)/final/cells.v $(CHECKS_SRAM_MODELS) \
		--simulator "$(CHECKS_SIM) $(CHECKS_SIM_TOP)" --work $(CHECKS_DIR)/final/scan_shift

# control outputs after both resets, final and synthesized netlists
check-x-after-reset: checks-netlist
	$(CHECKS_MAKE) $(CHECKS_DIR)/final/cells.v
	python3 scripts/x_after_reset.py --netlist $(CHECKS_DIR)/final/netlist.v \
		--models $(CHECKS_DIR)/final/cells.v $(CHECKS_SRAM_MODELS) \
		--simulator "$(CHECKS_SIM) $(CHECKS_SIM_TOP)" --work $(CHECKS_DIR)/final/x_after_reset

check-x-after-reset-synth:
	@mkdir -p $(CHECKS_DIR)/synth
	@test -f $(CHECKS_SYNTH_NETLIST) || { echo "FAIL x_after_reset_synth: $(CHECKS_SYNTH_NETLIST) is missing"; exit 1; }
	python3 scripts/cell_models.py $(CHECKS_LIBS_TYPICAL) --netlist $(CHECKS_SYNTH_NETLIST) -o $(CHECKS_DIR)/synth/cells.v
	python3 scripts/x_after_reset.py --netlist $(CHECKS_SYNTH_NETLIST) --name x_after_reset_synth \
		--models $(CHECKS_DIR)/synth/cells.v $(CHECKS_SRAM_MODELS) \
		--simulator "$(CHECKS_SIM) $(CHECKS_SIM_TOP)" --work $(CHECKS_DIR)/synth/x_after_reset

# layout figures
check-gating:
	python3 scripts/measure_gating.py --lef $(CHECKS_LEFS) --def $(CHECKS_FINAL_DEF)

check-vt:
	python3 scripts/measure_vt.py --lef $(CHECKS_LEFS) --def $(CHECKS_FINAL_DEF)

check-utilization:
	python3 scripts/measure_utilization.py --lef $(CHECKS_LEFS) \
		--stage floorplan $(CHECKS_FLOORPLAN_DEF) --stage final $(CHECKS_FINAL_DEF)

check-clock:
	python3 scripts/measure_clock.py --db $(CHECKS_FINAL_DB) --spef $(CHECKS_SPEF) \
		--slow-libs $(CHECKS_LIBS_SLOW) --fast-libs $(CHECKS_LIBS_FAST) \
		--mode func $(CHECKS_FUNC_SDC) --mode shift $(CHECKS_SHIFT_SDC) \
		--pnr "$(CHECKS_PNR)" --script scripts/clock_tree.tcl --work $(CHECKS_DIR)/final/clock

# where the insertion of core_clk goes, one session a corner; not a check, so not in CHECK_NAMES
.PHONY: clock-breakdown
clock-breakdown:
	python3 scripts/clock_breakdown.py --db $(CHECKS_FINAL_DB) --spef $(CHECKS_SPEF) --sdc $(CHECKS_FUNC_SDC) \
		--corner slow $(CHECKS_LIBS_SLOW) --corner typical $(CHECKS_LIBS_TYPICAL) --corner fast $(CHECKS_LIBS_FAST) \
		--pnr "$(CHECKS_PNR)" --script scripts/clock_breakdown.tcl --work $(CHECKS_DIR)/final/clock_breakdown

# clock arrival at the registers on port paths against their clock's mean, one session a corner; an estimate
# made before a sign-off run, not a check, so not in CHECK_NAMES; it fails only where a figure is missing
.PHONY: port-skew
port-skew:
	@mkdir -p $(CHECKS_DIR)/final/port_skew
	@for corner in slow fast; do \
		libs="$(CHECKS_LIBS_SLOW)"; test $$corner = fast && libs="$(CHECKS_LIBS_FAST)"; \
		log=$(CHECKS_DIR)/final/port_skew/$$corner.log; \
		CHECKS_CORNER=$$corner CHECKS_LIBS="$$libs" CHECKS_SDC=$(CHECKS_FUNC_SDC) CHECKS_DB=$(CHECKS_FINAL_DB) \
			CHECKS_SPEF=$(CHECKS_SPEF) $(CHECKS_PNR) scripts/port_skew.tcl > $$log 2>&1 \
			|| { echo "FAIL port-skew: the $$corner session failed, see $$log"; exit 1; }; \
		grep '^PORT_SKEW ' $$log; \
		test $$(grep -c '^PORT_SKEW \(core_clk\|pclk\) ' $$log) -eq 2 \
			|| { echo "FAIL port-skew: $$log lacks a figure of core_clk or pclk"; exit 1; }; \
	done

# idle against sustained power of the standard cells, from the testbench's runs on the final netlist
check-idle-power: checks-netlist
	$(CHECKS_MAKE) $(CHECKS_DIR)/final/cells.v
	python3 scripts/measure_idle_power.py --netlist $(CHECKS_DIR)/final/netlist.v \
		--models $(CHECKS_DIR)/final/cells.v $(CHECKS_SRAM_MODELS) \
		--simulator "$(CHECKS_SIM)" --top-option "$(CHECKS_SIM_TOP)" --activity-option "$(CHECKS_SIM_ACTIVITY)" \
		--plusargs "+seed=$(CHECKS_SEED) +period_ns=$(CHECKS_PERIOD_NS)" \
		--pnr "$(CHECKS_PNR)" --power-script scripts/window_power.tcl \
		--libs $(CHECKS_LIBS_TYPICAL) --lefs $(CHECKS_LEFS) --sdc $(CHECKS_FUNC_SDC) --spef $(CHECKS_SPEF) \
		--clock-tree --work $(CHECKS_DIR)/final/power

# planted faults
# a small slice is written with one fault at a time, and each check must fail on its own fault and on a
# missing input; the clean slice must pass the same checks, so that a check that fails on everything is caught too
CHECKS_CASES := $(CHECKS_DIR)/cases

checks-faults:
	@rm -rf $(CHECKS_CASES)
	@for kind in good reset scan power layout; do \
		python3 tests/cases/checks_case.py $$kind $(CHECKS_CASES)/$$kind --lef $(CHECKS_LEFS) || exit 1; \
		python3 scripts/cell_models.py $(CHECKS_LIBS_TYPICAL) --netlist $(CHECKS_CASES)/$$kind/netlist.v \
			-o $(CHECKS_CASES)/$$kind/cells.v > /dev/null || exit 1; \
	done
	@failed=""; \
	expect() { \
		want=$$1; kind=$$2; check=$$3; shift 3; \
		"$$@" > $(CHECKS_CASES)/$$kind/$$check.log 2>&1; status=$$?; \
		if [ $$want = pass ] && [ $$status -eq 0 ] && grep -q "^PASS $$check" $(CHECKS_CASES)/$$kind/$$check.log; then \
			echo "$$check on the $$kind case: passed, as it should"; \
		elif [ $$want = fail ] && [ $$status -ne 0 ] && grep -q "^FAIL $$check" $(CHECKS_CASES)/$$kind/$$check.log; then \
			echo "$$check on the $$kind case: failed, as it should"; \
			tail -3 $(CHECKS_CASES)/$$kind/$$check.log | sed 's/^/    /'; \
		else \
			echo "$$check on the $$kind case: expected to $$want, exit $$status"; tail -8 $(CHECKS_CASES)/$$kind/$$check.log; \
			failed="$$failed $$kind/$$check"; \
		fi; \
	}; \
	simulate() { \
		kind=$$1; shift; \
		echo --netlist $(CHECKS_CASES)/$$kind/netlist.v --top case_slice \
			--models $(CHECKS_CASES)/$$kind/cells.v --work $(CHECKS_CASES)/$$kind/$$1; \
	}; \
	for case in good:pass reset:fail; do kind=$${case%:*}; \
		expect $${case#*:} $$kind x_after_reset python3 scripts/x_after_reset.py $$(simulate $$kind x_after_reset) \
			--simulator "$(CHECKS_SIM) $(CHECKS_SIM_TOP)"; \
	done; \
	for case in good:pass scan:fail; do kind=$${case%:*}; \
		expect $${case#*:} $$kind scan_shift python3 scripts/scan_shift.py $$(simulate $$kind scan_shift) \
			--chains $(CHECKS_CASES)/$$kind/scan_chains.txt --expect-chains 2 --simulator "$(CHECKS_SIM) $(CHECKS_SIM_TOP)"; \
	done; \
	for case in good:pass power:fail; do kind=$${case%:*}; \
		expect $${case#*:} $$kind measure_idle_power python3 scripts/measure_idle_power.py $$(simulate $$kind power) \
			--design $(CHECKS_CASES)/$$kind/design.json --simulator "$(CHECKS_SIM)" --top-option "$(CHECKS_SIM_TOP)" \
			--activity-option "$(CHECKS_SIM_ACTIVITY)" --pnr "$(CHECKS_PNR)" --power-script scripts/window_power.tcl \
			--libs $(CHECKS_LIBS_TYPICAL) --lefs $(CHECKS_LEFS) --sdc $(CHECKS_CASES)/$$kind/case.sdc; \
	done; \
	for case in good:pass layout:fail; do kind=$${case%:*}; \
		expect $${case#*:} $$kind measure_gating python3 scripts/measure_gating.py --lef $(CHECKS_LEFS) \
			--def $(CHECKS_CASES)/$$kind/layout.def; \
		expect $${case#*:} $$kind measure_vt python3 scripts/measure_vt.py --lef $(CHECKS_LEFS) \
			--def $(CHECKS_CASES)/$$kind/layout.def; \
		expect $${case#*:} $$kind measure_utilization python3 scripts/measure_utilization.py --lef $(CHECKS_LEFS) \
			--stage floorplan $(CHECKS_CASES)/$$kind/layout.def --stage final $(CHECKS_CASES)/$$kind/layout.def; \
		expect $${case#*:} $$kind measure_clock python3 scripts/measure_clock.py --def $(CHECKS_CASES)/$$kind/layout.def \
			--lefs $(CHECKS_LEFS) --estimate --slow-libs $(CHECKS_LIBS_SLOW) --fast-libs $(CHECKS_LIBS_FAST) \
			--mode func $(CHECKS_CASES)/$$kind/case.sdc --pnr "$(CHECKS_PNR)" --script scripts/clock_tree.tcl \
			--work $(CHECKS_CASES)/$$kind/clock; \
	done; \
	missing=$(CHECKS_CASES)/missing; mkdir -p $$missing; \
	expect fail missing x_after_reset python3 scripts/x_after_reset.py $$(simulate good x_after_reset) \
		--netlist $$missing/netlist.v --simulator "$(CHECKS_SIM) $(CHECKS_SIM_TOP)"; \
	expect fail missing scan_shift python3 scripts/scan_shift.py $$(simulate good scan_shift) \
		--chains $$missing/scan_chains.txt --expect-chains 2 --simulator "$(CHECKS_SIM) $(CHECKS_SIM_TOP)"; \
	expect fail missing measure_idle_power python3 scripts/measure_idle_power.py $$(simulate good power) \
		--design $(CHECKS_CASES)/good/design.json --simulator "$(CHECKS_SIM)" --top-option "$(CHECKS_SIM_TOP)" \
		--activity-option "$(CHECKS_SIM_ACTIVITY)" --pnr "$(CHECKS_PNR)" --power-script scripts/window_power.tcl \
		--libs $(CHECKS_LIBS_TYPICAL) --lefs $(CHECKS_LEFS) --sdc $(CHECKS_CASES)/good/case.sdc --spef $$missing/final.spef; \
	expect fail missing measure_gating python3 scripts/measure_gating.py --lef $(CHECKS_LEFS) --def $$missing/layout.def; \
	expect fail missing measure_vt python3 scripts/measure_vt.py --lef $(CHECKS_LEFS) --def $$missing/layout.def; \
	expect fail missing measure_utilization python3 scripts/measure_utilization.py --lef $(CHECKS_LEFS) \
		--stage floorplan $$missing/floorplan.def --stage final $(CHECKS_CASES)/good/layout.def; \
	expect fail missing measure_clock python3 scripts/measure_clock.py --def $(CHECKS_CASES)/good/layout.def \
		--lefs $(CHECKS_LEFS) --spef $$missing/final.spef --slow-libs $(CHECKS_LIBS_SLOW) --fast-libs $(CHECKS_LIBS_FAST) \
		--mode func $(CHECKS_CASES)/good/case.sdc --pnr "$(CHECKS_PNR)" --script scripts/clock_tree.tcl \
		--work $$missing/clock; \
	test -z "$$failed" || { echo "checks-faults: not as expected:$$failed"; exit 1; }; \
	echo "checks-faults: every planted fault and missing input failed its check, and the clean case passed"
