# A functional change of the RTL made on a released routed layout. ECO_BASE is the flow folder of that release,
# built at its own commit, since the flow folder of the working tree follows the changed RTL.
ECO_NAME ?= change
ECO_BASE ?=
ECO_DIR ?= build/eco/$(ECO_NAME)
ECO_PREFIX ?= eco_$(ECO_NAME)_
# new registers that spare flip-flops of the release become, as NEW=SPARE
ECO_REGISTERS ?=
# registers far from the rest of their new logic, whose own outputs feed no new logic (eco_patch.py --local-output)
ECO_LOCAL_OUTPUTS ?=
ECO_FLOW := $(ECO_DIR)/flow
ECO_LAYOUT_SETUP := flow/setup.tcl flow/settings.tcl flow/arrangements.tcl $(ECO_FLOW)/rules.tcl constraints/func.sdc \
  $(MACRO_LIBS)

$(ECO_DIR)/%.stamp: FORCE
	@mkdir -p $(@D)
	@$(call stamp,$@,$(STAMP_INPUTS))

# the release's routed views
ECO_BASE_FILES := 7_final.odb 7_final.def 7_final.v rules.tcl rules.json reports/scan_chains.txt
.PHONY: eco-base
eco-base:
	@test -n "$(ECO_BASE)" || { echo "ECO_BASE names no released flow folder"; exit 1; }
	@for file in $(ECO_BASE_FILES); do \
	  test -f $(ECO_BASE)/$$file || { echo "$(ECO_BASE) has no $$file"; exit 1; }; \
	done

