{
  "top": "ddp_slice",
  "files": [
    "rtl/ddp_pkg.sv",
    "rtl/ddp_sync.sv",
    "rtl/ddp_clock_gate.sv",
    "rtl/ddp_sram_sp256x64.sv",
    "rtl/ddp_sram_tp64x64.sv",
    "rtl/ddp_lookup_queue.sv",
    "rtl/ddp_scoreboard.sv",
    "rtl/ddp_sweep.sv",
    "rtl/ddp_shard.sv",
    "rtl/ddp_rx_if.sv",
    "rtl/ddp_hdr_mask.sv",
    "rtl/ddp_hash.sv",
    "rtl/ddp_fcs_check.sv",
    "rtl/ddp_frame_buf.sv",
    "rtl/ddp_verdict_table.sv",
    "rtl/ddp_fcs_gen.sv",
    "rtl/ddp_egress.sv",
    "rtl/ddp_slice_regs.sv",
    "rtl/ddp_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "srst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ddp_top_tb",
    "files": [
      "rtl/ddp_reset_sync.sv",
      "rtl/ddp_xbar_fifo.sv",
      "rtl/ddp_xbar_arbiter.sv",
      "rtl/ddp_xbar.sv",
      "rtl/ddp_verdict_return.sv",
      "rtl/ddp_timebase.sv",
      "rtl/ddp_replication_pipe.sv",
      "rtl/ddp_spine_regs.sv",
      "rtl/ddp_ring_agent.sv",
      "rtl/ddp_ring_node.sv",
      "rtl/ddp_top.sv",
      "tb/ddp_tb_pkg.sv",
      "tb/ddp_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice_0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=one_shard",
      "+test=masked",
      "+test=slicing",
      "+test=ageing",
      "+test=backpressure",
      "+test=order",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=resets +seed=1",
      "+test=resets +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/ddp_ref.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ddp_slice/config.mk",
    "sdc": [
      "constraints/ddp_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
