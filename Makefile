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
include model/model.mk
include mk/scan.mk
include mk/release.mk
include mk/macro_paths.mk
include mk/upset.mk

.PHONY: kit rules synth floorplan pdn place cts route eco final gds picture maps rule-report rule-report-bad \
  check-floorplan check-floorplan-bad clean-flow FORCE
kit: $(KIT_DIR)/views.done
rules: $(FLOW_DIR)/rules.tcl
synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
pdn: $(FLOW_DIR)/3_pdn.odb
place: $(FLOW_DIR)/4_place.odb
cts: $(FLOW_DIR)/5_cts.odb
route: $(FLOW_DIR)/6_route.odb
eco: $(FLOW_DIR)/6_eco.odb
final: $(FLOW_DIR)/7_final.odb
gds: $(FLOW_DIR)/7_final.gds

# Each step reruns when the content of its inputs changes: its stamp holds their hashes and is rewritten only
# when one of them differs.
stamp = python3 scripts/stamp.py $(1) $(2)
LAYOUT_SETUP := flow/setup.tcl flow/settings.tcl flow/arrangements.tcl $(FLOW_DIR)/rules.tcl constraints/func.sdc $(MACRO_LIBS)

$(FLOW_DIR)/%.stamp: FORCE
	@mkdir -p $(@D)
	@$(call stamp,$@,$(STAMP_INPUTS))

PIN_LIMIT := $(shell sed -n 's/^set_max_transition \([0-9.]*\) \[current_design\]/\1/p' constraints/func.sdc)
$(FLOW_DIR)/kit.stamp: STAMP_INPUTS = scripts/kit_views.py $(SRAMS:%=$(SRAM_DIR)/lef/%.lef) \
  $(SRAMS:%=$(SRAM_DIR)/lib/%_TT_1p8V_25C.lib) --text $(PIN_LIMIT)
$(KIT_DIR)/views.done: $(FLOW_DIR)/kit.stamp
	python3 scripts/kit_views.py --out $(KIT_DIR) --lef $(SRAMS:%=$(SRAM_DIR)/lef/%.lef) \
	  --liberty $(SRAMS:%=$(SRAM_DIR)/lib/%_TT_1p8V_25C.lib) --pin-limit $(PIN_LIMIT)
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
  $(FLOW_DIR)/1_synth.v $(MACRO_LEFS) --text $(ARRANGEMENT) $(OUTLINE_GROWTH)
$(FLOW_DIR)/2_floorplan.stamp: $(FLOW_DIR)/1_synth.v $(FLOW_DIR)/rules.tcl $(MACRO_LEFS)
$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_floorplan.stamp
	$(call layout,flow/floorplan.tcl,2_floorplan)

# band budget of the arrangement, before anything is placed
BUDGET = python3 scripts/band_budget.py --lef $(MACRO_LEFS) --cell-lef $(CELL_LEF)
$(FLOW_DIR)/reports/2_floorplan_budget.rpt: $(FLOW_DIR)/2_floorplan.odb scripts/band_budget.py
	$(BUDGET) --def $(FLOW_DIR)/2_floorplan.def --arrangement $(FLOW_DIR)/2_floorplan.json --report $@.tmp
	mv $@.tmp $@
.PHONY: budget budget-bad
budget: $(FLOW_DIR)/reports/2_floorplan_budget.rpt

# Arrangement D at the outline of the goal must not fit.
BUDGET_BAD_DIR := $(FLOW_DIR)/budget_bad
budget-bad: $(FLOW_DIR)/1_synth.v
	rm -rf $(BUDGET_BAD_DIR) && mkdir -p $(BUDGET_BAD_DIR) && cp $(FLOW_DIR)/1_synth.v $(BUDGET_BAD_DIR)/
	ARRANGEMENT=D OUTLINE_GROWTH=1.0 $(MAKE) --no-print-directory FLOW_DIR=$(BUDGET_BAD_DIR) \
	  -o $(BUDGET_BAD_DIR)/1_synth.v budget > $(BUDGET_BAD_DIR)/budget.log 2>&1; test $$? -ne 0
	grep -q "^BUDGET D does not fit" $(BUDGET_BAD_DIR)/reports/2_floorplan_budget.rpt.tmp
	@echo "the band budget rejects arrangement D at the outline of the goal"

