DESIGN := mee_slice
RESULTS ?= build/$(DESIGN)
NETLIST ?= $(RESULTS)/synth.v
DESIGN_SDC ?= constraints/$(DESIGN).func.sdc
SHIFT_SDC ?= constraints/$(DESIGN).shift.sdc
THREADS ?= 8

# kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_TAGS := L R SL
CORNERS := slow fast
cell_libs = $(foreach vt,$(VT_TAGS),$(addprefix $(LIB_DIR)/asap7sc7p5t_,\
	AO_$(vt)VT_$(1)_nldm_211120.lib.gz INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
	OA_$(vt)VT_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
	SEQ_$(vt)VT_$(1)_nldm_220123.lib))
MACRO_LIBS := $(LIB_DIR)/fakeram7_64x256.lib $(LIB_DIR)/fakeram7_128x64.lib
LIBS_SLOW := $(call cell_libs,SS) $(MACRO_LIBS)
LIBS_FAST := $(call cell_libs,FF) $(MACRO_LIBS)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEF := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
GDS_FILES := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY := fakeram7_.*
LAYER_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

# placement
PLACE_DENSITY ?= 0.60
PLACE_STOP_SLACK ?= -200

# slew and load limits, in percent kept in hand; sign-off's extraction read 400 ps on a net that the
# layout's own gave under the 320 ps limit
SLEW_MARGIN ?= 20
CAP_MARGIN ?= 10

# clock tree and repair, in ps; the SRAMs' early clock is counted at the fast corner
SRAM_CLOCK_EARLY ?= 35
SETUP_MARGIN ?= 10
HOLD_MARGIN ?= 8
# clock gates whose enable an input port reaches, with at most PORT_GATE_LATE_SLACK of setup slack after the
# tree, get a buffer of PORT_GATE_LATE_CELL before their clock pin; empty, as by default, leaves them as they
# are (runs late2 and late4 with BUFx2_ASAP7_75t_R took port registers past the port skew bar,
# runs/layout_fix5.rst)
PORT_GATE_LATE_CELL ?=
PORT_GATE_LATE_SLACK ?= 40
# the same gates, with at most PORT_GATE_CELL_SLACK of setup slack on ideal clocks, become PORT_GATE_CELL
# before the tree is built; empty leaves them as synthesis made them (fix-4). The SLVT gate of fix-5 took
# sign-off's setup from +7.1 to +19.3 ps (run swap8h, runs/layout_fix5.rst)
PORT_GATE_CELL ?= ICGx1_ASAP7_75t_SL
PORT_GATE_CELL_SLACK ?= 680
# the ECO stage's hold margin on extracted wires; sign-off reads hold about 4 ps below the layout's own
# timing, and 14 ps took fix-5's sign-off hold to +15.3 ps at FF (run swap8h), where 8 ps had given fix-4 +5.8
ECO_HOLD_MARGIN ?= 14
# the ECO stage's slew limit in ps, in that stage alone, so that its design repair keeps a margin to the
# libraries' 320 ps on the routed wires; empty leaves the libraries' limit, which let fix-5 reach 319.2 ps
# at sign-off, and 256 took trial slew6 to 272.5 ps (runs/signoff_runs.rst)
ECO_SLEW_LIMIT ?= 256

# routing: the slack on global routes at which a run stops, and the detailed router's time limit in s
ROUTE_STOP_SLACK ?= -150
ROUTE_TIME_LIMIT ?= 7200

export DESIGN RESULTS NETLIST DESIGN_SDC SHIFT_SDC THREADS PLATFORM_DIR CORNERS LIBS_SLOW LIBS_FAST \
	TECH_LEF SC_LEF MACRO_LEFS RCX_RULES \
	PLACE_DENSITY PLACE_STOP_SLACK SLEW_MARGIN CAP_MARGIN SRAM_CLOCK_EARLY SETUP_MARGIN HOLD_MARGIN ROUTE_STOP_SLACK \
	ROUTE_TIME_LIMIT ECO_HOLD_MARGIN ECO_SLEW_LIMIT PORT_GATE_LATE_CELL PORT_GATE_LATE_SLACK PORT_GATE_CELL PORT_GATE_CELL_SLACK

