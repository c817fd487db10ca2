{
  "top": "rvc",
  "files": [
    "build/eco/rtl/rvc_pkg.sv",
    "build/eco/rtl/rvc.sv",
    "build/eco/rtl/rvc_clkmux.sv",
    "build/eco/rtl/rvc_clkrst.sv",
    "build/eco/rtl/rvc_count.sv",
    "build/eco/rtl/rvc_crc16.sv",
    "build/eco/rtl/rvc_evict.sv",
    "build/eco/rtl/rvc_icg.sv",
    "build/eco/rtl/rvc_link.sv",
    "build/eco/rtl/rvc_lookup.sv",
    "build/eco/rtl/rvc_pick.sv",
    "build/eco/rtl/rvc_probe.sv",
    "build/eco/rtl/rvc_regs.sv",
    "build/eco/rtl/rvc_reset_sync.sv",
    "build/eco/rtl/rvc_ret.sv",
    "build/eco/rtl/rvc_rx.sv",
    "build/eco/rtl/rvc_rx_group.sv",
    "build/eco/rtl/rvc_rx_link.sv",
    "build/eco/rtl/rvc_sram_line.sv",
    "build/eco/rtl/rvc_sram_mirror.sv",
    "build/eco/rtl/rvc_sram_predictor.sv",
    "build/eco/rtl/rvc_sram_probe.sv",
    "build/eco/rtl/rvc_sync.sv",
    "build/eco/rtl/rvc_tx.sv",
    "build/eco/rtl/rvc_tx_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx1_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rvc_tb",
    "files": [
      "tb/rvc_tb_pkg.sv",
      "tb/rvc_axi_master.sv",
      "tb/rvc_die_model.sv",
      "tb/rvc_slice_model.sv",
      "tb/rvc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 6,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=race_grant",
      "+test=race_free",
      "+test=same_line",
      "+test=link_errors",
      "+test=reset_core",
      "+test=bank_stride",
      "+test=full_tables",
      "+test=install_order",
      "+test=random +seed=1",
      "+test=full_rate_bank"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/rvc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rvc_func.sdc",
      "constraints/rvc_shift.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
