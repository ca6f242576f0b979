{
  "top": "fyne_eq",
  "files": [
    "rtl/eq_sync2.sv",
    "rtl/eq_reset_sync.sv",
    "rtl/eq_clock_gate.sv",
    "rtl/eq_tap_bank.sv",
    "rtl/eq_pilot_buffer.sv",
    "rtl/eq_slot_timer.sv",
    "rtl/eq_delay_line.sv",
    "rtl/eq_mac_lane.sv",
    "rtl/eq_lane_adder.sv",
    "rtl/eq_nco.sv",
    "rtl/eq_rotator.sv",
    "rtl/eq_slicer.sv",
    "rtl/eq_error.sv",
    "rtl/eq_phase_detector.sv",
    "rtl/eq_loop_filter.sv",
    "rtl/eq_fll.sv",
    "rtl/eq_lock_monitor.sv",
    "rtl/eq_ahb_regs.sv",
    "rtl/eq_cdc_bridge.sv",
    "rtl/fyne_eq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "mclk",
      "period_ns": 7.272,
      "target_ns": 7.272
    },
    {
      "port": "hclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "mrst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fyne_eq_tb",
    "files": [
      "tb/fyne_eq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 6,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=jitter +seed=1",
      "+test=reacq +seed=1",
      "+test=midframe +seed=1",
      "+test=stress +seed=1",
      "+test=loop +seed=1",
      "+test=ahb +seed=1",
      "+test=window +seed=1",
      "+test=mreset +seed=1",
      "+test=hreset +seed=1",
      "+test=reset_min +seed=1",
      "+test=midframe +case=acquire_adapt +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fyne_eq_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_symbol",
    "claimed": 8.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
