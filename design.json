{
  "top": "maluku_fsi",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/sync_vector.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x32.sv",
    "rtl/clock_control.sv",
    "rtl/adc_capture.sv",
    "rtl/adc_fifo.sv",
    "rtl/dc_remove.sv",
    "rtl/resampler.sv",
    "rtl/sweep_control.sv",
    "rtl/sweep_buffer.sv",
    "rtl/sine_table.sv",
    "rtl/zoom_lane.sv",
    "rtl/lane_array.sv",
    "rtl/cordic.sv",
    "rtl/tracker.sv",
    "rtl/phase_history.sv",
    "rtl/target_table.sv",
    "rtl/reg_file.sv",
    "rtl/host_bridge.sv",
    "rtl/ahb_slave.sv",
    "rtl/result_fifo.sv",
    "rtl/maluku_fsi.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 13.333, "target_ns": 13.333},
    {"port": "clk_adc", "period_ns": 25.0, "target_ns": 25.0},
    {"port": "clk_fab", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_adc_n", "active": "low", "sync": false},
    {"port": "rst_fab_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "maluku_fsi_tb",
    "files": ["tb/maluku_fsi_scene.sv", "tb/maluku_fsi_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=backpressure,result_stall",
      "+test=overload",
      "+test=run_toggle",
      "+test=first_sweep +verilator+rand+reset+2",
      "+test=target_write",
      "+test=reset_core,reset_core_wait,reset_core_valid",
      "+test=reset_adc",
      "+test=reset_fab",
      "+test=reset_all",
      "+test=cadence"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fsi_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_bin_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
