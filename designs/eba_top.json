{
  "top": "eba_top",
  "files": [
    "rtl/eba_clock_gate.sv",
    "rtl/eba_sync.sv",
    "rtl/eba_reset_sync.sv",
    "rtl/eba_sram_128x64.sv",
    "rtl/eba_sram_256x32.sv",
    "rtl/eba_sram_256x34.sv",
    "rtl/eba_regfile_128x64.sv",
    "rtl/eba_ecc_encode.sv",
    "rtl/eba_ecc_decode.sv",
    "rtl/eba_pool_store.sv",
    "rtl/eba_slot_alloc.sv",
    "rtl/eba_evict_list.sv",
    "rtl/eba_pool.sv",
    "rtl/eba_ingress.sv",
    "rtl/eba_desc.sv",
    "rtl/eba_release.sv",
    "rtl/eba_credit.sv",
    "rtl/eba_egress.sv",
    "rtl/eba_notice.sv",
    "rtl/eba_ahb_slave.sv",
    "rtl/eba_regs.sv",
    "rtl/eba_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "fabric_clk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "fabric_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "eba_tb",
    "files": ["tb/cells/ICGx1_ASAP7_75t_R.sv", "tb/eba_model.sv", "tb/eba_tb.sv"],
    "inc": [],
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
  "model": "tb/eba_model.sv",
  "macros": ["fakeram7_256x34", "fakeregfile_128x64", "eba_pool", "fakeram7_128x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/eba_top/config.mk", "sdc": ["constraints/eba_top.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
