# A change made in metal alone on a released routed layout: spare cells are reconnected by an edit file, and only
# mcon, met1 to met4 and the vias between them change. METAL_BASE is the release's flow folder.
METAL_NAME ?= small
METAL_BASE ?= $(FLOW_DIR)
METAL_EDIT ?= tests/cases/metal_edit_small.json
METAL_DIR ?= build/metal/$(METAL_NAME)
METAL_LEFS = $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)
METAL_SCRIPTS := scripts/metal_def.py scripts/metal_edit.py scripts/metal_splice.py scripts/metal_release.py
# rounds in which held nets beside the router's last violations are released
METAL_RELEASE_ROUNDS ?= 5
# changed nets that fail the antenna check are routed again under these top layers in turn
METAL_ANTENNA_LAYERS ?= met3 met2
# smallest span in um for the length check of a changed net
METAL_SPAN_FLOOR ?= 10
# open rows of the length check (metal:wire_span:NET), if any
METAL_PENDING ?=

$(METAL_DIR)/%.stamp: FORCE
	@mkdir -p $(@D)
	@$(call stamp,$@,$(STAMP_INPUTS))

.PHONY: metal-base
metal-base:
	@for file in 7_final.def 7_final.odb 7_final.v; do \
	  test -f $(METAL_BASE)/$$file || { echo "$(METAL_BASE) has no $$file"; exit 1; }; \
	done
	@test -f "$(METAL_EDIT)" || { echo "edit file $(METAL_EDIT) is missing"; exit 1; }

# the edited DEF, and the held DEF in which only the changed nets are left to route
$(METAL_DIR)/metal_edit.stamp: STAMP_INPUTS = $(METAL_SCRIPTS) $(METAL_BASE)/7_final.def $(METAL_EDIT) $(METAL_LEFS)
$(METAL_DIR)/metal_edit.stamp: metal-base $(MACRO_LEFS)
$(METAL_DIR)/metal_edit.def: $(METAL_DIR)/metal_edit.stamp
	set -o pipefail; python3 scripts/metal_edit.py --def $(METAL_BASE)/7_final.def --edit $(METAL_EDIT) \
	  --lef $(METAL_LEFS) --out $@.tmp --held $(METAL_DIR)/metal_held.def --report $(METAL_DIR)/metal_edit.json \
	  --changed-list $(METAL_DIR)/metal_changed.txt | tee $(METAL_DIR)/metal_edit.txt
	mv $@.tmp $@

# the changed nets routed on met1 to met4 around the held wires
$(METAL_DIR)/metal_route.stamp: STAMP_INPUTS = flow/metal_route.tcl flow/settings.tcl tools/layout_hooks.tcl \
  scripts/metal_def.py scripts/metal_edit.py scripts/metal_release.py $(METAL_BASE)/7_final.def $(METAL_EDIT) \
  $(METAL_LEFS) --text $(METAL_RELEASE_ROUNDS)
$(METAL_DIR)/metal_route.stamp: $(METAL_DIR)/metal_edit.def
# Where the router leaves violations, the held nets beside them are released and routed again with the changed
# nets, in at most METAL_RELEASE_ROUNDS rounds; the route fails if violations remain. Short nets go first, since a
# long net released into a crowded stretch comes back with a detour, and longer ones only where no short one lies;
# where only changed nets meet, the held nets within 3 um make room.
# The loop keeps its own edit with the released nets (metal_route_edit.*), from which the splice works.
$(METAL_DIR)/metal_route.def: export METAL_HELD = $(METAL_DIR)/metal_route_held.def
$(METAL_DIR)/metal_route.def: $(METAL_DIR)/metal_route.stamp
	rm -f $(METAL_DIR)/metal_released.txt $(METAL_DIR)/metal_release_*.txt && touch $(METAL_DIR)/metal_released.txt
	python3 scripts/metal_edit.py --def $(METAL_BASE)/7_final.def --edit $(METAL_EDIT) --lef $(METAL_LEFS) \
	  --out $(METAL_DIR)/metal_route_edit.def --held $(METAL_DIR)/metal_route_held.def \
	  --report $(METAL_DIR)/metal_route_edit.json --changed-list $(METAL_DIR)/metal_route_changed.txt > /dev/null
	for round in $$(seq 0 $(METAL_RELEASE_ROUNDS)); do \
	  $(MAKE) --no-print-directory metal-route-once || exit 1; \
	  grep -q "^detailed route: 0 violations" $(METAL_DIR)/logs/metal_route.log && break; \
	  test $$round -lt $(METAL_RELEASE_ROUNDS) || { echo "violations remain after $$round rounds of release"; exit 1; }; \
	  for reach in "1 200" "1 400" "1 800" "3 200" "3 400"; do \
	    set -- $$reach; \
	    python3 scripts/metal_release.py --def $(METAL_DIR)/metal_route_edit.def --lef $(METAL_LEFS) \
	      --margin $$1 --longest $$2 --violations $(METAL_DIR)/reports/metal_route_drc.rpt \
	      --changed $(METAL_DIR)/metal_route_changed.txt \
	      > $(METAL_DIR)/metal_release_$$round.txt || exit 1; \
	    test -s $(METAL_DIR)/metal_release_$$round.txt && break; \
	  done; \
	  test -s $(METAL_DIR)/metal_release_$$round.txt || { echo "no held net lies at the violations"; exit 1; }; \
	  echo "round $$round releases: $$(tr '\n' ' ' < $(METAL_DIR)/metal_release_$$round.txt)"; \
	  cat $(METAL_DIR)/metal_release_$$round.txt >> $(METAL_DIR)/metal_released.txt; \
	  python3 scripts/metal_edit.py --def $(METAL_BASE)/7_final.def --edit $(METAL_EDIT) \
	    --reroute $$(cat $(METAL_DIR)/metal_released.txt) --lef $(METAL_LEFS) --out $(METAL_DIR)/metal_route_edit.def \
	    --held $(METAL_DIR)/metal_route_held.def --report $(METAL_DIR)/metal_route_edit.json \
	    --changed-list $(METAL_DIR)/metal_route_changed.txt > $(METAL_DIR)/metal_edit_$$round.txt || exit 1; \
	done
	grep "detailed route:" $(METAL_DIR)/logs/metal_route.log