$(FLOW_DIR)/3_pdn.stamp: STAMP_INPUTS = $(LAYOUT_SETUP) flow/pdn.tcl $(FLOW_DIR)/2_floorplan.odb
$(FLOW_DIR)/3_pdn.stamp: $(FLOW_DIR)/2_floorplan.odb
$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/3_pdn.stamp
	$(call layout,flow/pdn.tcl,3_pdn)

$(FLOW_DIR)/4_place.stamp: STAMP_INPUTS = $(LAYOUT_SETUP) flow/place.tcl flow/regions.tcl flow/spares.tcl flow/scan_stitch.tcl \
  $(FLOW_DIR)/3_pdn.odb
$(FLOW_DIR)/4_place.stamp: $(FLOW_DIR)/3_pdn.odb $(FLOW_DIR)/reports/2_floorplan_budget.rpt
$(FLOW_DIR)/4_place.odb: $(FLOW_DIR)/4_place.stamp
	$(call layout,flow/place.tcl,4_place)

$(FLOW_DIR)/5_cts.stamp: STAMP_INPUTS = $(LAYOUT_SETUP) flow/cts.tcl flow/regions.tcl flow/scan_order.tcl \
  $(FLOW_DIR)/4_place.odb
$(FLOW_DIR)/5_cts.stamp: $(FLOW_DIR)/4_place.odb
$(FLOW_DIR)/5_cts.odb: $(FLOW_DIR)/5_cts.stamp
	$(call layout,flow/cts.tcl,5_cts)

# Routing leaves the detailed router's last violations in its report.
$(FLOW_DIR)/6_route.stamp: STAMP_INPUTS = $(LAYOUT_SETUP) flow/route.tcl tools/layout_hooks.tcl $(FLOW_DIR)/5_cts.odb
$(FLOW_DIR)/6_route.stamp: $(FLOW_DIR)/5_cts.odb
$(FLOW_DIR)/6_route.odb: $(FLOW_DIR)/6_route.stamp
	$(call layout,flow/route.tcl,6_route)

# repairs of timing and electrical misses on the routed database
$(FLOW_DIR)/6_eco.stamp: STAMP_INPUTS = $(LAYOUT_SETUP) flow/eco.tcl tools/layout_hooks.tcl $(FLOW_DIR)/6_route.odb
$(FLOW_DIR)/6_eco.stamp: $(FLOW_DIR)/6_route.odb
$(FLOW_DIR)/6_eco.odb: $(FLOW_DIR)/6_eco.stamp
	$(call layout,flow/eco.tcl,6_eco)

$(FLOW_DIR)/7_final.stamp: STAMP_INPUTS = $(LAYOUT_SETUP) flow/final.tcl $(FLOW_DIR)/6_eco.odb
$(FLOW_DIR)/7_final.stamp: $(FLOW_DIR)/6_eco.odb
$(FLOW_DIR)/7_final.odb: $(FLOW_DIR)/7_final.stamp
	$(call layout,flow/final.tcl,7_final)

# layout stream: the kit's cell and SRAM layouts under the routed DEF, pins on the drawing datatype too, and a
# small picture of it
CELL_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(SRAMS:%=$(SRAM_DIR)/gds/%.gds)
$(FLOW_DIR)/7_final.gds: $(FLOW_DIR)/7_final.odb scripts/def_to_gds.py
	mkdir -p $(FLOW_DIR)/reports
	$(PYTHON_EXE) scripts/def_to_gds.py --def $(FLOW_DIR)/7_final.def --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) \
	  --gds $(CELL_GDS) $(SRAM_GDS) --layers $(PLATFORM)/sky130hd.lyt --top $(TOP) --out $@.tmp \
	  --picture $(FLOW_DIR)/reports/7_final.png --colors $(PLATFORM)/sky130hd.lyp
	mv $@.tmp $@

# picture of the final layout for the README: macros by role, keep-out, cell density, clock tree and pins
picture: $(FLOW_DIR)/reports/7_final_layout.png
$(FLOW_DIR)/reports/7_final_layout.png: $(FLOW_DIR)/7_final.odb scripts/layout_picture.py scripts/layout_maps.py
	python3 scripts/layout_picture.py --def $(FLOW_DIR)/7_final.def --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) \
	  --out $@

