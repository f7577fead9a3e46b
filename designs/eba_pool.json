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
      "rtl/eba_sync.sv",
      "rtl/eba_reset_sync.sv",
      "rtl/eba_sram_256x34.sv",
      "rtl/eba_regfile_128x64.sv",
      "rtl/eba_ingress.sv",
      "rtl/eba_desc.sv",
      "rtl/eba_release.sv",
      "rtl/eba_credit.sv",
      "rtl/eba_egress.sv",
      "rtl/eba_notice.sv",
      "rtl/eba_ahb_slave.sv",
      "rtl/eba_regs.sv",
      "rtl/eba_top.sv",
      "tb/cells/ICGx1_ASAP7_75t_R.sv",
      "tb/eba_model.sv",
      "tb/eba_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_pool0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=evict_race",
      "+test=rel_errors",
      "+test=nocredit_framing",
      "+test=gaps",
      "+test=one_pool",
      "+test=slow_matcher",
      "+test=ecc",
      "+test=regs",
      "+test=resets",
      "+test=all_evicted",
      "+test=budget",
      "+test=reclaim",
      "+test=clear_access",
      "+test=reg_resets",
      "+test=stale_credit"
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
