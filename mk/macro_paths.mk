# SRAM derates against the kit's characterized views
MACRO_PATHS_DIR ?= build/macro_paths
SRAM_KIT_VIEWS = $(wildcard $(SRAM_DIR)/lib/sram_1rw1r_32_256_8_sky130_*.lib)
SRAM_MARGIN = python3 scripts/sram_margin.py --cell-typical $(CELL_LIBS)/sky130_fd_sc_hd__tt_025C_1v80.lib \
  --cell-slow $(SLOW_LIB) --cell-fast $(FAST_LIB) --cell-hot $(CELL_LIBS)/sky130_fd_sc_hd__tt_100C_1v80.lib \
  --kit-views $(SRAM_KIT_VIEWS) --macros $(SRAMS:%=$(SRAM_DIR)/lib/%_TT_1p8V_25C.lib)

.PHONY: sram-margin sram-margin-bad
sram-margin:
	mkdir -p $(MACRO_PATHS_DIR)
	$(SRAM_MARGIN) --sdc constraints/func.sdc constraints/shift.sdc > $(MACRO_PATHS_DIR)/sram_margin.txt \
	  || { cat $(MACRO_PATHS_DIR)/sram_margin.txt; exit 1; }
	cat $(MACRO_PATHS_DIR)/sram_margin.txt

# The same check must fail on two copies of the functional constraints: one with the old late derate of 1.10 on
# the SRAMs, and one whose uncertainty on the SRAMs' clock pins gives -hold alone.
SRAM_MARGIN_BAD_DIR := $(MACRO_PATHS_DIR)/margin_bad
sram-margin-bad:
	rm -rf $(SRAM_MARGIN_BAD_DIR) && mkdir -p $(SRAM_MARGIN_BAD_DIR)
	sed 's/^set_timing_derate -late [0-9.]* \(.*sky130_sram_\)/set_timing_derate -late 1.10 \1/' constraints/func.sdc \
	  > $(SRAM_MARGIN_BAD_DIR)/func.sdc
	grep -q "^set_timing_derate -late 1.10 .*sky130_sram_" $(SRAM_MARGIN_BAD_DIR)/func.sdc
	$(SRAM_MARGIN) --sdc $(SRAM_MARGIN_BAD_DIR)/func.sdc > $(SRAM_MARGIN_BAD_DIR)/sram_margin.txt; test $$? -eq 1
	grep -q "^FAIL .* late cell_delay 1.10 below" $(SRAM_MARGIN_BAD_DIR)/sram_margin.txt
	grep -q "^SRAM MARGIN FAIL" $(SRAM_MARGIN_BAD_DIR)/sram_margin.txt
	@echo "sram_margin fails the short late derate: $$(grep -c '^FAIL' $(SRAM_MARGIN_BAD_DIR)/sram_margin.txt) failures"
	grep -v '^set_clock_uncertainty -setup .*\[get_pins .*u_macro' constraints/func.sdc \
	  > $(SRAM_MARGIN_BAD_DIR)/hold_alone.sdc
	grep -q "^set_clock_uncertainty -hold [0-9.]* \[get_pins .*u_macro" $(SRAM_MARGIN_BAD_DIR)/hold_alone.sdc
	$(SRAM_MARGIN) --sdc $(SRAM_MARGIN_BAD_DIR)/hold_alone.sdc > $(SRAM_MARGIN_BAD_DIR)/hold_alone.txt; test $$? -eq 1
	grep -q "^FAIL .* gives -setup nowhere, only -hold" $(SRAM_MARGIN_BAD_DIR)/hold_alone.txt
	grep -q "^SRAM MARGIN FAIL: 1 failures" $(SRAM_MARGIN_BAD_DIR)/hold_alone.txt
	@echo "sram_margin fails the clock pins' hold uncertainty alone: $$(grep '^FAIL' $(SRAM_MARGIN_BAD_DIR)/hold_alone.txt)"

# Slack of the paths from and to the SRAMs, apart from the rest, on a routed database with the parasitics of each
# corner, one mode and one corner a session.
MACRO_PATHS_DB ?= $(FLOW_DIR)/7_final.odb
MACRO_PATHS_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
MACRO_PATHS_SDC_DIR ?= constraints
MACRO_PATHS_MODES ?= func shift
MACRO_PATHS_CORNERS ?= ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
MACRO_PATHS_REPORTS = $(foreach mode,$(MACRO_PATHS_MODES),$(MACRO_PATHS_CORNERS:%=$(MACRO_PATHS_DIR)/$(mode)-%.txt))

