{
  "top": "skyros_mcg",
  "files": [
    "rtl/cell_clock_gate.v",
    "rtl/cell_memory_clock_gate.v",
    "rtl/cell_sync.v",
    "rtl/cell_sync_clear.v",
    "rtl/cell_reset_sync.v",
    "rtl/cell_test_buf.v",
    "rtl/mem_rf_32x46.v",
    "rtl/mem_sp_256x64.v",
    "rtl/mem_rf_128x64.v",
    "rtl/mcg_fast_add.v",
    "rtl/mcg_fast_sign.v",
    "rtl/mcg_refresh.v",
    "rtl/mcg_intake.v",
    "rtl/mcg_config.v",
    "rtl/mcg_meter.v",
    "rtl/mcg_account.v",
    "rtl/mcg_counters.v",
    "rtl/mcg_apb.v",
    "rtl/mcg_tap.v",
    "rtl/mcg_mbist.v",
    "rtl/skyros_mcg.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "skyros_mcg_tb",
    "files": [
      "tb/skyros_mcg_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=single +seed=2",
      "+test=latency +seed=3",
      "+test=hammer +seed=4",
      "+test=table_full +seed=5",
      "+test=two_pools +seed=6",
      "+test=bist +seed=7",
      "+test=apb_traffic +seed=8",
      "+test=late_enable +seed=9",
      "+test=resets +seed=10",
      "+test=random +seed=11",
      "+test=dropped_first +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mcg_model.py",
  "macros": [
    "fakeregfile_32x46",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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