# content stamps
# a stage reruns when the sha256 of its inputs and of its settings changes, whatever the files' dates say
COMMON_SETTINGS = DESIGN THREADS PLATFORM_DIR CORNERS DESIGN_SDC SHIFT_SDC
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); \
	   echo '$(foreach name,$(COMMON_SETTINGS) $(1),$(name)=$($(name)))'; \
	   echo '$(TOOL_VERSIONS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

.DEFAULT_GOAL := all
FORCE:
.PHONY: FORCE all floorplan place cts route eco final abstract views check-abstract picture floorplan-tables signoff clean-layout

include tools/synth.mk
include tools/pnr.mk
include model/ref.mk
include model/model.mk
include tools/checks.mk

all: final views

# layout stages
floorplan: $(RESULTS)/4_pins.odb
place: $(RESULTS)/5_place.odb
cts: $(RESULTS)/6_cts.odb
route: $(RESULTS)/7_route.odb
eco: $(RESULTS)/7_eco.odb
final: $(RESULTS)/8_final.odb $(RESULTS)/8_final.def $(RESULTS)/8_final.gds

$(RESULTS)/1_floorplan.stamp: flow/load.tcl flow/floorplan.tcl $(NETLIST) $(DESIGN_SDC) $(SHIFT_SDC) FORCE
	$(stamp)
$(RESULTS)/2_macros.stamp: flow/load.tcl flow/macros.tcl $(RESULTS)/1_floorplan.odb FORCE
	$(stamp)
$(RESULTS)/3_pdn.stamp: flow/load.tcl flow/pdn.tcl $(RESULTS)/2_macros.odb FORCE
	$(stamp)
$(RESULTS)/4_pins.stamp: flow/load.tcl flow/pins.tcl $(RESULTS)/3_pdn.odb FORCE
	$(stamp)
$(RESULTS)/5_place.stamp: flow/load.tcl $(PNR_SETTINGS) flow/place.tcl flow/scan.tcl $(RESULTS)/4_pins.odb $(DESIGN_SDC) $(SHIFT_SDC) FORCE
	$(call stamp,PLACE_DENSITY PLACE_STOP_SLACK SLEW_MARGIN CAP_MARGIN)
$(RESULTS)/6_cts.stamp: flow/load.tcl $(PNR_SETTINGS) flow/cts.tcl $(RESULTS)/5_place.odb $(DESIGN_SDC) $(SHIFT_SDC) FORCE
	$(call stamp,SRAM_CLOCK_EARLY SETUP_MARGIN HOLD_MARGIN SLEW_MARGIN CAP_MARGIN PORT_GATE_LATE_CELL PORT_GATE_LATE_SLACK PORT_GATE_CELL PORT_GATE_CELL_SLACK)
$(RESULTS)/7_route.stamp: flow/load.tcl $(PNR_SETTINGS) flow/route.tcl $(RESULTS)/6_cts.odb $(DESIGN_SDC) $(SHIFT_SDC) FORCE
	$(call stamp,SETUP_MARGIN HOLD_MARGIN ROUTE_STOP_SLACK ROUTE_TIME_LIMIT SLEW_MARGIN CAP_MARGIN)
$(RESULTS)/7_eco.stamp: flow/load.tcl $(PNR_SETTINGS) flow/eco.tcl $(ECO_REPAIR) $(RESULTS)/7_route.odb $(DESIGN_SDC) $(SHIFT_SDC) FORCE
	$(call stamp,SETUP_MARGIN ECO_HOLD_MARGIN ECO_SLEW_LIMIT ROUTE_TIME_LIMIT SLEW_MARGIN CAP_MARGIN)
$(RESULTS)/8_final.stamp: flow/load.tcl $(PNR_SETTINGS) flow/final.tcl $(RESULTS)/7_eco.odb $(DESIGN_SDC) $(SHIFT_SDC) FORCE
	$(stamp)
$(RESULTS)/views.stamp: flow/load.tcl flow/views.tcl $(RESULTS)/8_final.odb $(RCX_RULES) $(DESIGN_SDC) FORCE
	$(stamp)

# stream out
# the cells' drawn views replace their abstracts; the SRAMs have no drawn view and stay empty
$(RESULTS)/gds.stamp: flow/gds.py $(RESULTS)/8_final.def FORCE
	$(stamp)
