# the netlist to prove: a layout database (EQCHECK_DB) is written out first, else EQCHECK_NETLIST is taken as it is
EQCHECK_NETLIST ?= $(SYNTH_NETLIST)
EQCHECK_DB ?=
EQCHECK_WALL_S ?= 3600
EQCHECK_THREADS ?= $(SYNTH_THREADS)
EQCHECK_GOLDEN_X ?= auto
EQCHECK_PHYSICAL_CELLS ?= TAPCELL_* FILLER* DECAP*

# eqcheck refuses paths through links and inputs in its own folder
EQCHECK_RUN = $(shell realpath -m $(SYNTH_DIR))/eqcheck
EQCHECK_LIBS = $(foreach lib,$(SLOW_LIB_FILES) $(MACRO_LIB_FILES),$(realpath $(lib)))
SCAN_OUTPUTS ?= scan_out

.PHONY: eqcheck
eqcheck: $(SLOW_LIB_FILES) $(MACRO_LIB_FILES) $(RTL_FILES)
	@test -n "$(RTL_FILES)" || { echo "eqcheck: no rtl sources"; exit 1; }
	@test -d $(SYNTH_DIR)/synth_hints || { echo "eqcheck: $(SYNTH_DIR)/synth_hints is missing, run synthesis first"; exit 1; }
	rm -rf $(EQCHECK_RUN)
	mkdir -p $(EQCHECK_RUN)/in
	@if [ -n "$(EQCHECK_DB)" ]; then \
	    test -f "$(EQCHECK_DB)" || { echo "eqcheck: $(EQCHECK_DB) is missing"; exit 1; }; \
	    { echo 'read_db $(realpath $(EQCHECK_DB))'; \
	      echo 'foreach inst [[ord::get_db_block] getInsts] {'; \
	      echo '    set master [[$$inst getMaster] getName]'; \
	      echo '    foreach pattern {$(EQCHECK_PHYSICAL_CELLS)} { if {[string match $$pattern $$master]} { odb::dbInst_destroy $$inst; break } }'; \
	      echo '}'; \
	      echo 'write_verilog $(EQCHECK_RUN)/layout.v'; } > $(EQCHECK_RUN)/write_netlist.tcl; \
	    laypnr -no_init -exit $(EQCHECK_RUN)/write_netlist.tcl > $(EQCHECK_RUN)/write_netlist.log 2>&1 \
	        || { tail -20 $(EQCHECK_RUN)/write_netlist.log; exit 1; }; \
	    echo "eqcheck: netlist of $(EQCHECK_DB)"; \
	    proved=$(EQCHECK_DB); \
	    cp $(EQCHECK_RUN)/layout.v $(EQCHECK_RUN)/source.v; \
	else \
	    test -f "$(EQCHECK_NETLIST)" || { echo "eqcheck: $(EQCHECK_NETLIST) is missing"; exit 1; }; \
	    echo "eqcheck: netlist $(EQCHECK_NETLIST)"; \
	    proved=$(EQCHECK_NETLIST); \
	    cp $(EQCHECK_NETLIST) $(EQCHECK_RUN)/source.v; \
	fi; \
	for source in $(RTL_FILES); do \
	    if [ $$source -nt $$proved ]; then echo "eqcheck: $$source is newer than $$proved"; exit 1; fi; \
	done
# scan outputs are taken off both sides, and the netlist copy keeps their drivers as plain wires
	perl -0777 -pe 's/(module\s+$(DESIGN)\s*\()(.*?)(\);)/$$1.join(", ", grep { !m{^\s*\\?$(SCAN_OUTPUTS)\s*$$} } split(m{,}, $$2)).$$3/se; \
	    s/^(\s*)output(\s+\[\d+:\d+\])?\s+$(SCAN_OUTPUTS)\s*;/$$1wire$$2 $(SCAN_OUTPUTS);/m' \
	    $(EQCHECK_RUN)/source.v > $(EQCHECK_RUN)/in/net.v
	gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(EQCHECK_LIBS)) --remove-port $(SCAN_OUTPUTS) \
	    -o $(EQCHECK_RUN)/in/ref.v --findings $(EQCHECK_RUN)/in/ref.findings $(RTL_FILES) > $(EQCHECK_RUN)/ref.log 2>&1 \
	    || { tail -20 $(EQCHECK_RUN)/ref.log; exit 1; }
	cp -r $(SYNTH_DIR)/synth_hints $(EQCHECK_RUN)/in/hints
# an x of the rtl (a read past an end, an undriven net) may take any value only where the findings name one
	@golden_x=$(EQCHECK_GOLDEN_X); \
	if [ "$$golden_x" = auto ]; then \
	    golden_x=free; \
	    if grep -E '^(x|undriven|full_case|parallel_case) ' $(EQCHECK_RUN)/in/ref.findings; then golden_x=dont_care; fi; \
	    grep -E '^warning .*(pass the end|no driver)' $(EQCHECK_RUN)/in/ref.findings || true; \
	fi; \
	echo "eqcheck: golden_x $$golden_x"; \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: [$(foreach lib,$(EQCHECK_LIBS),'$(lib)',)]" | sed 's/,]/]/'; \
	  echo "mode: replace"; \
	  echo "golden_x: $$golden_x"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'pclk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/hints']"; \
	  sed -n 's/^# the job needs //p' $(EQCHECK_RUN)/in/hints/hints.lec; \
	  echo "threads: $(EQCHECK_THREADS)"; \
	  echo "budget_wall_s: $(EQCHECK_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(EQCHECK_RUN)/job.yaml
	cd $(EQCHECK_RUN) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	    grep -h "Verdict" run.log || tail -20 run.log; \
	    echo "eqcheck: exit $$status"; exit $$status
