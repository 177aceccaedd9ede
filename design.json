{
  "top": "rru",
  "files": [
    "rtl/rru_pkg.sv",
    "rtl/rru.sv",
    "rtl/rru_alloc_pool.sv",
    "rtl/rru_allocator.sv",
    "rtl/rru_buffer_arbiter.sv",
    "rtl/rru_buffer_bank.sv",
    "rtl/rru_cell_buffer.sv",
    "rtl/rru_cfg_port.sv",
    "rtl/rru_clock_gate.sv",
    "rtl/rru_egress.sv",
    "rtl/rru_egress_chase.sv",
    "rtl/rru_egress_output.sv",
    "rtl/rru_egress_queue.sv",
    "rtl/rru_ingress_check.sv",
    "rtl/rru_ingress_context.sv",
    "rtl/rru_ingress_fifo.sv",
    "rtl/rru_ingress_queue.sv",
    "rtl/rru_plane_ingress.sv",
    "rtl/rru_regs.sv",
    "rtl/rru_reorder.sv",
    "rtl/rru_reorder_arbiter.sv",
    "rtl/rru_reorder_bank.sv",
    "rtl/rru_reorder_hold.sv",
    "rtl/rru_reorder_output.sv",
    "rtl/rru_reorder_queue.sv",
    "rtl/rru_reorder_source.sv",
    "rtl/rru_reset_sync.sv",
    "rtl/rru_sram_256x32.sv",
    "rtl/rru_sram_cell.sv",
    "rtl/rru_sram_ctx.sv",
    "rtl/rru_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.645,
      "target_ns": 0.645
    },
    {
      "port": "fab_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "mgmt_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rru_tb",
    "files": [
      "tb/rru_tb_pkg.sv",
      "tb/rru_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/model"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +period_ns=0.645",
      "+test=burst +period_ns=0.645",
      "+test=small +beyond +period_ns=0.645",
      "+test=resets +period_ns=0.645",
      "+test=reset_min +period_ns=0.645",
      "+test=errors +period_ns=0.645",
      "+test=stall +phases +period_ns=0.645",
      "+test=full +period_ns=0.645",
      "+test=regs +period_ns=0.645",
      "+test=latency +period_ns=0.645",
      "+test=ready +phases +period_ns=0.645",
      "+test=random +seed=7 +period_ns=0.645"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rru_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_256x32",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rru_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
