{
  "top": "eba_pool",
  "files": [
    "rtl/eba_clock_gate.sv",
    "rtl/eba_sram_128x64.sv",
    "rtl/eba_sram_256x32.sv",
    "rtl/eba_ecc_encode.sv",
    "rtl/eba_ecc_decode.sv",
    "rtl/eba_pool_store.sv",
    "rtl/eba_slot_alloc.sv",
    "rtl/eba_evict_list.sv",
    "rtl/eba_pool.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "eba_tb",
    "files": [
      "build/eco/src/rtl/eba_sync.sv",
      "build/eco/src/rtl/eba_reset_sync.sv",
      "build/eco/src/rtl/eba_sram_256x34.sv",
      "build/eco/src/rtl/eba_regfile_128x64.sv",
      "build/eco/src/rtl/eba_ingress.sv",
      "build/eco/src/rtl/eba_desc.sv",
      "build/eco/src/rtl/eba_release.sv",
      "build/eco/src/rtl/eba_credit.sv",
      "build/eco/src/rtl/eba_egress.sv",
      "build/eco/src/rtl/eba_notice.sv",
      "build/eco/src/rtl/eba_ahb_slave.sv",
      "build/eco/src/rtl/eba_regs.sv",
      "build/eco/src/rtl/eba_top.sv",
      "build/eco/src/tb/cells/ICGx1_ASAP7_75t_R.sv",
      "build/eco/src/tb/eba_model.sv",
      "build/eco/src/tb/eba_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_pool0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=evict_race",
      "+test=rel_errors,reclaim",
      "+test=nocredit_framing,stale_credit",
      "+test=gaps,budget",
      "+test=one_pool",
      "+test=slow_matcher",
      "+test=ecc",
      "+test=regs,clear_access",
      "+test=resets,reg_resets",
      "+test=all_evicted"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "fakeram7_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/eba_pool/config.mk",
    "sdc": [
      "constraints/eba_pool.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