# rule report on the routed database: clock trunks, padding, reserved tracks
RULE_REPORT = python3 scripts/rule_report.py --rules $(FLOW_DIR)/rules.json --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)
rule-report: $(FLOW_DIR)/7_final.odb
	$(RULE_REPORT) --def $(FLOW_DIR)/7_final.def > $(FLOW_DIR)/reports/rule_report.txt \
	  || { cat $(FLOW_DIR)/reports/rule_report.txt; exit 1; }
	cat $(FLOW_DIR)/reports/rule_report.txt

# The report on a small routed layout with a clock trunk on met1, a padded cell against its neighbour and a wire on
# a reserved track must name all three, and not stop short of them.
rule-report-bad: $(FLOW_DIR)/rules.tcl $(MACRO_LEFS)
	mkdir -p $(FLOW_DIR)/reports
	$(RULE_REPORT) --def tests/cases/bad_routing.def > $(FLOW_DIR)/reports/bad_routing.txt; test $$? -eq 1
	grep -q "^FAIL clock trunk .* on met1" $(FLOW_DIR)/reports/bad_routing.txt
	grep -q "^FAIL .* has no padding" $(FLOW_DIR)/reports/bad_routing.txt
	grep -q "^FAIL .* on a reserved met4 track" $(FLOW_DIR)/reports/bad_routing.txt
	@echo "rule_report fails the bad layout: $$(grep -c '^FAIL' $(FLOW_DIR)/reports/bad_routing.txt) failures"

# density and global-route overflow of the placement, as pictures
maps: $(FLOW_DIR)/4_place.odb
	python3 scripts/layout_maps.py --def $(FLOW_DIR)/4_place.def --lef $(CELL_LEF) $(MACRO_LEFS) \
	  --congestion $(FLOW_DIR)/reports/4_place_congestion.rpt --density-png $(FLOW_DIR)/reports/4_place_density.png \
	  --overflow-png $(FLOW_DIR)/reports/4_place_overflow.png

# the placed netlist, chains stitched, against the RTL
.PHONY: equiv
equiv: $(FLOW_DIR)/4_place.odb
	$(call prove,$(FLOW_DIR)/4_place.v,$(FLOW_DIR)/equiv)

# floorplan, spare and scan targets of a stage's layout
CHECK_STAGE ?= 4_place
check-floorplan: $(FLOW_DIR)/$(CHECK_STAGE).odb
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/$(CHECK_STAGE).def --netlist $(FLOW_DIR)/1_synth.v \
	  --settings flow/settings.tcl --rules $(FLOW_DIR)/rules.json --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)

