{
  "top": "kkr_lane",
  "files": [
    "rtl/kkr_pkg.sv",
    "rtl/kkr_tables_pkg.sv",
    "rtl/kkr_clock_gate.sv",
    "rtl/kkr_adc_input.sv",
    "rtl/kkr_apb_regs.sv",
    "rtl/kkr_bias_loop.sv",
    "rtl/kkr_sync.sv",
    "rtl/kkr_config_crossing.sv",
    "rtl/kkr_halfband.sv",
    "rtl/kkr_decimator.sv",
    "rtl/kkr_exchange.sv",
    "rtl/kkr_nco.sv",
    "rtl/kkr_reset_control.sv",
    "rtl/kkr_delay_line.sv",
    "rtl/kkr_field.sv",
    "rtl/kkr_hilbert.sv",
    "rtl/kkr_intensity.sv",
    "rtl/kkr_normalizer.sv",
    "rtl/kkr_quadratic.sv",
    "rtl/kkr_log_sqrt.sv",
    "rtl/kkr_nco_phase.sv",
    "rtl/kkr_pass_through.sv",
    "rtl/kkr_sincos.sv",
    "rtl/kkr_theta.sv",
    "rtl/kkr_valid_pipeline.sv",
    "rtl/kkr_window.sv",
    "rtl/kkr_tile.sv",
    "rtl/kkr_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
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
    }
  ],
  "bench": {
    "top": "kkr_lane_tb",
    "files": [
      "tb/kkr_tb_pkg.sv",
      "tb/kkr_apb_master.sv",
      "tb/kkr_apb_monitor.sv",
      "tb/kkr_adc_driver.sv",
      "tb/kkr_field_monitor.sv",
      "tb/kkr_frm_checker.sv",
      "tb/kkr_bias_step_monitor.sv",
      "tb/kkr_tile_checker.sv",
      "tb/kkr_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=virus +seed=1",
      "+test=loop_k0 +seed=2",
      "+test=loop_k7 +seed=3",
      "+test=gaps +seed=4",
      "+test=extremes +seed=5",
      "+test=apb +seed=6 +then=bias_rail +then_seed=13",
      "+test=reset_core +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_mixed +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=freeze_resume +seed=11",
      "+test=handshake_core +seed=9",
      "+test=handshake_apb +seed=10",
      "+test=bias_step +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/kkr_model.py",
  "macros": [
    "kkr_tile"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