$(MACRO_PATHS_DIR)/%.txt: export MACRO_PATHS_MODE = $(firstword $(subst -, ,$*))
$(MACRO_PATHS_DIR)/%.txt: export MACRO_PATHS_CORNER = $(lastword $(subst -, ,$*))
$(MACRO_PATHS_DIR)/%.txt: export MACRO_PATHS_SDC = $(MACRO_PATHS_SDC_DIR)/$(MACRO_PATHS_MODE).sdc
$(MACRO_PATHS_DIR)/%.txt: export MACRO_PATHS_SPEF = $(MACRO_PATHS_SPEF_DIR)/$(MACRO_PATHS_CORNER).spef
$(MACRO_PATHS_DIR)/%.txt: export MACRO_PATHS_LIBERTY = $(CELL_LIBS)/sky130_fd_sc_hd__$(MACRO_PATHS_CORNER).lib
$(MACRO_PATHS_DIR)/%.txt: export MACRO_PATHS_OUT = $@
$(MACRO_PATHS_DIR)/%.txt: export MACRO_PATHS_DB := $(MACRO_PATHS_DB)
$(MACRO_PATHS_DIR)/%.txt: FORCE
	test -f $(MACRO_PATHS_DB) || { echo "no routed database $(MACRO_PATHS_DB)"; exit 1; }
	test -f $(MACRO_PATHS_SPEF) || { echo "no parasitics $(MACRO_PATHS_SPEF)"; exit 1; }
	$(call layout_in,$(MACRO_PATHS_DIR),flow/macro_paths.tcl,$*)

# Setup has its target at ss_100C_1v60, hold at every corner.
.PHONY: macro-paths macro-paths-bad
macro-paths: $(MACRO_PATHS_REPORTS)
	python3 scripts/macro_paths.py --dir $(MACRO_PATHS_DIR) --modes $(MACRO_PATHS_MODES) \
	  --corners $(MACRO_PATHS_CORNERS) --setup-corners ss_100C_1v60 \
	  --hold-corners ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95 > $(MACRO_PATHS_DIR)/summary.txt \
	  || { cat $(MACRO_PATHS_DIR)/summary.txt; exit 1; }
	cat $(MACRO_PATHS_DIR)/summary.txt

# The same report, in the func mode at ss_100C_1v60, with the SRAMs' late derate at the 100 C view's face value
# (17.12, see make sram-margin) must fail on the paths that start at the macros.
MACRO_PATHS_BAD_DIR := $(MACRO_PATHS_DIR)/bad
macro-paths-bad:
	rm -rf $(MACRO_PATHS_BAD_DIR) && mkdir -p $(MACRO_PATHS_BAD_DIR)
	sed 's/^set_timing_derate -late [0-9.]* \(.*sky130_sram_\)/set_timing_derate -late 17.12 \1/' constraints/func.sdc \
	  > $(MACRO_PATHS_BAD_DIR)/func.sdc
	grep -q "^set_timing_derate -late 17.12 .*sky130_sram_" $(MACRO_PATHS_BAD_DIR)/func.sdc
	$(MAKE) --no-print-directory macro-paths MACRO_PATHS_DIR=$(MACRO_PATHS_BAD_DIR) \
	  MACRO_PATHS_SDC_DIR=$(MACRO_PATHS_BAD_DIR) MACRO_PATHS_MODES=func MACRO_PATHS_CORNERS=ss_100C_1v60 \
	  > $(MACRO_PATHS_BAD_DIR)/macro_paths.log 2>&1; test $$? -ne 0
	grep -q "^FAIL func ss_100C_1v60 setup from_macro -[0-9.]* ns" $(MACRO_PATHS_BAD_DIR)/summary.txt
	grep -q "^MACRO PATHS FAIL" $(MACRO_PATHS_BAD_DIR)/summary.txt
	@echo "macro_paths fails the paths from the SRAMs: $$(grep '^FAIL' $(MACRO_PATHS_BAD_DIR)/summary.txt)"