.PHONY: metal-route-once
metal-route-once: export METAL_HELD = $(METAL_DIR)/metal_route_held.def
metal-route-once:
	$(call layout_in,$(METAL_DIR),flow/metal_route.tcl,metal_route)

# the routed nets spliced into the edited DEF, and the patched DEF checked against the release's
$(METAL_DIR)/metal_splice.stamp: STAMP_INPUTS = $(METAL_SCRIPTS) $(METAL_PENDING) $(METAL_BASE)/7_final.def \
  $(METAL_DIR)/metal_route_edit.def $(METAL_DIR)/metal_route.def $(METAL_LEFS) --text $(METAL_SPAN_FLOOR)
$(METAL_DIR)/metal_splice.stamp: $(METAL_DIR)/metal_route.def
$(METAL_DIR)/metal_splice.def: $(METAL_DIR)/metal_splice.stamp
	set -o pipefail; python3 scripts/metal_splice.py --base $(METAL_BASE)/7_final.def \
	  --edit-report $(METAL_DIR)/metal_route_edit.json --edited $(METAL_DIR)/metal_route_edit.def \
	  --routed $(METAL_DIR)/metal_route.def --lef $(METAL_LEFS) --floor $(METAL_SPAN_FLOOR) \
	  $(METAL_PENDING:%=--pending %) --out $@.tmp \
	  --summary $(METAL_DIR)/metal_splice.json | tee $(METAL_DIR)/metal_splice.txt
	mv $@.tmp $@

# Antennas of the changed nets, mended by a lower top layer, since a change in metal alone adds no diode. Each
# round checks the last patched DEF and routes the failing nets again under the next layer.
$(METAL_DIR)/metal_antenna.stamp: STAMP_INPUTS = $(METAL_SCRIPTS) flow/metal_antenna.tcl flow/metal_route.tcl \
  $(METAL_DIR)/metal_splice.def --text $(METAL_ANTENNA_LAYERS)
$(METAL_DIR)/metal_antenna.stamp: $(METAL_DIR)/metal_splice.def
$(METAL_DIR)/metal_antenna.def: $(METAL_DIR)/metal_antenna.stamp
	rm -f $(METAL_DIR)/reports/metal_antenna*.txt $(METAL_DIR)/metal_antenna_*.def
	cp $(METAL_DIR)/metal_splice.def $(METAL_DIR)/metal_antenna_0.def
	round=0; for layer in $(METAL_ANTENNA_LAYERS) none; do \
	  $(MAKE) --no-print-directory metal-antenna-check METAL_ROUND=$$round || exit 1; \
	  failing=$(METAL_DIR)/reports/metal_antenna_$$round.txt; \
	  test -s $$failing || break; \
	  echo "round $$round, top layer $$layer: $$(tr '\n' ' ' < $$failing)" >> $(METAL_DIR)/reports/metal_antenna.txt; \
	  test $$layer != none || { echo "antenna faults remain on: $$(cat $$failing)"; exit 1; }; \
	  $(MAKE) --no-print-directory metal-antenna-round METAL_ROUND=$$round METAL_ROUND_LAYER=$$layer || exit 1; \
	  round=$$((round + 1)); \
	done; cp $(METAL_DIR)/metal_antenna_$$round.def $@
	touch $(METAL_DIR)/reports/metal_antenna.txt
	@echo "changed nets routed again for antennas:"; cat $(METAL_DIR)/reports/metal_antenna.txt

METAL_ROUND ?= 0
METAL_NEXT_ROUND = $(shell expr $(METAL_ROUND) + 1)
.PHONY: metal-antenna-check metal-antenna-round
metal-antenna-check: export METAL_CHECK_DEF = $(METAL_DIR)/metal_antenna_$(METAL_ROUND).def
metal-antenna-check: export METAL_NETS = $(METAL_DIR)/metal_route_changed.txt
metal-antenna-check:
	$(call layout_in,$(METAL_DIR),flow/metal_antenna.tcl,metal_antenna_$(METAL_ROUND))

