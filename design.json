{
  "top": "dtpack",
  "files": [
    "rtl/dtpack_pkg.sv",
    "rtl/axil_port.sv",
    "rtl/block_fifo.sv",
    "rtl/block_queue.sv",
    "rtl/bus_stage.sv",
    "rtl/byte_packer.sv",
    "rtl/clock_gate.sv",
    "rtl/coalescer.sv",
    "rtl/cpl_queue.sv",
    "rtl/csr.sv",
    "rtl/desc_queue.sv",
    "rtl/dispatch.sv",
    "rtl/dtpack.sv",
    "rtl/engine.sv",
    "rtl/flit_port.sv",
    "rtl/flop_fifo.sv",
    "rtl/host_port.sv",
    "rtl/landing_buffer.sv",
    "rtl/loop_stack.sv",
    "rtl/merge_stage.sv",
    "rtl/output_buffer.sv",
    "rtl/pulse_stage.sv",
    "rtl/round_robin.sv",
    "rtl/sequencer.sv",
    "rtl/skid_buffer.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x256.sv",
    "rtl/ucode_store.sv"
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
      "model/dtpack_model.sv",
      "tb/dtpack_tb_pkg.sv",
      "tb/dtpack_tb.sv"
    ],
    "inc": [],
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
      "+test=reset_handshake"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dtpack_model.sv",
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