# The same check on a small placement with a square outline of the wrong size, an open keep-out holding cells, a
# turned macro, rows in the narrow channel under a macro, rows without taps, a header port on the east edge and no
# chains must report those failures, and not stop short of them.
check-floorplan-bad: $(FLOW_DIR)/rules.tcl $(MACRO_LEFS)
	mkdir -p $(FLOW_DIR)/reports
	python3 scripts/check_floorplan.py --def tests/cases/bad_floorplan.def --netlist tests/cases/bad_floorplan.v \
	  --settings flow/settings.tcl --rules $(FLOW_DIR)/rules.json --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) \
	  > $(FLOW_DIR)/reports/bad_floorplan.txt; test $$? -eq 1
	grep -q "^FAIL outline aspect" $(FLOW_DIR)/reports/bad_floorplan.txt
	grep -q "^FAIL the die is .* not the .* that the outline.s cell area gives" $(FLOW_DIR)/reports/bad_floorplan.txt
	grep -q "^FAIL .* cells in the keep-out" $(FLOW_DIR)/reports/bad_floorplan.txt
	grep -q "^FAIL context2 is N, not MX" $(FLOW_DIR)/reports/bad_floorplan.txt
	grep -q "^FAIL .* bands narrower than .* beside a macro hold one to five rows" $(FLOW_DIR)/reports/bad_floorplan.txt
	grep -q "^FAIL .* row pieces hold no tap" $(FLOW_DIR)/reports/bad_floorplan.txt
	grep -q "^FAIL port hdr_rx0_valid is on the east edge" $(FLOW_DIR)/reports/bad_floorplan.txt
	grep -q "^FAIL chain 0 does not reach" $(FLOW_DIR)/reports/bad_floorplan.txt
	grep -q "^FAIL no spare groups" $(FLOW_DIR)/reports/bad_floorplan.txt
	python3 scripts/check_floorplan.py --def tests/cases/bad_spares.def --netlist tests/cases/bad_floorplan.v \
	  --settings flow/settings.tcl --rules $(FLOW_DIR)/rules.json --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) \
	  > $(FLOW_DIR)/reports/bad_spares.txt; test $$? -eq 1
	grep -q "^FAIL .* spare groups are incomplete" $(FLOW_DIR)/reports/bad_spares.txt
	grep -q "^FAIL .* spare cells are not their role.s master" $(FLOW_DIR)/reports/bad_spares.txt
	grep -q "^FAIL .* spare cells have no place" $(FLOW_DIR)/reports/bad_spares.txt
	grep -q "^FAIL .* registers lie over .* um from every spare group" $(FLOW_DIR)/reports/bad_spares.txt
	grep -q "^FAIL .* faults of the spare ties" $(FLOW_DIR)/reports/bad_spares.txt
	grep -q "^FAIL .* spare inputs are not on their group.s tie net" $(FLOW_DIR)/reports/bad_spares.txt
	grep -q "^FAIL .* spare outputs drive a net" $(FLOW_DIR)/reports/bad_spares.txt
	grep -q "^FAIL .* faults of the spare flip-flops" $(FLOW_DIR)/reports/bad_spares.txt
	grep -q "^FAIL .* padded spare cells have a neighbour" $(FLOW_DIR)/reports/bad_spares.txt
	grep -q "^FAIL chain 0 does not keep the registers of leaf clkbuf_clk_leaf_0" $(FLOW_DIR)/reports/bad_spares.txt
	grep -q "^FAIL .* registers of apb_pclk are not in chain 7" $(FLOW_DIR)/reports/bad_spares.txt
	@echo "check_floorplan fails the bad placement: $$(grep -c '^FAIL' $(FLOW_DIR)/reports/bad_floorplan.txt) failures, and the bad spares and chains: $$(grep -c '^FAIL' $(FLOW_DIR)/reports/bad_spares.txt)"

# revision 2's placed patch mapped onto the spares within reach of its changed registers
SPARE_REACH = python3 scripts/spare_map.py --patch tests/cases/rev2_patch.txt --settings flow/settings.tcl
.PHONY: spare-reach spare-reach-bad
spare-reach: $(FLOW_DIR)/7_final.odb
	mkdir -p $(FLOW_DIR)/reports
	$(SPARE_REACH) --def $(FLOW_DIR)/7_final.def > $(FLOW_DIR)/reports/spare_reach.txt \
	  || { cat $(FLOW_DIR)/reports/spare_reach.txt; exit 1; }
	tail -14 $(FLOW_DIR)/reports/spare_reach.txt

# The same on a placement without spares must fail.
spare-reach-bad:
	mkdir -p $(FLOW_DIR)/reports
	$(SPARE_REACH) --def tests/cases/bad_floorplan.def > $(FLOW_DIR)/reports/spare_reach_bad.txt; test $$? -eq 1
	grep -q "^SPARE MAP FAIL" $(FLOW_DIR)/reports/spare_reach_bad.txt
	@echo "spare_map fails a layout without spares"

# hold-repair cells of the routed layout, and their chains that end on scan inputs
.PHONY: hold-cells
hold-cells: $(FLOW_DIR)/7_final.odb
	python3 scripts/hold_cells.py --def $(FLOW_DIR)/7_final.def

# the spares' share of the placed cells, cell area and power, with the last whole sign-off run's power table
.PHONY: spare-share
spare-share: $(FLOW_DIR)/7_final.odb
	python3 scripts/spare_share.py --def $(FLOW_DIR)/7_final.def --lef $(CELL_LEF) \
	  --power $(SIGNOFF_OUT)/power/instances.tsv

# registers whose next state is a constant, each with its reason in the list
.PHONY: constant-registers
constant-registers: $(FLOW_DIR)/1_synth.v
	python3 scripts/constant_registers.py $(FLOW_DIR)/1_synth.v --liberty $(SLOW_LIB) \
	  --allow tests/cases/constant_registers.txt

