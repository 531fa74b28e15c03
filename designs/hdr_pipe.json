{
  "top": "hdr_pipe",
  "files": [
    "rtl/common/upf_pkg.sv",
    "rtl/hdr_pipe/hp_pkg.sv",
    "rtl/hdr_pipe/hdr_pipe.sv",
    "rtl/hdr_pipe/hp_back.sv",
    "rtl/hdr_pipe/hp_edit.sv",
    "rtl/hdr_pipe/hp_edit_beat.sv",
    "rtl/hdr_pipe/hp_hash.sv",
    "rtl/hdr_pipe/hp_input.sv",
    "rtl/hdr_pipe/hp_output.sv",
    "rtl/hdr_pipe/hp_parse.sv",
    "rtl/hdr_pipe/hp_regs.sv",
    "rtl/hdr_pipe/hp_request.sv",
    "rtl/hdr_pipe/hp_resolve.sv",
    "rtl/hdr_pipe/hp_result.sv",
    "rtl/hdr_pipe/hp_result_queue.sv",
    "rtl/common/upf_sram_64x256.sv",
    "rtl/common/upf_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "upf_tb",
    "files": [
      "rtl/common/upf_reset_sync.sv",
      "rtl/common/upf_sram_256x128.sv",
      "rtl/rule_bank/rb_key_match.sv",
      "rtl/rule_bank/rb_lookup.sv",
      "rtl/rule_bank/rb_rate_digits.sv",
      "rtl/rule_bank/rb_refill.sv",
      "rtl/rule_bank/rb_sweep.sv",
      "rtl/rule_bank/rb_update.sv",
      "rtl/rule_bank/rule_bank.sv",
      "rtl/top/upf_slice.sv",
      "rtl/top/xb_arbiter.sv",
      "rtl/top/xb_return.sv",
      "tb/upf_model.sv",
      "tb/upf_stim.sv",
      "tb/upf_bench.sv",
      "tb/upf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=backpressure",
      "+test=reset",
      "+test=row_merge",
      "+test=config_order",
      "+test=sweep",
      "+test=downlink",
      "+test=dscp",
      "+test=punt",
      "+test=refill",
      "+test=precedence"
    ],
    "instance": "dut.u_hdr_pipe"
  },
  "spec": "doc/interface.rst",
  "model": "tb/upf_model.sv",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/hdr_pipe.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "DPU-driven software and hardware collaborative UPF, Journal on Communications, vol. 47, section 3.2",
      "High-speed network packet processing hardware acceleration technology, Luo, Xie and Xie, section 4.4"
    ]
  }
}
