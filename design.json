{
  "top": "xcm",
  "files": [
    "rtl/xcm_sync.sv",
    "rtl/xcm_reset_sync.sv",
    "rtl/xcm_clock_gate.sv",
    "rtl/xcm_sram.sv",
    "rtl/xcm_secded_encode.sv",
    "rtl/xcm_secded_decode.sv",
    "rtl/xcm_result_queue.sv",
    "rtl/xcm_context_pipe.sv",
    "rtl/xcm_op_queue.sv",
    "rtl/xcm_heap_registers.sv",
    "rtl/xcm_timebase.sv",
    "rtl/xcm_timer_heap.sv",
    "rtl/xcm_link_queue.sv",
    "rtl/xcm_arbiter.sv",
    "rtl/xcm_apb_bridge.sv",
    "rtl/xcm_registers.sv",
    "rtl/xcm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.55,
      "target_ns": 12.55
    },
    {
      "port": "apb_pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xcm_tb",
    "files": [
      "tb/xcm_model.sv",
      "tb/xcm_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=reset +seed=3",
      "+test=ecc",
      "+test=heap",
      "+test=full",
      "+test=meet",
      "+test=stall"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/xcm_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
