# Revision 3: the held heap error log, made in metal alone on release 2.0's routed layout. The RTL, model and bench
# changes are patches under eco/rev3/, applied to a copy of rtl/ and tb/ in $(REV3_SRC); rtl/ and tb/ stay
# release 2.0's.
REV3_DIR := build/rev3
REV3_SRC := $(REV3_DIR)/src
REV3_FLOW := $(REV3_DIR)/flow
REV3_PATCHES := eco/rev3/rtl.patch $(wildcard eco/rev3/model.patch eco/rev3/bench.patch)
REV3_PLUSARGS := $(wildcard eco/rev3/bench_runs.txt)
REV3_DESIGN := $(REV3_DIR)/design.json
REV3_CONFIG := signoff/xcm_rev3.toml
REV3_PREFIX := rev3_

$(REV3_DIR)/%.stamp: FORCE
	@mkdir -p $(@D)
	@$(call stamp,$@,$(STAMP_INPUTS))

# the patched copy and its design description
.PHONY: rev3-src
rev3-src: $(REV3_DESIGN)
$(REV3_DIR)/src.stamp: STAMP_INPUTS = $(DESIGN_JSON) $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.v) $(REV3_PATCHES) \
  $(REV3_PLUSARGS) scripts/patched_design.py
$(REV3_DESIGN): $(REV3_DIR)/src.stamp
	rm -rf $(REV3_SRC) && mkdir -p $(REV3_SRC)
	cp -r rtl tb $(REV3_SRC)/
	for patch in $(REV3_PATCHES); do patch --quiet --forward --batch -p1 -d $(REV3_SRC) < $$patch || exit 1; done
	python3 scripts/patched_design.py --design $(DESIGN_JSON) --src $(REV3_SRC) $(REV3_PLUSARGS:%=--plusargs %) --out $@

# The patch against release 2.0's routed netlist, by the general ECO flow on the patched copy's synthesis.
# The flag of a sift step with both children upset is the spare flip-flop nearest the heap's reported error.
REV3_REGISTERS := u_heap.heap_error_lost=spare_g47_dff0
# The overrun bit [30] stands about 1 mm from the rest of the log (it was a constant register in release 2.0, placed
# by the read path): its next state is built from two cones that do not read it, selected by its output beside it.
REV3_LOCAL_OUTPUTS := u_regs.heap_error_log[30]
REV3_MAKE = $(MAKE) --no-print-directory DESIGN_JSON=$(REV3_DESIGN) ECO_NAME=rev3 ECO_DIR=$(REV3_DIR) \
  ECO_BASE=$(FLOW_DIR) ECO_PREFIX=$(REV3_PREFIX) ECO_REGISTERS='$(REV3_REGISTERS)' \
  ECO_LOCAL_OUTPUTS='$(REV3_LOCAL_OUTPUTS)'
.PHONY: rev3-synth rev3-patch
rev3-synth: $(REV3_DESIGN)
	$(REV3_MAKE) eco-synth
rev3-patch: $(REV3_DESIGN) $(FLOW_DIR)/7_final.odb
	$(REV3_MAKE) eco-patch

# Revision 3's patch on release 2.0's spares: the decomposition, each spare's place and load distance, the spare
# flip-flop and its chain, the spares left and those left out, and the edit of the layout.
REV3_REACH := 500
# At most four cells of a group, and groups with over 3,000 um of wire in the 30 um square round them count 300 um
# farther, since the held-wire route could not close the changed nets round the register file's crowded groups.
REV3_PER_GROUP := 4
REV3_CROWDED := 3000
REV3_PENALTY := 300
# the longest-wire rule of the flow's repairs
REV3_LONGEST := $(shell sed -n 's/^set max_wire_length //p' flow/settings.tcl)
# A new load over 150 um from every pin of the net of release 2.0 that it reads is fed by a spare buffer beside those
# pins, so that the net's own driver, sized for its own loads, does not drive the new wire. A decomposition's further
# part counts as 100 um of wire, about a gate's delay at ss beside a drive-2 spare.
REV3_TAP_AT := 150
REV3_PART_COST := 100
SPARE_ASSIGN = python3 scripts/spare_assign.py --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) --reach $(REV3_REACH) \
  --per-group $(REV3_PER_GROUP) --crowded $(REV3_CROWDED) --penalty $(REV3_PENALTY) --prefix $(REV3_PREFIX) \
  --longest $(REV3_LONGEST) --tap-at $(REV3_TAP_AT) --part-cost $(REV3_PART_COST)
