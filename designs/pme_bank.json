{
  "top": "pme_bank",
  "files": [
    "rtl/pme_bank.v",
    "rtl/pme_bank_regs.v",
    "rtl/pme_bank_window.v",
    "rtl/pme_clock_gate.v",
    "rtl/pme_prefix_array.v",
    "rtl/pme_prefix_regs.v",
    "rtl/pme_prio_enc.v",
    "rtl/pme_sram_256x128.v",
    "rtl/pme_suffix_compare.v",
    "rtl/pme_suffix_lookup.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "rtl/pme_axi_slave.v",
      "rtl/pme_counters.v",
      "rtl/pme_hit_list.v",
      "rtl/pme_ingress.v",
      "rtl/pme_pass_stage.v",
      "rtl/pme_reg_bridge.v",
      "rtl/pme_reset_sync.v",
      "rtl/pme_result.v",
      "rtl/pme_result_regs.v",
      "rtl/pme_rule_lookup.v",
      "rtl/pme_sram_128x64_2p.v",
      "rtl/pme_top.v",
      "rtl/pme_verdict_fifo.v",
      "model/pme_model.sv",
      "tb/pme_tb_pkg.sv",
      "tb/pme_bench.sv",
      "tb/pme_tb_if.sv",
      "tb/pme_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_bank0",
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
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pme_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pme_bank.func.sdc"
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