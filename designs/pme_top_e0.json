{
  "top": "pme_top",
  "files": [
    "build/e0/src/rtl/pme_axi_slave.v",
    "build/e0/src/rtl/pme_bank.v",
    "build/e0/src/rtl/pme_bank_regs.v",
    "build/e0/src/rtl/pme_bank_window.v",
    "build/e0/src/rtl/pme_clock_gate.v",
    "build/e0/src/rtl/pme_counters.v",
    "build/e0/src/rtl/pme_hit_list.v",
    "build/e0/src/rtl/pme_ingress.v",
    "build/e0/src/rtl/pme_pass_stage.v",
    "build/e0/src/rtl/pme_prefix_array.v",
    "build/e0/src/rtl/pme_prefix_regs.v",
    "build/e0/src/rtl/pme_prio_enc.v",
    "build/e0/src/rtl/pme_reg_bridge.v",
    "build/e0/src/rtl/pme_reset_sync.v",
    "build/e0/src/rtl/pme_result.v",
    "build/e0/src/rtl/pme_result_regs.v",
    "build/e0/src/rtl/pme_rule_lookup.v",
    "build/e0/src/rtl/pme_sram_128x64_2p.v",
    "build/e0/src/rtl/pme_sram_256x128.v",
    "build/e0/src/rtl/pme_suffix_compare.v",
    "build/e0/src/rtl/pme_suffix_lookup.v",
    "build/e0/src/rtl/pme_top.v",
    "build/e0/src/rtl/pme_verdict_fifo.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "axi_clk",
      "period_ns": 1.818,
      "target_ns": 1.818
    },
    {
      "port": "pb_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pme_tb",
    "files": [
      "build/e0/src/model/pme_model.sv",
      "build/e0/src/tb/pme_tb_pkg.sv",
      "build/e0/src/tb/pme_bench.sv",
      "build/e0/src/tb/pme_tb_if.sv",
      "build/e0/src/tb/pme_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_pb",
      "+test=axi_collide",
      "+test=boundary",
      "+test=backpressure",
      "+test=snapshot",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=axi_errors"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/e0/src/model/pme_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "pme_bank",
    "pme_result"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pme_top.d0.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_mwps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Deep Packet Filter Design for Reconfigurable Devices"
    ]
  }
}
