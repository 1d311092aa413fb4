# scan shift through every chain
SCAN_DIR := build/scan
SCAN_STAGE ?= 4_place
SCAN_NETLIST = $(FLOW_DIR)/$(SCAN_STAGE).v
SCAN_REPORT = $(FLOW_DIR)/reports/scan_chains.txt
SCAN_BAD_CHAIN ?= 3
CELL_MODEL_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SCAN_MODELS = $(CELL_MODEL_DIR)/primitives.v $(CELL_MODEL_DIR)/sky130_fd_sc_hd.v $(SRAMS:%=tb/models/%.v)

# file list of one run: $(call scan_files,DIR,NETLIST)
# The flip-flops switch one nanosecond after their clock edge, so that the clock tree's buffers, which switch at
# once, cannot race the shift path.
define scan_files
	printf '%s\n' -DFUNCTIONAL '-DUNIT_DELAY=#1' -I$(1) $(SCAN_MODELS) $(2) tests/scan/xcm_scan_tb.sv > $(1)/files.f
endef

.PHONY: scan-sim scan-sim-bad
scan-sim: $(FLOW_DIR)/$(SCAN_STAGE).odb
	rm -rf $(SCAN_DIR)/$(SCAN_STAGE) && mkdir -p $(SCAN_DIR)/$(SCAN_STAGE)
	python3 scripts/scan_chains.py --report $(SCAN_REPORT) --netlist $(SCAN_NETLIST) \
	  --out $(SCAN_DIR)/$(SCAN_STAGE)/scan_chains.svh
	$(call scan_files,$(SCAN_DIR)/$(SCAN_STAGE),$(SCAN_NETLIST))
	$(call simulate,$(SCAN_DIR)/$(SCAN_STAGE)/files.f,xcm_scan_tb,1,,$(SCAN_DIR)/$(SCAN_STAGE)/scan.log)
	grep "^chain" $(SCAN_DIR)/$(SCAN_STAGE)/scan.log
	grep "^SCAN PASS" $(SCAN_DIR)/$(SCAN_STAGE)/scan.log

# The same run on a copy of the netlist whose chain SCAN_BAD_CHAIN is cut in the middle must fail on that chain
# alone.
scan-sim-bad: $(FLOW_DIR)/$(SCAN_STAGE).odb
	rm -rf $(SCAN_DIR)/bad && mkdir -p $(SCAN_DIR)/bad
	python3 scripts/break_chain.py --netlist $(SCAN_NETLIST) --report $(SCAN_REPORT) --chain $(SCAN_BAD_CHAIN) \
	  --out $(SCAN_DIR)/bad/netlist.v
	python3 scripts/scan_chains.py --report $(SCAN_REPORT) --netlist $(SCAN_DIR)/bad/netlist.v \
	  --out $(SCAN_DIR)/bad/scan_chains.svh
	$(call scan_files,$(SCAN_DIR)/bad,$(SCAN_DIR)/bad/netlist.v)
	$(call simulate_failing,$(SCAN_DIR)/bad/files.f,xcm_scan_tb,1,,$(SCAN_DIR)/bad/scan.log)
	grep "^chain" $(SCAN_DIR)/bad/scan.log
	grep -q "SCAN FAIL on chains" $(SCAN_DIR)/bad/scan.log
	test "$$(grep '^chain [0-9]* FAIL' $(SCAN_DIR)/bad/scan.log | cut -d' ' -f2)" = $(SCAN_BAD_CHAIN)
	@echo "the scan simulation fails the cut chain $(SCAN_BAD_CHAIN) and passes the others"