.PHONY: spare-map spare-map-bad
$(REV3_FLOW)/spare_edit.json: $(REV3_FLOW)/patch.json $(FLOW_DIR)/7_final.odb scripts/spare_assign.py scripts/spare_map.py \
  scripts/metal_edit.py scripts/metal_def.py eco/rev3/spares_left_out.txt
	mkdir -p $(REV3_FLOW)/reports
	$(SPARE_ASSIGN) --patch $(REV3_FLOW)/patch.json --def $(FLOW_DIR)/7_final.def \
	  --leave-out eco/rev3/spares_left_out.txt --chains $(FLOW_DIR)/reports/scan_chains.txt --edit $@.tmp > $(REV3_FLOW)/reports/spare_map.txt \
	  || { cat $(REV3_FLOW)/reports/spare_map.txt; exit 1; }
	mv $@.tmp $@
spare-map: $(REV3_FLOW)/spare_edit.json
	cat $(REV3_FLOW)/reports/spare_map.txt

# A repair round after the route, as a trial: the places on revision 3's routed wires over REV3_CUT_LENGTH um from
# their drivers or the last cut, and the assignment again with a spare buffer at each, for a further metal-only
# route (METAL_DIR=$(REV3_CUT_DIR)/flow METAL_EDIT=$(REV3_CUT_DIR)/flow/spare_edit.json). It is not part of the
# layout of record: in its trial the worst slack did not improve (run record "Release 2.1").
REV3_CUT_DIR := $(REV3_DIR)/cut_trial
REV3_CUT_LENGTH := 400
.PHONY: rev3-cut-trial
rev3-cut-trial:
	mkdir -p $(REV3_CUT_DIR)/flow/reports
	python3 scripts/metal_cuts.py --def $(REV3_FLOW)/7_final.def --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) \
	  --changed $(REV3_FLOW)/metal_route_changed.txt --length $(REV3_CUT_LENGTH) \
	  --report $(REV3_FLOW)/reports/spare_map.txt --out $(REV3_CUT_DIR)/cuts.json | tail -1
	$(SPARE_ASSIGN) --patch $(REV3_FLOW)/patch.json --def $(FLOW_DIR)/7_final.def \
	  --leave-out eco/rev3/spares_left_out.txt --chains $(FLOW_DIR)/reports/scan_chains.txt \
	  --cuts $(REV3_CUT_DIR)/cuts.json --edit $(REV3_CUT_DIR)/flow/spare_edit.json \
	  > $(REV3_CUT_DIR)/flow/reports/spare_map.txt || { cat $(REV3_CUT_DIR)/flow/reports/spare_map.txt; exit 1; }
	tail -1 $(REV3_CUT_DIR)/flow/reports/spare_map.txt

# A patch larger than the spares in reach must not fit, and a layout without spares has none to give.
# On the placement before routing, where the tie nets have no wires yet, the freeing of inputs is not checked.
spare-map-bad: $(FLOW_DIR)/5_cts.odb
	mkdir -p $(REV3_DIR)/spare_map_bad
	$(SPARE_ASSIGN) --patch tests/cases/spare_patch_large.json --def $(FLOW_DIR)/5_cts.def --unrouted \
	  --chains $(FLOW_DIR)/reports/scan_chains.txt --edit $(REV3_DIR)/spare_map_bad/edit.json \
	  > $(REV3_DIR)/spare_map_bad/large.txt; test $$? -eq 1
	grep -q "^SPARE ASSIGNMENT FAIL: .* patch cells find no spares within" $(REV3_DIR)/spare_map_bad/large.txt
	$(SPARE_ASSIGN) --patch tests/cases/spare_patch_large.json --def tests/cases/bad_floorplan.def --unrouted \
	  --chains $(FLOW_DIR)/reports/scan_chains.txt --edit $(REV3_DIR)/spare_map_bad/edit.json \
	  > $(REV3_DIR)/spare_map_bad/none.txt; test $$? -eq 1
	grep -q "^SPARE ASSIGNMENT FAIL: the layout has no spare groups" $(REV3_DIR)/spare_map_bad/none.txt
	@echo "spare_assign fails a patch larger than the spares in reach, and a layout without spares"

# Release 2.0's signed layout, held to its committed digests: the change is made only on that layout.
REV3_DIGESTS := signoff/release_2_0.digests
.PHONY: release-digests release-check release-check-bad
release-digests: $(FLOW_DIR)/7_final.gds
	$(PYTHON_EXE) scripts/layer_digests.py write --def $(FLOW_DIR)/7_final.def --gds $(FLOW_DIR)/7_final.gds \
	  --title "generated by scripts/layer_digests.py (make release-digests) from release 2.0's signed layout, commit 125d92f" \
	  --out $(REV3_DIGESTS)