# Header and command bits that synthesis leaves unread, against sign-off's allow list and the fields that no check
# reads. The list follows synthesis, so make unread-inputs-write writes it again from the netlist.
UNREAD_TOML ?= signoff/xcm.toml
UNREAD_INPUTS = python3 scripts/unread_inputs.py --netlist $(FLOW_DIR)/1_synth.v
.PHONY: unread-inputs unread-inputs-write unread-inputs-bad
unread-inputs: $(FLOW_DIR)/1_synth.v
	$(UNREAD_INPUTS) --toml $(UNREAD_TOML)
unread-inputs-write: $(FLOW_DIR)/1_synth.v
	$(UNREAD_INPUTS) --write $(UNREAD_TOML)

# A netlist in which the first SEQ_ID bit of stream 0 reads nothing must fail.
unread-inputs-bad: $(FLOW_DIR)/1_synth.v
	mkdir -p $(FLOW_DIR)/unread_bad
	sed 's/(hdr_rx0_data\[88\])/(1'"'"'b0)/' $(FLOW_DIR)/1_synth.v > $(FLOW_DIR)/unread_bad/netlist.v
	python3 scripts/unread_inputs.py --netlist $(FLOW_DIR)/unread_bad/netlist.v --toml $(UNREAD_TOML) \
	  > $(FLOW_DIR)/unread_bad/report.txt; test $$? -eq 1
	grep -q "^FAIL hdr_rx0_data\[88\] is unread, but lies in a field that a check reads" $(FLOW_DIR)/unread_bad/report.txt
	@echo "unread_inputs fails a netlist that leaves a SEQ_ID bit unread"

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

# the placed design: constraints that match nothing, unconstrained endpoints, illegal macros, open supplies
.PHONY: check-place
check-place: $(FLOW_DIR)/4_place.odb
	$(call layout,flow/check_place.tcl,check_place)
	python3 scripts/check_log.py $(FLOW_DIR)/logs/check_place.log "placement checks done"

# The same check with a constraint file that names a missing port and pin must fail on both.
.PHONY: check-place-bad
check-place-bad: $(FLOW_DIR)/4_place.odb
	mkdir -p $(FLOW_DIR)/logs
	EXTRA_SDC=tests/cases/unmatched.sdc $(MAKE) --no-print-directory layout-check-place-bad
	python3 scripts/check_log.py $(FLOW_DIR)/logs/check_place_bad.log "placement checks done" \
	  > $(FLOW_DIR)/reports/check_place_bad.txt; test $$? -eq 1
	grep -q "hdr_rx2_valid" $(FLOW_DIR)/reports/check_place_bad.txt
	grep -q "missing_pin" $(FLOW_DIR)/reports/check_place_bad.txt
	@echo "check_log fails the unmatched constraints: $$(grep -c '^FAIL' $(FLOW_DIR)/reports/check_place_bad.txt) failures"
.PHONY: layout-check-place-bad
layout-check-place-bad:
	$(call layout,flow/check_place.tcl,check_place_bad)

# sign-off's function checks of rtl/ with the specification's locked bench, and the early checks of the placed
# design, as CI runs them
SIGNOFF_CONFIG := signoff/xcm.toml
.PHONY: ci-function early
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff/ci-function
early: $(FLOW_DIR)/4_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/4_place.def -j $(THREADS) --out build/signoff/early

# The release: revision 3 built to GDS, its whole sign-off, the project's checks on its layout and the hand-off
# views from the run's parasitics. Each later step runs even when one before it fails, and the target fails if any
# did.
SIGNOFF_OUT ?= build/signoff/xcm
SIGNOFF_FLAGS ?=
SIGNOFF_THREADS ?= 8
.PHONY: signoff release-checks
signoff: $(REV3_DESIGN)
	$(RELEASE_MAKE) gds
	status=0; \
	signoff run $(REV3_CONFIG) -j $(SIGNOFF_THREADS) --out $(RELEASE_SIGNOFF_OUT) $(SIGNOFF_FLAGS) \
	  > build/signoff_xcm_rev3.log 2>&1 || status=1; \
	tail -3 build/signoff_xcm_rev3.log; \
	$(RELEASE_MAKE) release-checks || status=1; \
	$(RELEASE_MAKE) handoff-views || status=1; \
	exit $$status

