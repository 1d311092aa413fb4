ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/frontend
RTL := $(ROOT)/rtl
VERILATOR_FLAGS := --binary --timing -j 2 -Wno-fatal --x-assign unique --x-initial unique

QUEUE_DEPTHS := 1 2 3 4

.PHONY: all queue apb top
all: queue apb top

queue: $(addprefix queue-,$(QUEUE_DEPTHS))

queue-%:
	verilator $(VERILATOR_FLAGS) --top-module queue_tb -GDEPTH=$* --Mdir $(BUILD)/queue_$* \
		queue_tb.sv $(RTL)/xcm_link_queue.sv $(RTL)/xcm_arbiter.sv
	$(BUILD)/queue_$*/Vqueue_tb +verilator+rand+reset+2 | tee $(BUILD)/queue_$*.log
	grep -q "UNIT PASS" $(BUILD)/queue_$*.log

apb:
	verilator $(VERILATOR_FLAGS) --top-module apb_tb --Mdir $(BUILD)/apb \
		apb_tb.sv $(RTL)/xcm_apb_bridge.sv $(RTL)/xcm_registers.sv $(RTL)/xcm_sync.sv $(RTL)/xcm_reset_sync.sv
	$(BUILD)/apb/Vapb_tb +verilator+rand+reset+2 | tee $(BUILD)/apb.log
	grep -q "UNIT PASS" $(BUILD)/apb.log

top:
	verilator $(VERILATOR_FLAGS) --top-module top_tb --Mdir $(BUILD)/top \
		top_tb.sv $(shell python3 $(ROOT)/scripts/sim_files.py --models)
	$(BUILD)/top/Vtop_tb +verilator+rand+reset+2 | tee $(BUILD)/top.log
	grep -q "UNIT PASS" $(BUILD)/top.log
