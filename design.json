{
  "top": "bpf_core",
  "files": [
    "rtl/bpf_pkg.sv",
    "rtl/bpf_pipe_pkg.sv",
    "rtl/bpf_aligner.sv",
    "rtl/bpf_alu.sv",
    "rtl/bpf_branch.sv",
    "rtl/bpf_cfg.sv",
    "rtl/bpf_commit.sv",
    "rtl/bpf_core.sv",
    "rtl/bpf_ctrl.sv",
    "rtl/bpf_decode.sv",
    "rtl/bpf_fetch.sv",
    "rtl/bpf_issue.sv",
    "rtl/bpf_lsu.sv",
    "rtl/bpf_map_cache.sv",
    "rtl/bpf_memory.sv",
    "rtl/bpf_muldiv.sv",
    "rtl/bpf_pipe.sv",
    "rtl/bpf_predecode.sv",
    "rtl/bpf_regfile.sv",
    "rtl/bpf_rename.sv",
    "rtl/bpf_slots.sv",
    "rtl/bpf_stack.sv",
    "rtl/bpf_verdict.sv",
    "rtl/bpf_xfer_cfg.sv",
    "rtl/bpf_xfer_core.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_map_data.sv",
    "rtl/sram_map_tag.sv",
    "rtl/sram_pkt.sv",
    "rtl/sram_prog.sv",
    "rtl/sram_stack.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.204703,
      "target_ns": 1.204703
    },
    {
      "port": "clk_cfg",
      "period_ns": 2.409406,
      "target_ns": 2.409406
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "bpf_core_tb",
    "files": [
      "sim/macros/fakeram_256x128.v",
      "sim/macros/fakeram_256x64.v",
      "sim/macros/fakeram7_256x34.v",
      "sim/macros/fakeregfile_128x64.v",
      "sim/macros/fakeregfile_64x64.v",
      "tb/bpf_core_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=1",
      "+test=isa +seed=1",
      "+test=isa_stress +seed=2",
      "+test=faults +seed=3",
      "+test=review +seed=1",
      "+test=loader +seed=1",
      "+test=map +seed=1",
      "+test=reset_core +seed=1",
      "+test=reset_cfg +seed=1",
      "+test=reset_both +seed=1",
      "+test=reset_sweep +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/bpf_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x34",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/bpf_core.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_filter_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "BPF Instruction Set Architecture"
    ]
  }
}