release-checks:
	status=0; \
	$(MAKE) --no-print-directory rule-report || status=1; \
	$(MAKE) --no-print-directory unread-inputs || status=1; \
	$(MAKE) --no-print-directory check-floorplan CHECK_STAGE=7_final || status=1; \
	$(MAKE) --no-print-directory scan-sim SCAN_STAGE=7_final || status=1; \
	$(MAKE) --no-print-directory xprop || status=1; \
	$(MAKE) --no-print-directory spare-reach || status=1; \
	$(MAKE) --no-print-directory sram-margin || status=1; \
	$(MAKE) --no-print-directory macro-paths || status=1; \
	$(MAKE) --no-print-directory upset || status=1; \
	exit $$status

# four-state simulation from reset, in which no control output may be unknown
XPROP_DIR := build/xprop
.PHONY: xprop xprop-bad
xprop:
	mkdir -p $(XPROP_DIR)
	python3 scripts/sim_files.py --models --design $(DESIGN_JSON) > $(XPROP_DIR)/files.f
	echo tests/xprop/xcm_xprop_tb.sv >> $(XPROP_DIR)/files.f
	$(call simulate,$(XPROP_DIR)/files.f,xcm_xprop_tb,1,,$(XPROP_DIR)/xprop.log)
	grep -q "XPROP PASS" $(XPROP_DIR)/xprop.log

# The same simulation with the header queues' ready left out of reset must fail.
xprop-bad:
	rm -rf $(XPROP_DIR)/bad && mkdir -p $(XPROP_DIR)/bad
	sed "s/^\( *\)in_ready <= 1'b0;/\1in_ready <= in_ready;/" rtl/xcm_link_queue.sv > $(XPROP_DIR)/bad/xcm_link_queue.sv
	python3 scripts/sim_files.py --models | tr ' ' '\n' | sed "s|.*/rtl/xcm_link_queue.sv|$(XPROP_DIR)/bad/xcm_link_queue.sv|" \
	  > $(XPROP_DIR)/bad/files.f
	echo tests/xprop/xcm_xprop_tb.sv >> $(XPROP_DIR)/bad/files.f
	$(call simulate_failing,$(XPROP_DIR)/bad/files.f,xcm_xprop_tb,1,,$(XPROP_DIR)/bad/xprop.log)
	grep -q "XPROP unknown control output" $(XPROP_DIR)/bad/xprop.log
	@echo "the four-state check fails a design whose queue ready has no reset"

# Hand-off views: the GDS, the abstract with the keep-out and the reserved tracks open, a Liberty model for each
# corner, the netlists, the parasitics and the constraints of each mode. The parasitics are those of the last whole
# sign-off run, and the views come from whatever layout the flow holds.
HANDOFF_DIR := build/handoff
HANDOFF_WORK := build/handoff-work
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES := func shift
HANDOFF_PARASITICS ?= $(SIGNOFF_OUT)/parasitics
LAYER_MAP := $(PLATFORM)/sky130hd.lyt
export HANDOFF_DIR
.PHONY: handoff handoff-views check-abstract check-abstract-bad
handoff: handoff-views
handoff-views: $(FLOW_DIR)/7_final.gds
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK) && mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	for corner in $(HANDOFF_CORNERS); do \
	  test -f $(HANDOFF_PARASITICS)/$$corner.spef || { echo "no parasitics for $$corner in $(HANDOFF_PARASITICS)"; exit 1; }; \
	  cp $(HANDOFF_PARASITICS)/$$corner.spef $(HANDOFF_DIR)/xcm_$$corner.spef; \
	done
	cp $(FLOW_DIR)/7_final.gds $(HANDOFF_DIR)/xcm.gds
	$(call layout,flow/handoff.tcl,handoff)
	$(PYTHON_EXE) scripts/abstract_obstructions.py --lef $(HANDOFF_DIR)/xcm_abstract.lef --def $(FLOW_DIR)/7_final.def \
	  --gds $(HANDOFF_DIR)/xcm.gds --layers $(LAYER_MAP) --tech-lef $(TECH_LEF) --rules $(FLOW_DIR)/rules.json \
	  --out $(HANDOFF_DIR)/xcm.lef
	rm $(HANDOFF_DIR)/xcm_abstract.lef
	$(MAKE) --no-print-directory check-abstract
	$(MAKE) --no-print-directory $(HANDOFF_MODES:%=handoff-sdc-%)
	grep -v "set_driving_cell" constraints/func.sdc > $(HANDOFF_WORK)/view.sdc
	python3 scripts/view_wrapper.py --netlist $(HANDOFF_DIR)/xcm.v --top $(TOP) --wrapper xcm_view_top \
	  --out $(HANDOFF_WORK)/view_top.v
	$(MAKE) --no-print-directory $(foreach corner,$(HANDOFF_CORNERS),handoff-view-$(corner) handoff-flat-$(corner) \
	  handoff-model-$(corner) handoff-clocks-$(corner))
	cat $(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/clocks_%.txt) > $(HANDOFF_DIR)/xcm_clocks.txt
	$(RULE_REPORT) --def $(FLOW_DIR)/7_final.def > $(HANDOFF_DIR)/xcm_rule_report.txt || test $$? -eq 1
	python3 scripts/compare_views.py --dir $(HANDOFF_WORK) --corners $(HANDOFF_CORNERS) > $(HANDOFF_WORK)/compare.txt \
	  || { cat $(HANDOFF_WORK)/compare.txt; exit 1; }
	cat $(HANDOFF_WORK)/compare.txt $(HANDOFF_DIR)/xcm_clocks.txt
	head -3 $(HANDOFF_DIR)/xcm_rule_report.txt
	@echo "rule report: $$(grep -c '^FAIL' $(HANDOFF_DIR)/xcm_rule_report.txt) failures"
	ls $(HANDOFF_DIR)

