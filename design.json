{
  "top": "rvc",
  "files": [
    "rtl/rvc_pkg.sv",
    "rtl/rvc.sv",
    "rtl/rvc_clkmux.sv",
    "rtl/rvc_clkrst.sv",
    "rtl/rvc_count.sv",
    "rtl/rvc_crc16.sv",
    "rtl/rvc_evict.sv",
    "rtl/rvc_icg.sv",
    "rtl/rvc_link.sv",
    "rtl/rvc_lookup.sv",
    "rtl/rvc_pick.sv",
    "rtl/rvc_probe.sv",
    "rtl/rvc_regs.sv",
    "rtl/rvc_reset_sync.sv",
    "rtl/rvc_ret.sv",
    "rtl/rvc_rx.sv",
    "rtl/rvc_rx_group.sv",
    "rtl/rvc_rx_link.sv",
    "rtl/rvc_sram_line.sv",
    "rtl/rvc_sram_mirror.sv",
    "rtl/rvc_sram_predictor.sv",
    "rtl/rvc_sram_probe.sv",
    "rtl/rvc_sync.sv",
    "rtl/rvc_tx.sv",
    "rtl/rvc_tx_lane.sv"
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
      "+test=lost_tx_probe",
      "+test=same_line",
      "+test=busy_bank",
      "+test=reset_core",
      "+test=bank_stride",
      "+test=full_tables",
      "+test=install_order",
      "+test=full_rate_bank",
      "+test=full_rate_take",
      "+test=link_drop_count"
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