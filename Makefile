SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

FLOW_DIR := build/flow
THREADS ?= 8

# design, as design.json lists it
DESIGN_JSON := design.json
design_field = $(shell python3 -c 'import json; value = json.load(open("$(DESIGN_JSON)")).get("$(1)") or []; \
  print(" ".join(value) if isinstance(value, list) else value)' 2>/dev/null)
TOP := $(call design_field,top)
RTL_FILES := $(call design_field,files)
RTL_INCLUDE := $(call design_field,inc)
RTL_DEFINES := $(call design_field,defines)

# kit
PLATFORM := $(FLOW_HOME)/platforms/sky130hd
TECH_LEF := $(PLATFORM)/lef/sky130_fd_sc_hd.tlef
CELL_LEF := $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef
CELL_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SLOW_LIB := $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB := $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
KIT_DIR := $(FLOW_DIR)/kit
MACRO_LEFS := $(SRAMS:%=$(KIT_DIR)/%.lef)
MACRO_LIBS := $(SRAMS:%=$(KIT_DIR)/%_TT_1p8V_25C.lib)
# Enable flip-flops are left out because their scan twins, with the padding of five-input cells, are wider than
# the gap between two taps.
DONT_USE := sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_*
export TOP PLATFORM TECH_LEF CELL_LEF SLOW_LIB FAST_LIB MACRO_LEFS MACRO_LIBS DONT_USE

include tools/tools.mk

.PHONY: kit rules synth floorplan pdn place check-floorplan check-floorplan-bad clean-flow FORCE
kit: $(KIT_DIR)/views.done
rules: $(FLOW_DIR)/rules.tcl
synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
pdn: $(FLOW_DIR)/3_pdn.odb
place: $(FLOW_DIR)/4_place.odb

# Each step reruns when the content of its inputs changes: its stamp holds their hashes and is rewritten only
# when one of them differs.
stamp = python3 scripts/stamp.py $(1) $(2)
LAYOUT_SETUP := flow/setup.tcl flow/settings.tcl $(FLOW_DIR)/rules.tcl constraints/func.sdc $(MACRO_LIBS)

$(FLOW_DIR)/%.stamp: FORCE
	@mkdir -p $(@D)
	@$(call stamp,$@,$(STAMP_INPUTS))

$(FLOW_DIR)/kit.stamp: STAMP_INPUTS = scripts/kit_views.py $(SRAMS:%=$(SRAM_DIR)/lef/%.lef) \
  $(SRAMS:%=$(SRAM_DIR)/lib/%_TT_1p8V_25C.lib)
$(KIT_DIR)/views.done: $(FLOW_DIR)/kit.stamp
	python3 scripts/kit_views.py --out $(KIT_DIR) --lef $(SRAMS:%=$(SRAM_DIR)/lef/%.lef) \
	  --liberty $(SRAMS:%=$(SRAM_DIR)/lib/%_TT_1p8V_25C.lib)
	touch $@
$(MACRO_LEFS) $(MACRO_LIBS): $(KIT_DIR)/views.done

$(FLOW_DIR)/rules.stamp: STAMP_INPUTS = scripts/derive_rules.py $(TECH_LEF) $(CELL_LEF) $(SLOW_LIB) \
  signoff/xcm.limits.toml
$(FLOW_DIR)/rules.tcl: $(FLOW_DIR)/rules.stamp
	python3 scripts/derive_rules.py --tech-lef $(TECH_LEF) --cell-lef $(CELL_LEF) --liberty $(SLOW_LIB) \
	  --limits signoff/xcm.limits.toml --tcl $@ --json $(FLOW_DIR)/rules.json

