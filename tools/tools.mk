# synthesis: gatesyn; layout: laypnr; equivalence: eqcheck; simulation: poppy
# The top Makefile gives TOP, RTL_FILES, RTL_INCLUDE, RTL_DEFINES, THREADS, FLOW_DIR and the kit's views.

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy

# results stay byte for byte the same between runs, so the stage hashes see real changes only
export EDA_NO_STAMP := 1

TOOL_VERSIONS = $(GATESYN) --version; $(LAYPNR) --version; $(EQCHECK) --version; $(POPPY) --version

# synthesis at the slow corner: $(call synthesize,NETLIST,SDC,REPORT_DIR)
define synthesize
	mkdir -p $(3) $(3)/stages
	SYNTH_TOP='$(TOP)' SYNTH_SOURCES='$(RTL_FILES)' SYNTH_INCLUDE='$(RTL_INCLUDE)' SYNTH_DEFINES='$(RTL_DEFINES)' SYNTH_PARAMETERS='$(RTL_PARAMETERS)' \
	SYNTH_LIBERTY='$(SLOW_LIB)' SYNTH_MACRO_LIBERTY='$(MACRO_LIBS)' SYNTH_DONT_USE='$(DONT_USE)' \
	SYNTH_TECH_LEF='$(TECH_LEF)' SYNTH_CELL_LEF='$(CELL_LEF)' SYNTH_SDC='$(2)' SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_THREADS=$(THREADS) SYNTH_STAGES='$(3)/stages' SYNTH_REPORTS='$(3)' SYNTH_NETLIST='$(1).tmp' \
	$(GATESYN) --run-record $(3)/record.json tools/synth.tcl > $(3)/synth.log 2>&1 \
	  || { tail -20 $(3)/synth.log; exit 1; }
	mv $(1).tmp $(1)
endef

# a layout step: $(call layout,SCRIPT,STAGE); the step writes $(FLOW_DIR)/STAGE.odb itself
define layout
	mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	FLOW_DIR=$(FLOW_DIR) FLOW_STAGE=$(2) LAYOUT_HOOKS=tools/layout_hooks.tcl $(LAYPNR) -threads $(THREADS) -no_splash -exit \
	  -log $(FLOW_DIR)/logs/$(2).log -metrics $(FLOW_DIR)/reports/$(2).json $(1) > /dev/null \
	  || { tail -30 $(FLOW_DIR)/logs/$(2).log; exit 1; }
endef

# the same in another flow folder: $(call layout_in,DIR,SCRIPT,STAGE)
define layout_in
	mkdir -p $(1)/logs $(1)/reports
	FLOW_DIR=$(1) FLOW_STAGE=$(3) LAYOUT_HOOKS=tools/layout_hooks.tcl $(LAYPNR) -threads $(THREADS) -no_splash -exit \
	  -log $(1)/logs/$(3).log -metrics $(1)/reports/$(3).json $(2) > /dev/null \
	  || { tail -30 $(1)/logs/$(3).log; exit 1; }
endef

# equivalence of a netlist with the RTL, scan held off: $(call prove,NETLIST,WORK_DIR)
# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder with its
# inputs one level down.
define prove
	rm -rf $(2) && mkdir -p $(2)/in
	$(GATESYN) ref --top $(TOP) --lib $(SLOW_LIB) $(foreach lib,$(MACRO_LIBS),--lib $(lib)) \
	  $(foreach dir,$(RTL_INCLUDE),-I $(dir)) $(foreach def,$(RTL_DEFINES),-D $(def)) \
	  --remove-port scan_out --findings $(2)/in/ref.findings -o $(2)/in/ref.v $(RTL_FILES) > $(2)/ref.log 2>&1 \
	  || { tail -20 $(2)/ref.log; exit 1; }
	python3 scripts/drop_port.py scan_out $(1) $(2)/in/netlist.v
	cd $$(realpath $(2)) && printf '%s\n' \
	  "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/netlist.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(TOP)'" "verilog_design2_top: '$(TOP)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIB) $(MACRO_LIBS),'$(abspath $(lib))'))]" \
	  "mode: replace" "golden_x: free" "coarse_cells: true" "control_rule: off" \
	  "clock: [clk, apb_pclk]" "constants: {scan_en: 0, test_mode: 0}" \
	  "budget_wall_s: 3600" "threads: $(THREADS)" "report_json: report.json" > job.yaml \
	  && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || { tail -20 eqcheck.log; exit 1; }
endef

# simulation in four states: $(call simulate,FILE_LIST,TOP,SEED,PLUSARGS,LOG)
define simulate
	$(POPPY) sim -f $(1) --top $(2) --seed $(3) $(4) > $(5) 2>&1 || { tail -20 $(5); exit 1; }
endef

# the same, for a run that must fail: $(call simulate_failing,FILE_LIST,TOP,SEED,PLUSARGS,LOG)
define simulate_failing
	! $(POPPY) sim -f $(1) --top $(2) --seed $(3) $(4) > $(5) 2>&1
endef

comma := ,
space := $(empty) $(empty)

.PHONY: tool-versions
tool-versions:
	@$(TOOL_VERSIONS)
