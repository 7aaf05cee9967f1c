{
  "top": "tsu_top",
  "files": [
    "rtl/common/tsu_pkg.sv",
    "rtl/common/tsu_clock_gate.sv",
    "rtl/common/tsu_sram_128x64.sv",
    "rtl/common/tsu_sync.sv",
    "rtl/bank/tsu_bank.sv",
    "rtl/bank/tsu_bank_ctrl.sv",
    "rtl/bank/tsu_bank_read.sv",
    "rtl/bank/tsu_ecc_dec.sv",
    "rtl/bank/tsu_ecc_enc.sv",
    "rtl/bank/tsu_seg_cache.sv",
    "rtl/bank/tsu_sweep.sv",
    "rtl/bank/tsu_tlb_array.sv",
    "rtl/top/tsu_axi_regs.sv",
    "rtl/top/tsu_clk_rst.sv",
    "rtl/top/tsu_ctx_table.sv",
    "rtl/top/tsu_fab_port.sv",
    "rtl/top/tsu_hub.sv",
    "rtl/top/tsu_inv_ctrl.sv",
    "rtl/top/tsu_lkp_port.sv",
    "rtl/top/tsu_ring_port.sv",
    "rtl/top/tsu_station.sv",
    "rtl/top/tsu_top.sv",
    "rtl/top/tsu_walk_ctrl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ctl_clk",
      "period_ns": 2.352,
      "target_ns": 2.352
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tsu_tb",
    "files": [
      "tb/tsu_ref_model.sv",
      "tb/tsu_core_ring.sv",
      "tb/tsu_walker.sv",
      "tb/tsu_axi_master.sv",
      "tb/tsu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=reset_core",
      "+test=reset_ctl",
      "+test=reset_both",
      "+test=ecc",
      "+test=axi_rewrite",
      "+test=sweep_stream",
      "+test=sync_stall",
      "+test=ordering",
      "+test=rate"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/tsu_ref_model.sv",
  "macros": [
    "fakeram7_128x64",
    "tsu_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tsu_top/config.mk",
    "sdc": [
      "sdc/tsu_top_func.sdc",
      "sdc/tsu_top_shift.sdc"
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