# constraints of each mode as integration reads them, with the layout's reference pins written out
handoff-sdc-%: export MODE_SDC = constraints/$*.sdc
handoff-sdc-%: export MODE_OUT = $(HANDOFF_DIR)/xcm_$*.sdc
handoff-sdc-%: export SLOW_SPEF = $(HANDOFF_DIR)/xcm_ss_100C_1v60.spef
handoff-sdc-%: export FAST_SPEF = $(HANDOFF_DIR)/xcm_ff_n40C_1v95.spef
handoff-sdc-%:
	$(call layout,flow/mode_sdc.tcl,sdc_$*)

# One corner a session: with several loaded, the fast model takes the slow corner's clock-to-output.
CORNER_STEPS := handoff-view-% handoff-flat-% handoff-model-% handoff-clocks-%
$(CORNER_STEPS): export VIEW_CORNER = $*
$(CORNER_STEPS): export VIEW_LIBERTY = $(CELL_LIBS)/sky130_fd_sc_hd__$*.lib
$(CORNER_STEPS): export VIEW_SDC = $(HANDOFF_WORK)/view.sdc
$(CORNER_STEPS): export VIEW_SPEF = $(HANDOFF_DIR)/xcm_$*.spef
handoff-flat-% handoff-model-%: export COMPARE_PORTS = $(HANDOFF_WORK)/ports_$*.txt
handoff-flat-%: export COMPARE_SOURCE = flat
handoff-flat-%: export COMPARE_OUT = $(HANDOFF_WORK)/compare_flat_$*.txt
handoff-model-%: export COMPARE_SOURCE = model
handoff-model-%: export COMPARE_OUT = $(HANDOFF_WORK)/compare_model_$*.txt
handoff-model-%: export VIEW_MODEL = $(HANDOFF_DIR)/xcm_$*.lib
handoff-model-%: export VIEW_WRAPPER = $(HANDOFF_WORK)/view_top.v
handoff-model-%: export VIEW_WRAPPER_TOP = xcm_view_top
handoff-clocks-%: export CLOCKS_OUT = $(HANDOFF_WORK)/clocks_$*.txt
handoff-view-%:
	$(call layout,flow/timing_view.tcl,view_$*)
handoff-flat-%:
	$(call layout,flow/view_compare.tcl,compare_flat_$*)
handoff-model-%:
	$(call layout,flow/view_compare.tcl,compare_model_$*)
handoff-clocks-%:
	$(call layout,flow/port_clocks.tcl,clocks_$*)

# the abstract against the GDS and the DEF that it was written from
CHECK_ABSTRACT = $(PYTHON_EXE) scripts/check_abstract.py --gds $(HANDOFF_DIR)/xcm.gds --def $(FLOW_DIR)/7_final.def \
  --layers $(LAYER_MAP) --tech-lef $(TECH_LEF)
check-abstract:
	$(CHECK_ABSTRACT) --lef $(HANDOFF_DIR)/xcm.lef