# synthesis of the working tree's RTL
$(ECO_FLOW)/1_synth.stamp: STAMP_INPUTS = $(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl constraints/func.sdc \
  $(MACRO_LIBS) --text $(TOP) $(RTL_INCLUDE) $(RTL_DEFINES) $(DONT_USE)
$(ECO_FLOW)/1_synth.stamp: $(MACRO_LIBS)
$(ECO_FLOW)/1_synth.v: $(ECO_FLOW)/1_synth.stamp
	@test -n "$(TOP)" || { echo "$(DESIGN_JSON) names no top"; exit 1; }
	$(call synthesize,$@,constraints/func.sdc,$(ECO_FLOW)/synth)

# The patch: the new netlist's cones of the changed registers, read into the release's routed netlist.
$(ECO_FLOW)/patch.stamp: STAMP_INPUTS = scripts/eco_patch.py $(ECO_FLOW)/1_synth.v $(ECO_BASE)/7_final.v \
  $(ECO_BASE)/7_final.def $(SLOW_LIB) $(MACRO_LIBS) --text $(ECO_PREFIX) $(ECO_REGISTERS) $(ECO_LOCAL_OUTPUTS)
$(ECO_FLOW)/patch.stamp: eco-base $(ECO_FLOW)/1_synth.v
$(ECO_FLOW)/patch.json: $(ECO_FLOW)/patch.stamp
	set -o pipefail; python3 scripts/eco_patch.py --routed $(ECO_BASE)/7_final.v --placed $(ECO_BASE)/7_final.def \
	  --new $(ECO_FLOW)/1_synth.v --liberty $(SLOW_LIB) $(MACRO_LIBS) --prefix $(ECO_PREFIX) --inserted 'scan_out*' \
	  $(ECO_REGISTERS:%=--register '%') $(ECO_LOCAL_OUTPUTS:%=--local-output '%') \
	  --out $@.tmp --tcl $(ECO_FLOW)/patch.tcl \
	  | tee $(ECO_FLOW)/patch.txt
	mv $@.tmp $@

# the layout rules and the chains are those of the release
$(ECO_FLOW)/rules.stamp: STAMP_INPUTS = $(ECO_BASE)/rules.tcl $(ECO_BASE)/rules.json $(ECO_BASE)/reports/scan_chains.txt
$(ECO_FLOW)/rules.stamp: eco-base
$(ECO_FLOW)/rules.tcl: $(ECO_FLOW)/rules.stamp
	mkdir -p $(ECO_FLOW)/reports
	cp $(ECO_BASE)/rules.tcl $(ECO_BASE)/rules.json $(ECO_FLOW)/
	cp $(ECO_BASE)/reports/scan_chains.txt $(ECO_FLOW)/reports/

# The patch on the release's routed database: the changed cones go into fill sites with every start cell in place,
# and the changed nets are routed again. The repair margins are release 1.3's. On release 1.2's layout the flow's
# extraction read hold slack up to 0.064 ns above sign-off's and up to 17% less capacitance on long nets, and after
# release 1.3's change it read setup on the read-data path 0.15 ns above sign-off's.
ECO_HOLD_MARGIN ?= 0.07
ECO_SLEW_MARGIN ?= 15
ECO_SETUP_MARGIN ?= 0.2
$(ECO_FLOW)/eco_place.stamp: STAMP_INPUTS = $(ECO_LAYOUT_SETUP) flow/eco_place.tcl flow/eco_steps.tcl \
  tools/layout_hooks.tcl $(ECO_BASE)/7_final.odb $(ECO_FLOW)/patch.json $(ECO_BASE)/reports/6_route_congestion.rpt \
  --text $(ECO_PREFIX)
$(ECO_FLOW)/eco_place.stamp: eco-base $(ECO_FLOW)/patch.json $(ECO_FLOW)/rules.tcl
$(ECO_FLOW)/eco_place.odb: export ECO_START = $(ECO_BASE)/7_final.odb
$(ECO_FLOW)/eco_place.odb: export ECO_PATCH = $(ECO_FLOW)/patch.tcl
$(ECO_FLOW)/eco_place.odb: export ECO_CONGESTION = $(ECO_BASE)/reports/6_route_congestion.rpt
$(ECO_FLOW)/eco_place.odb: export ECO_PREFIX := $(ECO_PREFIX)
$(ECO_FLOW)/eco_place.odb: $(ECO_FLOW)/eco_place.stamp
	$(call layout_in,$(ECO_FLOW),flow/eco_place.tcl,eco_place)

$(ECO_FLOW)/7_final.stamp: STAMP_INPUTS = $(ECO_LAYOUT_SETUP) flow/eco_repair.tcl flow/eco_steps.tcl \
  tools/layout_hooks.tcl $(ECO_FLOW)/eco_place.odb $(ECO_BASE)/reports/6_route_congestion.rpt \
  --text $(ECO_PREFIX) $(ECO_HOLD_MARGIN) $(ECO_SLEW_MARGIN) $(ECO_SETUP_MARGIN)
$(ECO_FLOW)/7_final.stamp: $(ECO_FLOW)/eco_place.odb
$(ECO_FLOW)/7_final.odb: export ECO_CONGESTION = $(ECO_BASE)/reports/6_route_congestion.rpt
$(ECO_FLOW)/7_final.odb: export ECO_PREFIX := $(ECO_PREFIX)
$(ECO_FLOW)/7_final.odb: export ECO_HOLD_MARGIN := $(ECO_HOLD_MARGIN)
$(ECO_FLOW)/7_final.odb: export ECO_SETUP_MARGIN := $(ECO_SETUP_MARGIN)
$(ECO_FLOW)/7_final.odb: export ECO_SLEW_MARGIN := $(ECO_SLEW_MARGIN)
$(ECO_FLOW)/7_final.odb: $(ECO_FLOW)/7_final.stamp
	$(call layout_in,$(ECO_FLOW),flow/eco_repair.tcl,eco_repair)

$(ECO_FLOW)/7_final.gds: $(ECO_FLOW)/7_final.odb scripts/def_to_gds.py
	$(PYTHON_EXE) scripts/def_to_gds.py --def $(ECO_FLOW)/7_final.def --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) \
	  --gds $(CELL_GDS) $(SRAM_GDS) --layers $(PLATFORM)/sky130hd.lyt --top $(TOP) --out $@.tmp \
	  --picture $(ECO_FLOW)/reports/7_final.png --colors $(PLATFORM)/sky130hd.lyp
	mv $@.tmp $@

.PHONY: eco-synth eco-patch eco-layout eco-gds
eco-synth: $(ECO_FLOW)/1_synth.v
eco-patch: $(ECO_FLOW)/patch.json
eco-layout: $(ECO_FLOW)/7_final.odb
eco-gds: $(ECO_FLOW)/7_final.gds

# The patch of a netlist whose changed register reads a register that the routed netlist lacks must be refused.
ECO_BAD_DIR := $(ECO_DIR)/patch_bad
.PHONY: eco-patch-bad
eco-patch-bad:
	mkdir -p $(ECO_BAD_DIR)
	python3 scripts/eco_patch.py --routed tests/cases/eco_routed.v --new tests/cases/eco_new.v --liberty $(SLOW_LIB) \
	  --prefix eco_ --out $(ECO_BAD_DIR)/patch.json --tcl $(ECO_BAD_DIR)/patch.tcl \
	  > $(ECO_BAD_DIR)/patch.txt 2>&1; test $$? -eq 1
	grep -q "a changed cone reads r2.* which the routed netlist lacks" $(ECO_BAD_DIR)/patch.txt
	@echo "eco_patch refuses a cone that reads a register the routed netlist lacks"