$(FLOW_DIR)/1_synth.stamp: STAMP_INPUTS = $(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl constraints/func.sdc $(MACRO_LIBS) \
  --text $(TOP) $(RTL_INCLUDE) $(RTL_DEFINES) $(DONT_USE)
$(FLOW_DIR)/1_synth.stamp: $(MACRO_LIBS)
$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/1_synth.stamp
	@test -n "$(TOP)" || { echo "$(DESIGN_JSON) names no top"; exit 1; }
	$(call synthesize,$@,constraints/func.sdc,$(FLOW_DIR)/synth)

$(FLOW_DIR)/2_floorplan.stamp: STAMP_INPUTS = $(LAYOUT_SETUP) flow/floorplan.tcl flow/scan_swap.tcl \
  $(FLOW_DIR)/1_synth.v $(MACRO_LEFS)
$(FLOW_DIR)/2_floorplan.stamp: $(FLOW_DIR)/1_synth.v $(FLOW_DIR)/rules.tcl $(MACRO_LEFS)
$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_floorplan.stamp
	$(call layout,flow/floorplan.tcl,2_floorplan)

$(FLOW_DIR)/3_pdn.stamp: STAMP_INPUTS = $(LAYOUT_SETUP) flow/pdn.tcl $(FLOW_DIR)/2_floorplan.odb
$(FLOW_DIR)/3_pdn.stamp: $(FLOW_DIR)/2_floorplan.odb
$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/3_pdn.stamp
	$(call layout,flow/pdn.tcl,3_pdn)

$(FLOW_DIR)/4_place.stamp: STAMP_INPUTS = $(LAYOUT_SETUP) flow/place.tcl flow/scan_stitch.tcl $(FLOW_DIR)/3_pdn.odb
$(FLOW_DIR)/4_place.stamp: $(FLOW_DIR)/3_pdn.odb
$(FLOW_DIR)/4_place.odb: $(FLOW_DIR)/4_place.stamp
	$(call layout,flow/place.tcl,4_place)

# the placed netlist, chains stitched, against the RTL
.PHONY: equiv
equiv: $(FLOW_DIR)/4_place.odb
	$(call prove,$(FLOW_DIR)/4_place.v,$(FLOW_DIR)/equiv)

# floorplan and scan targets of the placed design
check-floorplan: $(FLOW_DIR)/4_place.odb
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/4_place.def --netlist $(FLOW_DIR)/1_synth.v \
	  --settings flow/settings.tcl --rules $(FLOW_DIR)/rules.json --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)

# The same check on a small placement with a square outline, an open keep-out holding cells, a turned macro, a
# header port on the east edge and no chains must report those failures, and not stop short of them.
check-floorplan-bad: $(FLOW_DIR)/rules.tcl $(MACRO_LEFS)
	mkdir -p $(FLOW_DIR)/reports
	python3 scripts/check_floorplan.py --def tests/cases/bad_floorplan.def --netlist tests/cases/bad_floorplan.v \
	  --settings flow/settings.tcl --rules $(FLOW_DIR)/rules.json --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) \
	  > $(FLOW_DIR)/reports/bad_floorplan.txt; test $$? -eq 1
	grep -q "^FAIL outline aspect" $(FLOW_DIR)/reports/bad_floorplan.txt
	grep -q "^FAIL .* cells in the keep-out" $(FLOW_DIR)/reports/bad_floorplan.txt
	grep -q "^FAIL context2 is N, not MX" $(FLOW_DIR)/reports/bad_floorplan.txt
	grep -q "^FAIL port hdr_rx0_valid is on the east edge" $(FLOW_DIR)/reports/bad_floorplan.txt
	grep -q "^FAIL chain 0 does not reach" $(FLOW_DIR)/reports/bad_floorplan.txt
	@echo "check_floorplan fails the bad placement: $$(grep -c '^FAIL' $(FLOW_DIR)/reports/bad_floorplan.txt) failures"

clean-flow:
	rm -rf $(FLOW_DIR)

FORCE:

# synthesis at each header queue depth, for the size estimate
SIZE_DIR := build/size
QUEUE_DEPTHS := 1 2 3 4
.PHONY: size-sweep
size-sweep: $(QUEUE_DEPTHS:%=$(SIZE_DIR)/depth%/netlist.v)
	python3 scripts/size_table.py $(SIZE_DIR) $(QUEUE_DEPTHS)
$(SIZE_DIR)/depth%/netlist.v: RTL_PARAMETERS = HDR_QUEUE_DEPTH=$*
$(SIZE_DIR)/depth%/netlist.v: $(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl constraints/func.sdc $(MACRO_LIBS)
	$(call synthesize,$@,constraints/func.sdc,$(@D))