metal-antenna-round: export METAL_HELD = $(METAL_DIR)/metal_antenna_$(METAL_ROUND)_held.def
metal-antenna-round: export METAL_TOP_LAYER = $(METAL_ROUND_LAYER)
metal-antenna-round:
	python3 scripts/metal_edit.py --def $(METAL_DIR)/metal_antenna_$(METAL_ROUND).def \
	  --reroute $$(cat $(METAL_DIR)/reports/metal_antenna_$(METAL_ROUND).txt) --lef $(METAL_LEFS) \
	  --out $(METAL_DIR)/metal_antenna_$(METAL_ROUND)_edit.def --held $(METAL_HELD) \
	  --report $(METAL_DIR)/metal_antenna_$(METAL_ROUND)_edit.json
	$(call layout_in,$(METAL_DIR),flow/metal_route.tcl,metal_route_antenna_$(METAL_ROUND))
	python3 scripts/metal_splice.py --base $(METAL_BASE)/7_final.def --edit-report $(METAL_DIR)/metal_route_edit.json \
	  --edited $(METAL_DIR)/metal_antenna_$(METAL_ROUND)_edit.def \
	  --routed $(METAL_DIR)/metal_route_antenna_$(METAL_ROUND).def \
	  --nets $$(cat $(METAL_DIR)/reports/metal_antenna_$(METAL_ROUND).txt) --lef $(METAL_LEFS) \
	  --floor $(METAL_SPAN_FLOOR) $(METAL_PENDING:%=--pending %) --out $(METAL_DIR)/metal_antenna_$(METAL_NEXT_ROUND).def \
	  --summary $(METAL_DIR)/metal_antenna_$(METAL_NEXT_ROUND).json

.PHONY: metal-edit metal-route metal-splice metal-antenna metal
metal-edit: $(METAL_DIR)/metal_edit.def
metal-route: $(METAL_DIR)/metal_route.def
metal-splice: $(METAL_DIR)/metal_splice.def
metal-antenna: $(METAL_DIR)/metal_antenna.def
metal: metal-antenna

# An edit that gives a spare buffer's input to a clock leaf must be refused.
METAL_BAD_DIR := build/metal/edit_bad
.PHONY: metal-edit-bad
metal-edit-bad: $(MACRO_LEFS)
	mkdir -p $(METAL_BAD_DIR)
	python3 scripts/metal_edit.py --def $(FLOW_DIR)/7_final.def --edit tests/cases/metal_edit_clock.json \
	  --lef $(METAL_LEFS) --out $(METAL_BAD_DIR)/metal_edit.def --held $(METAL_BAD_DIR)/metal_held.def \
	  --report $(METAL_BAD_DIR)/metal_edit.json > $(METAL_BAD_DIR)/metal_edit.txt 2>&1; test $$? -eq 1
	grep -q "clock net clknet_clk_leaf_61 would gain a pin" $(METAL_BAD_DIR)/metal_edit.txt
	@echo "metal_edit refuses a spare input on a clock net"

# The patched layout as the release's final stage: its database and netlist, and timing on its extracted routes.
# Where the flow's timing misses, the repair may only use spare buffers and delay cells, by a further edit.
$(METAL_DIR)/7_final.stamp: STAMP_INPUTS = $(LAYOUT_SETUP) flow/metal_final.tcl $(METAL_DIR)/metal_antenna.def
$(METAL_DIR)/7_final.stamp: $(METAL_DIR)/metal_antenna.def $(METAL_DIR)/rules.tcl
$(METAL_DIR)/7_final.odb: export METAL_CHANGED = $(METAL_DIR)/metal_route_changed.txt
$(METAL_DIR)/7_final.odb: $(METAL_DIR)/7_final.stamp
	cp $(METAL_DIR)/metal_antenna.def $(METAL_DIR)/7_final.def
	$(call layout_in,$(METAL_DIR),flow/metal_final.tcl,metal_final)
	grep -A3 "^worst slack\|^tns\|max slew\|max cap" $(METAL_DIR)/logs/metal_final.log | head -20 || true

$(METAL_DIR)/rules.tcl: $(METAL_BASE)/rules.tcl
	mkdir -p $(METAL_DIR)/reports
	cp $(METAL_BASE)/rules.tcl $(METAL_BASE)/rules.json $(METAL_DIR)/
	cp $(METAL_BASE)/reports/scan_chains.txt $(METAL_DIR)/reports/

$(METAL_DIR)/7_final.gds: $(METAL_DIR)/7_final.odb scripts/def_to_gds.py
	$(PYTHON_EXE) scripts/def_to_gds.py --def $(METAL_DIR)/7_final.def --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) \
	  --gds $(CELL_GDS) $(SRAM_GDS) --layers $(PLATFORM)/sky130hd.lyt --top $(TOP) --out $@.tmp \
	  --picture $(METAL_DIR)/reports/7_final.png --colors $(PLATFORM)/sky130hd.lyp
	mv $@.tmp $@

.PHONY: metal-final metal-gds
metal-final: $(METAL_DIR)/7_final.odb
metal-gds: $(METAL_DIR)/7_final.gds
