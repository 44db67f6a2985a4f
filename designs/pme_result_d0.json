{
  "top": "pme_result",
  "files": [
    "build/d0/src/rtl/pme_clock_gate.v",
    "build/d0/src/rtl/pme_counters.v",
    "build/d0/src/rtl/pme_hit_list.v",
    "build/d0/src/rtl/pme_result.v",
    "build/d0/src/rtl/pme_result_regs.v",
    "build/d0/src/rtl/pme_rule_lookup.v",
    "build/d0/src/rtl/pme_sram_128x64_2p.v",
    "build/d0/src/rtl/pme_sram_256x128.v",
    "build/d0/src/rtl/pme_verdict_fifo.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pme_tb",
    "files": [
      "build/d0/src/rtl/pme_axi_slave.v",
      "build/d0/src/rtl/pme_bank.v",
      "build/d0/src/rtl/pme_bank_regs.v",
      "build/d0/src/rtl/pme_bank_window.v",
      "build/d0/src/rtl/pme_ingress.v",
      "build/d0/src/rtl/pme_pass_stage.v",
      "build/d0/src/rtl/pme_prefix_array.v",
      "build/d0/src/rtl/pme_prefix_regs.v",
      "build/d0/src/rtl/pme_prio_enc.v",
      "build/d0/src/rtl/pme_reg_bridge.v",
      "build/d0/src/rtl/pme_reset_sync.v",
      "build/d0/src/rtl/pme_suffix_compare.v",
      "build/d0/src/rtl/pme_suffix_lookup.v",
      "build/d0/src/rtl/pme_top.v",
      "build/d0/src/model/pme_model.sv",
      "build/d0/src/tb/pme_tb_pkg.sv",
      "build/d0/src/tb/pme_bench.sv",
      "build/d0/src/tb/pme_tb_if.sv",
      "build/d0/src/tb/pme_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_result",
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
  "model": "build/d0/src/model/pme_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pme_result.d0.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Deep Packet Filter Design for Reconfigurable Devices"
    ]
  }
}
