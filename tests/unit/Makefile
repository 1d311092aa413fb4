ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/unit
RTL := $(ROOT)/rtl
MODELS := $(ROOT)/tb/models
VERILATOR_FLAGS := --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style

HEAP_FILES := heap/heap_tb.sv $(addprefix $(RTL)/,xcm_timer_heap.sv xcm_heap_registers.sv xcm_op_queue.sv \
  xcm_timebase.sv xcm_sram.sv xcm_clock_gate.sv)
PIPE_FILES := pipe/xcm_context_pipe_tb.sv $(addprefix $(RTL)/,xcm_context_pipe.sv xcm_secded_encode.sv \
  xcm_secded_decode.sv xcm_result_queue.sv xcm_sram.sv xcm_clock_gate.sv)
CELL_MODELS := $(MODELS)/sky130_fd_sc_hd__sdlclkp_1.v $(MODELS)/sky130_sram_2kbyte_1rw1r_32x512_8.v \
  $(MODELS)/sky130_sram_1kbyte_1rw1r_32x256_8.v

.PHONY: all heap pipe frontend
all: heap pipe frontend

heap:
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --top-module heap_tb --Mdir $(BUILD)/heap $(HEAP_FILES) $(CELL_MODELS)
	$(BUILD)/heap/Vheap_tb | tee $(BUILD)/heap.log | tail -5
	grep -q "^BENCH PASS" $(BUILD)/heap.log

pipe:
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --top-module xcm_context_pipe_tb --Mdir $(BUILD)/pipe $(PIPE_FILES) $(CELL_MODELS)
	$(BUILD)/pipe/Vxcm_context_pipe_tb | tee $(BUILD)/pipe.log | tail -5
	grep -q "^BENCH PASS" $(BUILD)/pipe.log

frontend:
	$(MAKE) -C frontend