$(RESULTS)/8_final.gds: $(RESULTS)/gds.stamp
	klayout -zz -r flow/gds.py -rd def_file=$(RESULTS)/8_final.def -rd out_file=$(RESULTS)/8_final.part.gds \
		-rd tech_file=$(LAYER_TECH) -rd lef_files="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" \
		-rd gds_files="$(GDS_FILES)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' > $(RESULTS)/logs/gds.log 2>&1
	mv -f $(RESULTS)/8_final.part.gds $@

# hand-off views
# the abstract has its pins on M4 to M7 and its supply pins on the M9 straps; every metal layer of the block is
# obstructed over the outline but for a clearance around each signal pin, in um, where the top's wire reaches it
ABSTRACT_LAYERS := M1 M2 M3 M4 M5 M6 M7 M8 M9
ABSTRACT_PIN_REACH ?= 0.2
VIEWS := $(RESULTS)/views/$(DESIGN)
abstract: $(VIEWS).lef $(VIEWS)_slow.lib $(VIEWS)_fast.lib
views: abstract $(addprefix $(VIEWS),.gds .v .scan_chains .func.sdc .shift.sdc _slow.spef _fast.spef .power.txt)

$(VIEWS).lef: $(RESULTS)/$(DESIGN)_abstract.lef scripts/abstract_obstructions.py
	python3 scripts/abstract_obstructions.py $< --layers $(ABSTRACT_LAYERS) --reach $(ABSTRACT_PIN_REACH) -o $@

$(VIEWS).gds: $(RESULTS)/8_final.gds
	@mkdir -p $(@D)
	cp -f $< $@

$(VIEWS).scan_chains: $(RESULTS)/scan_chains.txt
	@mkdir -p $(@D)
	cp -f $< $@

$(VIEWS).%.sdc: constraints/$(DESIGN).%.sdc
	@mkdir -p $(@D)
	cp -f $< $@

