{
  "top": "ivrea_srl",
  "files": [
    "rtl/srl_pkg.sv",
    "rtl/srl_alloc.sv",
    "rtl/srl_apb.sv",
    "rtl/srl_bank_arbiter.sv",
    "rtl/srl_bank_ram.sv",
    "rtl/srl_burst_split.sv",
    "rtl/srl_clock_gate.sv",
    "rtl/srl_dma.sv",
    "rtl/srl_feedthrough.sv",
    "rtl/srl_flop_fifo.sv",
    "rtl/srl_half_select.sv",
    "rtl/srl_lookup.sv",
    "rtl/srl_lru_tree.sv",
    "rtl/srl_overlap_check.sv",
    "rtl/srl_pair_decode.sv",
    "rtl/srl_program_buffer.sv",
    "rtl/srl_read_crossbar.sv",
    "rtl/srl_read_tracker.sv",
    "rtl/srl_refcount.sv",
    "rtl/srl_regs.sv",
    "rtl/srl_request_queue.sv",
    "rtl/srl_reset_sync.sv",
    "rtl/srl_row_decode.sv",
    "rtl/srl_run_search.sv",
    "rtl/srl_store.sv",
    "rtl/srl_sync.sv",
    "rtl/srl_tag_ram.sv",
    "rtl/srl_task_queue.sv",
    "rtl/srl_wait_buffer.sv",
    "rtl/ivrea_srl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ivrea_srl_tb",
    "files": [
      "model/srl_ref_model.sv",
      "tb/srl_apb_master.sv",
      "tb/srl_axi_memory.sv",
      "tb/srl_read_port.sv",
      "tb/ivrea_srl_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=lookup_hazards",
      "+test=load_errors",
      "+test=load_pressure",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=apb_regs",
      "+test=conflicts",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/srl_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/ivrea_srl.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
