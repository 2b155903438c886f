{
  "top": "prx_slice",
  "files": [
    "rtl/prx_pkg.sv",
    "rtl/prx_bank_buffer.sv",
    "rtl/prx_clock_gate.sv",
    "rtl/prx_crc16.sv",
    "rtl/prx_ingress.sv",
    "rtl/prx_mbist.sv",
    "rtl/prx_realigner.sv",
    "rtl/prx_slice.sv",
    "rtl/prx_sram_256x64.sv",
    "rtl/prx_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "prx_tb",
    "files": [
      "rtl/prx_clock_mux.sv",
      "rtl/prx_cmd_arbiter.sv",
      "rtl/prx_merge.sv",
      "rtl/prx_merge_host.sv",
      "rtl/prx_merge_input.sv",
      "rtl/prx_pipe.sv",
      "rtl/prx_req_ingress.sv",
      "rtl/prx_reset_sync.sv",
      "rtl/prx_reset_tree.sv",
      "rtl/prx_span_calc.sv",
      "rtl/prx_span_engine.sv",
      "rtl/prx_sram_256x256.sv",
      "rtl/prx_top.sv",
      "tb/prx_tb_page_store.sv",
      "tb/prx_ref_model.sv",
      "tb/prx_tb_sequencer.sv",
      "tb/prx_tb_decoder.sv",
      "tb/prx_tb_host.sv",
      "tb/prx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=single600",
      "+test=shapes",
      "+test=stalls",
      "+test=mergetoggle",
      "+test=errors",
      "+test=config",
      "+test=bist",
      "+test=reset",
      "+test=random +seed=7",
      "+test=random +seed=11"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0"
  },
  "spec": "doc/interface.rst",
  "model": "tb/prx_ref_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/prx_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sector_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
