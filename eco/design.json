{
  "top": "dtpack",
  "files": [
    "build/eco/rtl/dtpack_pkg.sv",
    "build/eco/rtl/axil_port.sv",
    "build/eco/rtl/block_fifo.sv",
    "build/eco/rtl/block_queue.sv",
    "build/eco/rtl/bus_stage.sv",
    "build/eco/rtl/byte_packer.sv",
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/coalescer.sv",
    "build/eco/rtl/cpl_queue.sv",
    "build/eco/rtl/csr.sv",
    "build/eco/rtl/desc_queue.sv",
    "build/eco/rtl/dispatch.sv",
    "build/eco/rtl/dtpack.sv",
    "build/eco/rtl/engine.sv",
    "build/eco/rtl/flit_port.sv",
    "build/eco/rtl/flop_fifo.sv",
    "build/eco/rtl/host_port.sv",
    "build/eco/rtl/landing_buffer.sv",
    "build/eco/rtl/loop_stack.sv",
    "build/eco/rtl/merge_stage.sv",
    "build/eco/rtl/output_buffer.sv",
    "build/eco/rtl/pulse_stage.sv",
    "build/eco/rtl/round_robin.sv",
    "build/eco/rtl/sequencer.sv",
    "build/eco/rtl/skid_buffer.sv",
    "build/eco/rtl/sram_256x128.sv",
    "build/eco/rtl/sram_256x32.sv",
    "build/eco/rtl/sram_256x64.sv",
    "build/eco/rtl/sram_64x256.sv",
    "build/eco/rtl/ucode_store.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "axil_clk",
      "period_ns": 1.818,
      "target_ns": 1.818
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dtpack_tb",
    "files": [
      "build/eco/model/dtpack_model.sv",
      "build/eco/tb/dtpack_tb_pkg.sv",
      "build/eco/tb/dtpack_tb.sv"
    ],
    "inc": [
      "build/eco/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=backpressure +seed=3",
      "+test=core_reset",
      "+test=axil_reset",
      "+test=registers",
      "+test=review",
      "+test=pack16",
      "+test=pack16 +latency_min=1 +per_engine=32",
      "+test=count_bits",
      "+test=copy_order",
      "+test=eco"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/model/dtpack_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "pack_bytes_per_engine_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