release-check: $(FLOW_DIR)/7_final.gds
	$(PYTHON_EXE) scripts/layer_digests.py check --def $(FLOW_DIR)/7_final.def --gds $(FLOW_DIR)/7_final.gds \
	  --digests $(REV3_DIGESTS)

# A DEF with one cell moved by a site must fail the check.
release-check-bad: $(FLOW_DIR)/7_final.gds
	mkdir -p $(REV3_DIR)/check_bad
	python3 tests/cases/moved_cell.py --def $(FLOW_DIR)/7_final.def --cell spare_g05_inv0 \
	  --out $(REV3_DIR)/check_bad/moved.def
	! cmp -s $(FLOW_DIR)/7_final.def $(REV3_DIR)/check_bad/moved.def
	$(PYTHON_EXE) scripts/layer_digests.py check --def $(REV3_DIR)/check_bad/moved.def --gds $(FLOW_DIR)/7_final.gds \
	  --digests $(REV3_DIGESTS) > $(REV3_DIR)/check_bad/check.txt; test $$? -eq 1
	grep -q "^FAIL the DEF differs" $(REV3_DIR)/check_bad/check.txt
	@echo "the digest check fails a DEF with one cell moved"

# revision 3's layout, made only once release 2.0 is the signed one
.PHONY: rev3-layout rev3-masks rev3-masks-bad
REV3_METAL = $(MAKE) --no-print-directory METAL_BASE=$(FLOW_DIR) METAL_EDIT=$(REV3_FLOW)/spare_edit.json \
  METAL_DIR=$(REV3_FLOW) METAL_PENDING=signoff/pending
rev3-layout: $(FLOW_DIR)/7_final.gds
	$(MAKE) --no-print-directory release-check
	$(MAKE) --no-print-directory rev3-patch
	$(MAKE) --no-print-directory spare-map
	$(REV3_METAL) metal-gds

# the masks that the change costs, and a GDS with one cell moved, which must fail
rev3-masks:
	$(PYTHON_EXE) scripts/layer_digests.py compare --base $(FLOW_DIR)/7_final.gds --changed $(REV3_FLOW)/7_final.gds \
	  > $(REV3_FLOW)/reports/masks.txt || { cat $(REV3_FLOW)/reports/masks.txt; exit 1; }
	cat $(REV3_FLOW)/reports/masks.txt
rev3-masks-bad:
	mkdir -p $(REV3_DIR)/masks_bad
	$(PYTHON_EXE) tests/cases/moved_cell.py --gds $(FLOW_DIR)/7_final.gds --cell sky130_fd_sc_hd__inv_2 \
	  --out $(REV3_DIR)/masks_bad/moved.gds
	$(PYTHON_EXE) scripts/layer_digests.py compare --base $(FLOW_DIR)/7_final.gds \
	  --changed $(REV3_DIR)/masks_bad/moved.gds > $(REV3_DIR)/masks_bad/masks.txt; test $$? -eq 1
	grep -q "^MASKS FAIL" $(REV3_DIR)/masks_bad/masks.txt
	grep "outside mcon to met4" $(REV3_DIR)/masks_bad/masks.txt | head -3
	@echo "the mask comparison fails a GDS with one cell moved"

# revision 3's layout with the wires of the nets that its route made drawn over it
.PHONY: rev3-picture
rev3-picture: $(REV3_FLOW)/reports/7_final_change.png
$(REV3_FLOW)/reports/7_final_change.png: $(REV3_FLOW)/7_final.def scripts/layout_picture.py scripts/layout_maps.py
	python3 scripts/layout_picture.py --def $(REV3_FLOW)/7_final.def --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) \
	  --nets $(REV3_FLOW)/metal_route_changed.txt --out $@

# The li1 of each net that revision 3 changes differs from release 2.0's only by contacts inside the pins of its
# net, and sign-off's [frozen] except list names exactly those nets; a layout with a patched spare moved must fail.
.PHONY: rev3-contacts rev3-contacts-bad
rev3-contacts:
	python3 scripts/new_contacts.py --base $(FLOW_DIR)/7_final.def --changed $(REV3_FLOW)/7_final.def \
	  --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) --toml $(REV3_CONFIG) > $(REV3_FLOW)/reports/contacts.txt \
	  || { cat $(REV3_FLOW)/reports/contacts.txt; exit 1; }
	tail -1 $(REV3_FLOW)/reports/contacts.txt
