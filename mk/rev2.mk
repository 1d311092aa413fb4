# Revision 2: a functional change made on release 1.2's routed layout. The RTL and bench changes are patches under
# eco/rev2/, applied to a copy of rtl/ and tb/ in $(REV2_DIR)/src; rtl/ and tb/ stay as they are.
REV2_DIR := build/rev2
REV2_SRC := $(REV2_DIR)/src
REV2_FLOW := $(REV2_DIR)/flow
REV2_PATCHES := eco/rev2/xcm_registers.patch $(wildcard eco/rev2/bench.patch)
REV2_DESIGN := $(REV2_DIR)/design.json
RELEASE_RTL_FILES := $(RTL_FILES)
REV2_RTL_FILES := $(patsubst rtl/%,$(REV2_SRC)/rtl/%,$(RTL_FILES))
REV2_CONFIG := signoff/xcm_rev2.toml

$(REV2_DIR)/%.stamp: FORCE
	@mkdir -p $(@D)
	@$(call stamp,$@,$(STAMP_INPUTS))

# the patched copy and its design description
.PHONY: rev2-src
rev2-src: $(REV2_DESIGN)
# the release's RTL by a name of its own, since the patched synthesis sets RTL_FILES for what it depends on
$(REV2_DIR)/src.stamp: STAMP_INPUTS = $(DESIGN_JSON) $(RELEASE_RTL_FILES) $(wildcard tb/*.sv tb/models/*.v) $(REV2_PATCHES) \
  scripts/rev2_design.py
$(REV2_DESIGN): $(REV2_DIR)/src.stamp
	rm -rf $(REV2_SRC) && mkdir -p $(REV2_SRC)
	cp -r rtl tb $(REV2_SRC)/
	for patch in $(REV2_PATCHES); do patch --quiet --forward --batch -p1 -d $(REV2_SRC) < $$patch || exit 1; done
	python3 scripts/rev2_design.py --design $(DESIGN_JSON) --src $(REV2_SRC) --out $@
$(REV2_RTL_FILES): $(REV2_DESIGN)

# synthesis of the patched RTL with the script of release 1.2
$(REV2_FLOW)/1_synth.stamp: STAMP_INPUTS = $(REV2_DESIGN) $(REV2_RTL_FILES) tools/synth.tcl constraints/func.sdc \
  $(MACRO_LIBS) --text $(TOP) $(DONT_USE)
$(REV2_FLOW)/1_synth.stamp: $(REV2_DESIGN) $(MACRO_LIBS)
$(REV2_FLOW)/1_synth.v: RTL_FILES = $(REV2_RTL_FILES)
$(REV2_FLOW)/1_synth.v: $(REV2_FLOW)/1_synth.stamp
	$(call synthesize,$@,constraints/func.sdc,$(REV2_FLOW)/synth)

# The patch: the new netlist's cones of the changed registers, read into release 1.2's routed netlist.
$(REV2_FLOW)/patch.json: $(REV2_FLOW)/1_synth.v $(FLOW_DIR)/7_final.odb scripts/eco_patch.py
	python3 scripts/eco_patch.py --routed $(FLOW_DIR)/7_final.v --placed $(FLOW_DIR)/7_final.def \
	  --new $(REV2_FLOW)/1_synth.v --liberty $(SLOW_LIB) $(MACRO_LIBS) --prefix rev2_eco_ --inserted 'scan_out*' \
	  --out $@.tmp --tcl $(REV2_FLOW)/patch.tcl \
	  | tee $(REV2_FLOW)/patch.txt
	mv $@.tmp $@

# the layout rules and the chains are those of release 1.2
$(REV2_FLOW)/rules.tcl: $(FLOW_DIR)/rules.tcl
	mkdir -p $(REV2_FLOW)/reports
	cp $(FLOW_DIR)/rules.tcl $(FLOW_DIR)/rules.json $(REV2_FLOW)/
	cp $(FLOW_DIR)/reports/scan_chains.txt $(REV2_FLOW)/reports/

# The patch on release 1.2's routed database: the changed cones go into fill sites with every start cell in
# place, the changed nets are routed again, and the repairs use the margins measured on release 1.2 (hold 0.064 ns
# of the flow's extraction over sign-off's, slew 15%).
REV2_HOLD_MARGIN := 0.07
REV2_SLEW_MARGIN := 15
REV2_SETUP_MARGIN := 0.2
$(REV2_FLOW)/rev2_eco.stamp: STAMP_INPUTS = $(LAYOUT_SETUP) flow/rev2_eco.tcl flow/eco_steps.tcl \
  tools/layout_hooks.tcl $(FLOW_DIR)/7_final.odb $(REV2_FLOW)/patch.json $(FLOW_DIR)/reports/6_route_congestion.rpt
$(REV2_FLOW)/rev2_eco.stamp: $(REV2_FLOW)/patch.json $(REV2_FLOW)/rules.tcl
$(REV2_FLOW)/rev2_eco.odb: export ECO_START = $(FLOW_DIR)/7_final.odb
$(REV2_FLOW)/rev2_eco.odb: export ECO_PATCH = $(REV2_FLOW)/patch.tcl
$(REV2_FLOW)/rev2_eco.odb: export ECO_CONGESTION = $(FLOW_DIR)/reports/6_route_congestion.rpt
$(REV2_FLOW)/rev2_eco.odb: $(REV2_FLOW)/rev2_eco.stamp
	$(call layout_in,$(REV2_FLOW),flow/rev2_eco.tcl,rev2_eco)

$(REV2_FLOW)/7_final.stamp: STAMP_INPUTS = $(LAYOUT_SETUP) flow/rev2_repair.tcl flow/eco_steps.tcl \
  tools/layout_hooks.tcl $(REV2_FLOW)/rev2_eco.odb --text $(REV2_HOLD_MARGIN) $(REV2_SLEW_MARGIN) $(REV2_SETUP_MARGIN)
$(REV2_FLOW)/7_final.stamp: $(REV2_FLOW)/rev2_eco.odb
$(REV2_FLOW)/7_final.odb: export ECO_CONGESTION = $(FLOW_DIR)/reports/6_route_congestion.rpt
$(REV2_FLOW)/7_final.odb: export ECO_HOLD_MARGIN = $(REV2_HOLD_MARGIN)
$(REV2_FLOW)/7_final.odb: export ECO_SETUP_MARGIN = $(REV2_SETUP_MARGIN)
$(REV2_FLOW)/7_final.odb: export ECO_SLEW_MARGIN = $(REV2_SLEW_MARGIN)
$(REV2_FLOW)/7_final.odb: $(REV2_FLOW)/7_final.stamp
	$(call layout_in,$(REV2_FLOW),flow/rev2_repair.tcl,rev2_repair)

$(REV2_FLOW)/7_final.gds: $(REV2_FLOW)/7_final.odb scripts/def_to_gds.py
	$(PYTHON_EXE) scripts/def_to_gds.py --def $(REV2_FLOW)/7_final.def --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) \
	  --gds $(CELL_GDS) $(SRAM_GDS) --layers $(PLATFORM)/sky130hd.lyt --top $(TOP) --out $@.tmp \
	  --picture $(REV2_FLOW)/reports/7_final.png --colors $(PLATFORM)/sky130hd.lyp
	mv $@.tmp $@

.PHONY: rev2-synth rev2-patch rev2-eco rev2-gds
rev2-synth: $(REV2_FLOW)/1_synth.v
rev2-patch: $(REV2_FLOW)/patch.json
rev2-eco: $(REV2_FLOW)/7_final.odb
rev2-gds: $(REV2_FLOW)/7_final.gds

# sign-off of revision 2, and the project's own checks on its layout
REV2_SIGNOFF_OUT ?= build/signoff/xcm_rev2
REV2_SCAN_DIR := $(REV2_DIR)/scan
REV2_XPROP_DIR := $(REV2_DIR)/xprop
.PHONY: rev2-signoff rev2-rule-report rev2-check-floorplan rev2-scan-sim rev2-xprop
rev2-signoff: $(REV2_FLOW)/7_final.gds
	status=0; \
	signoff run $(REV2_CONFIG) -j $(THREADS) --out $(REV2_SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory rev2-rule-report || status=1; \
	$(MAKE) --no-print-directory rev2-check-floorplan || status=1; \
	$(MAKE) --no-print-directory rev2-scan-sim || status=1; \
	$(MAKE) --no-print-directory rev2-xprop || status=1; \
	exit $$status

rev2-rule-report: $(REV2_FLOW)/7_final.odb
	$(RULE_REPORT) --def $(REV2_FLOW)/7_final.def > $(REV2_FLOW)/reports/rule_report.txt \
	  || { cat $(REV2_FLOW)/reports/rule_report.txt; exit 1; }
	cat $(REV2_FLOW)/reports/rule_report.txt

# the patched layout keeps release 1.2's floorplan, so it is checked against release 1.2's netlist and settings
rev2-check-floorplan: $(REV2_FLOW)/7_final.odb
	python3 scripts/check_floorplan.py --def $(REV2_FLOW)/7_final.def --netlist $(FLOW_DIR)/1_synth.v \
	  --settings flow/settings.tcl --rules $(FLOW_DIR)/rules.json --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)

rev2-scan-sim: $(REV2_FLOW)/7_final.odb
	rm -rf $(REV2_SCAN_DIR) && mkdir -p $(REV2_SCAN_DIR)
	python3 scripts/scan_chains.py --report $(REV2_FLOW)/reports/scan_chains.txt --netlist $(REV2_FLOW)/7_final.v \
	  --out $(REV2_SCAN_DIR)/scan_chains.svh
	$(call scan_files,$(REV2_SCAN_DIR),$(REV2_FLOW)/7_final.v)
	$(call simulate,$(REV2_SCAN_DIR)/files.f,xcm_scan_tb,1,,$(REV2_SCAN_DIR)/scan.log)
	grep "^chain" $(REV2_SCAN_DIR)/scan.log
	grep "^SCAN PASS" $(REV2_SCAN_DIR)/scan.log

rev2-xprop: $(REV2_DESIGN)
	mkdir -p $(REV2_XPROP_DIR)
	python3 scripts/sim_files.py --models --design $(REV2_DESIGN) > $(REV2_XPROP_DIR)/files.f
	echo tests/xprop/xcm_xprop_tb.sv >> $(REV2_XPROP_DIR)/files.f
	$(call simulate,$(REV2_XPROP_DIR)/files.f,xcm_xprop_tb,1,,$(REV2_XPROP_DIR)/xprop.log)
	grep -q "XPROP PASS" $(REV2_XPROP_DIR)/xprop.log

# the function checks of revision 2 that CI runs: lock, design and bench on the patched copy
.PHONY: rev2-ci-function
rev2-ci-function: $(REV2_DESIGN)
	signoff run $(REV2_CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff/rev2-ci-function

# The patch of a netlist whose changed register reads a register that the routed netlist lacks must be refused.
.PHONY: rev2-patch-bad
rev2-patch-bad:
	mkdir -p $(REV2_DIR)/patch_bad
	python3 scripts/eco_patch.py --routed tests/cases/eco_routed.v --new tests/cases/eco_new.v --liberty $(SLOW_LIB) \
	  --prefix eco_ --out $(REV2_DIR)/patch_bad/patch.json --tcl $(REV2_DIR)/patch_bad/patch.tcl \
	  > $(REV2_DIR)/patch_bad/patch.txt 2>&1; test $$? -eq 1
	grep -q "a changed cone reads r2.* which the routed netlist lacks" $(REV2_DIR)/patch_bad/patch.txt
	@echo "eco_patch refuses a cone that reads a register the routed netlist lacks"

# revision 2's hand-off views, by the same steps from its layout and the parasitics of its last whole sign-off run
.PHONY: rev2-handoff
rev2-handoff: $(REV2_FLOW)/7_final.gds
	$(MAKE) --no-print-directory handoff-views FLOW_DIR=$(REV2_FLOW) KIT_DIR=$(KIT_DIR) HANDOFF_DIR=build/handoff/rev2 \
	  HANDOFF_WORK=build/handoff-work/rev2 HANDOFF_PARASITICS=$(REV2_SIGNOFF_OUT)/parasitics \
	  -o $(REV2_FLOW)/7_final.gds -o $(REV2_FLOW)/7_final.odb