# The same check on a copy of the abstract whose first header pin is moved one met3 track north must name that
# pin, and not stop short of it.
check-abstract-bad:
	mkdir -p $(HANDOFF_WORK)
	python3 scripts/shift_pin.py --lef $(HANDOFF_DIR)/xcm.lef --pin hdr_rx0_valid --dy 0.68 \
	  --out $(HANDOFF_WORK)/shifted_pin.lef
	$(CHECK_ABSTRACT) --lef $(HANDOFF_WORK)/shifted_pin.lef > $(HANDOFF_WORK)/shifted_pin.txt; test $$? -eq 1
	grep -q "^FAIL pin hdr_rx0_valid: met3 .* of the abstract is not in the GDS" $(HANDOFF_WORK)/shifted_pin.txt
	grep -q "^FAIL pin hdr_rx0_valid: met3 .* of the DEF is not in the abstract" $(HANDOFF_WORK)/shifted_pin.txt
	test "$$(grep -c '^FAIL' $(HANDOFF_WORK)/shifted_pin.txt)" -eq 4
	@echo "check_abstract fails the shifted pin: $$(grep -c '^FAIL' $(HANDOFF_WORK)/shifted_pin.txt) failures"

# The measurements behind the flow's hold and slew margins (flow/settings.tcl): clock arrivals and hold slacks of
# the tree stage against the routed layout with a sign-off run's parasitics (MARGIN_PARASITICS) and with the flow's
# own, the hold buffer chains, and both extractions' capacitance by routed length.
MARGIN_DIR := build/margins
MARGIN_PARASITICS ?= $(SIGNOFF_OUT)/parasitics
$(MARGIN_DIR)/tree.txt: export MEASURE_DB = $(FLOW_DIR)/5_cts.odb
$(MARGIN_DIR)/tree.txt: export MEASURE_OUT = $(MARGIN_DIR)/tree.txt
$(MARGIN_DIR)/signoff.txt: export MEASURE_DB = $(FLOW_DIR)/7_final.odb
$(MARGIN_DIR)/signoff.txt: export MEASURE_OUT = $(MARGIN_DIR)/signoff.txt
$(MARGIN_DIR)/signoff.txt: export MEASURE_SPEF_SLOW = $(MARGIN_PARASITICS)/ss_100C_1v60.spef
$(MARGIN_DIR)/signoff.txt: export MEASURE_SPEF_FAST = $(MARGIN_PARASITICS)/ff_n40C_1v95.spef
$(MARGIN_DIR)/signoff.txt: export MEASURE_NETS = $(MARGIN_DIR)/nets.txt
$(MARGIN_DIR)/signoff.txt: export MEASURE_HOLD_CHAINS = $(MARGIN_DIR)/hold_chains.txt
$(MARGIN_DIR)/flow.txt: export MEASURE_DB = $(FLOW_DIR)/7_final.odb
$(MARGIN_DIR)/flow.txt: export MEASURE_OUT = $(MARGIN_DIR)/flow.txt
$(MARGIN_DIR)/flow.txt: export MEASURE_SPEF_SLOW = $(FLOW_DIR)/7_final_slow.spef
$(MARGIN_DIR)/flow.txt: export MEASURE_SPEF_FAST = $(FLOW_DIR)/7_final_fast.spef
$(MARGIN_DIR)/tree.txt $(MARGIN_DIR)/signoff.txt $(MARGIN_DIR)/flow.txt: FORCE $(FLOW_DIR)/7_final.odb
	mkdir -p $(MARGIN_DIR)
	$(call layout,flow/measure.tcl,measure_$(basename $(@F)))
.PHONY: margins
margins: $(MARGIN_DIR)/tree.txt $(MARGIN_DIR)/signoff.txt $(MARGIN_DIR)/flow.txt
	python3 scripts/margins.py --tree $(MARGIN_DIR)/tree.txt --signoff $(MARGIN_DIR)/signoff.txt \
	  --flow $(MARGIN_DIR)/flow.txt --chains $(FLOW_DIR)/reports/scan_chains.txt \
	  --hold-chains $(MARGIN_DIR)/hold_chains.txt --nets $(MARGIN_DIR)/nets.txt \
	  --flow-spef $(FLOW_DIR)/7_final_slow.spef --signoff-spef $(MARGIN_PARASITICS)/ss_100C_1v60.spef \
	  | tee $(MARGIN_DIR)/margins.txt