# power and gating on the final netlist with its parasitics, from the own checks' runs of the benches
# a missed limit is written into the table; a figure that was not measured fails it
$(VIEWS).power.txt: $(RESULTS)/8_final.odb $(RESULTS)/8_final.def $(RESULTS)/8_final.spef scripts/power_table.py \
		scripts/measure_idle_power.py scripts/measure_gating.py $(wildcard tb/*.sv) model/mee_ref_pkg.sv
	@mkdir -p $(@D) $(RESULTS)/reports
	-$(MAKE) --no-print-directory check-idle-power > $(RESULTS)/reports/power_idle.log 2>&1
	-$(MAKE) --no-print-directory check-gating > $(RESULTS)/reports/power_gating.log 2>&1
	python3 scripts/power_table.py --idle $(RESULTS)/reports/power_idle.log --gating $(RESULTS)/reports/power_gating.log \
		--spef $(RESULTS)/8_final.spef -o $@

# the abstract read as a top reads it: the kit's LEFs, the block's LEF and both models, one instance in a
# floorplan of its own, and the router's pin access on every pin
ABSTRACT_LEF ?= $(VIEWS).lef
ABSTRACT_SLOW_LIB ?= $(VIEWS)_slow.lib
ABSTRACT_FAST_LIB ?= $(VIEWS)_fast.lib
ABSTRACT_RTL ?= rtl/$(DESIGN).sv
ABSTRACT_WORK ?= build/checks/abstract
ABSTRACT_TOP_SIGNAL_LAYER ?= M7
ABSTRACT_SUPPLY_LAYER ?= M9
# the block's origin in the top, in um, a multiple of the M4 to M7 pitches (0.048 and 0.064 um)
ABSTRACT_MARGIN ?= 19.2
ABSTRACT_SITE ?= asap7sc7p5t
export ABSTRACT_LEF ABSTRACT_SLOW_LIB ABSTRACT_FAST_LIB ABSTRACT_RTL ABSTRACT_WORK ABSTRACT_TOP_SIGNAL_LAYER \
	ABSTRACT_SUPPLY_LAYER ABSTRACT_MARGIN ABSTRACT_SITE

check-abstract:
	@mkdir -p $(ABSTRACT_WORK)
	@echo "check-abstract: $(ABSTRACT_LEF), log in $(ABSTRACT_WORK)/check_abstract.log"
	@ABSTRACT_REACH=$(ABSTRACT_PIN_REACH) openroad -no_splash -threads $(THREADS) -exit scripts/check_abstract.tcl \
		> $(ABSTRACT_WORK)/check_abstract.log 2>&1; status=$$?; \
	grep -E '^(pins|pin group|M[0-9]|pin access|  fail|PASS|FAIL)' $(ABSTRACT_WORK)/check_abstract.log; \
	test $$status -eq 0 && grep -q '^PASS check_abstract' $(ABSTRACT_WORK)/check_abstract.log \
		|| { tail -5 $(ABSTRACT_WORK)/check_abstract.log; echo "check-abstract: failed"; exit 1; }

# pictures
# the layout's own database format is not readable by the open tools, so the picture is drawn from DEF
picture: $(RESULTS)/pictures/5_place.png $(RESULTS)/pictures/8_final.png
.PRECIOUS: $(RESULTS)/pictures/%.stamp
$(RESULTS)/pictures/%.stamp: flow/picture.tcl $(RESULTS)/%.def FORCE
	$(stamp)
$(RESULTS)/pictures/%.png: $(RESULTS)/pictures/%.stamp
	@mkdir -p $(@D) $(RESULTS)/logs
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(RESULTS)/$*.def PICTURE_FILE=$@ \
		openroad -no_splash -exit flow/picture.tcl > $(RESULTS)/logs/picture_$*.log 2>&1

# tables of doc/floorplan.rst, from the final layout and the floorplan's netlist
floorplan-tables:
	@mkdir -p $(RESULTS)/reports
	python3 scripts/floorplan_tables.py --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) --def $(RESULTS)/8_final.def \
		--floorplan-def $(RESULTS)/4_pins.def --utilization 62 --aspect 1.3 --freeze-area 29807.6 \
		--output $(RESULTS)/reports/floorplan_tables.rst

# sign-off
# a whole run of this slice needs more than the machine's 47 GiB of memory: memory and swap in use together peaked at
# 79.5 GiB in so-rec25 (-j 6, sampled each minute; README, Memory of a whole sign-off run), so the run starts only where
# memory and swap together reach SIGNOFF_MEMORY_GB. Where they fall short, a swap file is added at SIGNOFF_SWAP_FILE
# first (root only; SIGNOFF_ADD_SWAP=0 leaves that out), and turned off and deleted at the end.
# With the file, zswap is turned on where the kernel has it off, a compressed cache of up to SIGNOFF_ZSWAP_POOL percent
# of memory in front of the file, and its settings are put back at the end: without it the run's proofs swapped
# 130 to 160 MB/s each way to the file with the cores half idle. The pool's memory holds pages that keep their slots
# in the file, so the file is the shortfall and the pool at its most (README, Memory of a whole sign-off run).
# The own checks run even when the command fails, so that every miss is seen; SIGNOFF_ARGS passes --record or --release.
SIGNOFF_JOBS ?= 6
SIGNOFF_ARGS ?=
SIGNOFF_MEMORY_GB ?= 84
SIGNOFF_ADD_SWAP ?= 1
SIGNOFF_SWAP_FILE ?= /var/tmp/$(DESIGN)_signoff.swap
SIGNOFF_ZSWAP_POOL ?= 40
signoff: final views
	@if [ "$(SIGNOFF_ADD_SWAP)" = 1 ]; then python3 scripts/swap_file.py add --need-gb $(SIGNOFF_MEMORY_GB) \
		--file $(SIGNOFF_SWAP_FILE) --pool-percent $(SIGNOFF_ZSWAP_POOL) || echo "swap file step: failed as said"; fi; \
	python3 scripts/check_memory.py --need-gb $(SIGNOFF_MEMORY_GB)
	status=0; signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; $(MAKE) checks || status=1; \
		$(MAKE) check-abstract || status=1; python3 scripts/swap_file.py remove --file $(SIGNOFF_SWAP_FILE) || status=1; \
		exit $$status

clean-layout:
	rm -rf $(RESULTS)/[1-8]_* $(RESULTS)/views $(RESULTS)/$(DESIGN)_abstract.lef $(RESULTS)/views_*.sdc $(RESULTS)/pictures \
		$(RESULTS)/reports $(RESULTS)/logs
