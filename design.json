{
  "top": "edt_wheel",
  "files": [
    "rtl/edt_ahb_slave.v",
    "rtl/edt_cascade.v",
    "rtl/edt_clock_gate.v",
    "rtl/edt_enqueue.v",
    "rtl/edt_list_manager.v",
    "rtl/edt_order_check.v",
    "rtl/edt_registers.v",
    "rtl/edt_release_lane.v",
    "rtl/edt_reset_sync.v",
    "rtl/edt_rf_128x64.v",
    "rtl/edt_slot_search.v",
    "rtl/edt_sram_2048x39.v",
    "rtl/edt_sram_256x128.v",
    "rtl/edt_sram_256x64.v",
    "rtl/edt_sync.v",
    "rtl/edt_time_base.v",
    "rtl/edt_time_sync.v",
    "rtl/edt_wheel.v",
    "rtl/edt_wheel_state.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.241,
      "target_ns": 1.241
    },
    {
      "port": "ahb_hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "ts_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "ts_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "edt_wheel_tb",
    "files": [
      "model/edt_wheel_model.sv",
      "tb/edt_wheel_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=due_latency,reach,due_during_inserts",
      "+test=cascade,backpressure,walk_rate,walk_inserts,late_due",
      "+test=overflow,parity,full_reject_counts",
      "+test=order,steps,late_step,late_order,late_behind",
      "+test=registers,core_reset,resets,disable_offers",
      "+test=empty_slot_cascade",
      "+test=stale_level1_slot,level0_after_level1",
      "+test=time_wrap,crossing_reset_race",
      "+test=remainder_order",
      "+test=overflow_order,overflow_append,overflow_due",
      "+test=paced_one_queue,one_bank_rate"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/edt_wheel_model.sv",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/edt_wheel.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_paced_mpps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}