rev3-contacts-bad:
	mkdir -p $(REV3_DIR)/contacts_bad
	python3 tests/cases/moved_cell.py --def $(REV3_FLOW)/7_final.def --sites 10 \
	  --cell $$(awk '$$1 ~ /^spare_g/ && $$3 ~ /^rev3_/ {print $$1; exit}' $(REV3_FLOW)/reports/spare_map.txt) \
	  --out $(REV3_DIR)/contacts_bad/moved.def
	python3 scripts/new_contacts.py --base $(FLOW_DIR)/7_final.def --changed $(REV3_DIR)/contacts_bad/moved.def \
	  --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) > $(REV3_DIR)/contacts_bad/contacts.txt; test $$? -eq 1
	grep -q "reaches li1 outside the pins of its net" $(REV3_DIR)/contacts_bad/contacts.txt
	@echo "the contact check fails a layout with a patched spare moved"

# Sign-off of revision 3, and the project's checks on its layout. The layout keeps release 2.0's floorplan, so the
# floorplan check reads release 2.0's netlist, with the spare pins of the edit held to it.
REV3_SIGNOFF_OUT ?= build/signoff/xcm_rev3
REV3_SCAN_DIR := $(REV3_DIR)/scan
REV3_XPROP_DIR := $(REV3_DIR)/xprop
.PHONY: rev3-signoff rev3-checks rev3-rule-report rev3-check-floorplan rev3-scan-sim rev3-xprop rev3-handoff
rev3-signoff:
	status=0; \
	signoff run $(REV3_CONFIG) -j $(THREADS) --out $(REV3_SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory rev3-checks || status=1; \
	$(MAKE) --no-print-directory rev3-handoff || status=1; \
	exit $$status
rev3-checks:
	status=0; \
	$(MAKE) --no-print-directory rev3-rule-report || status=1; \
	$(MAKE) --no-print-directory rev3-check-floorplan || status=1; \
	$(MAKE) --no-print-directory rev3-scan-sim || status=1; \
	$(MAKE) --no-print-directory rev3-xprop || status=1; \
	$(MAKE) --no-print-directory rev3-masks || status=1; \
	$(MAKE) --no-print-directory rev3-contacts || status=1; \
	exit $$status

rev3-rule-report:
	$(RULE_REPORT) --def $(REV3_FLOW)/7_final.def > $(REV3_FLOW)/reports/rule_report.txt \
	  || { cat $(REV3_FLOW)/reports/rule_report.txt; exit 1; }
	cat $(REV3_FLOW)/reports/rule_report.txt

rev3-check-floorplan:
	python3 scripts/check_floorplan.py --def $(REV3_FLOW)/7_final.def --netlist $(FLOW_DIR)/1_synth.v \
	  --settings flow/settings.tcl --rules $(FLOW_DIR)/rules.json --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) \
	  --used-spares $(REV3_FLOW)/spare_edit.json

rev3-scan-sim:
	$(MAKE) --no-print-directory scan-sim FLOW_DIR=$(REV3_FLOW) SCAN_STAGE=7_final SCAN_DIR=$(REV3_SCAN_DIR) \
	  KIT_DIR=$(KIT_DIR) -o $(REV3_FLOW)/7_final.odb

rev3-xprop: $(REV3_DESIGN)
	mkdir -p $(REV3_XPROP_DIR)
	python3 scripts/sim_files.py --models --design $(REV3_DESIGN) > $(REV3_XPROP_DIR)/files.f
	echo tests/xprop/xcm_xprop_tb.sv >> $(REV3_XPROP_DIR)/files.f
	$(call simulate,$(REV3_XPROP_DIR)/files.f,xcm_xprop_tb,1,,$(REV3_XPROP_DIR)/xprop.log)
	grep -q "XPROP PASS" $(REV3_XPROP_DIR)/xprop.log

# revision 3's hand-off views, by the same steps from its layout and its sign-off run's parasitics, and its
# abstract against release 2.0's
rev3-handoff:
	$(MAKE) --no-print-directory handoff-views FLOW_DIR=$(REV3_FLOW) KIT_DIR=$(KIT_DIR) HANDOFF_DIR=build/handoff-rev3 \
	  HANDOFF_WORK=build/handoff-work-rev3 HANDOFF_PARASITICS=$(REV3_SIGNOFF_OUT)/parasitics \
	  -o $(REV3_FLOW)/7_final.gds -o $(REV3_FLOW)/7_final.odb
	diff $(HANDOFF_DIR)/xcm.lef build/handoff-rev3/xcm.lef > $(REV3_DIR)/lef_difference.txt \
	  && echo "revision 3's abstract equals release 2.0's" \
	  || { echo "revision 3's abstract differs from release 2.0's:"; head -40 $(REV3_DIR)/lef_difference.txt; }

# the function checks of revision 3 that CI runs: lock, design and bench on the patched copy
.PHONY: rev3-ci-function
rev3-ci-function: $(REV3_DESIGN)
	signoff run $(REV3_CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff/rev3-ci-function
