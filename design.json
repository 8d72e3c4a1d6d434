{
  "top": "fofb_engine",
  "files": [
    "rtl/fofb_sync.sv",
    "rtl/fofb_reset_sync.sv",
    "rtl/fofb_core_reset_sync.sv",
    "rtl/fofb_clock_gate.sv",
    "rtl/fofb_sram_1024x32.sv",
    "rtl/fofb_sram_256x64.sv",
    "rtl/fofb_sram_512x32.sv",
    "rtl/fofb_ahb_slave.sv",
    "rtl/fofb_access_port.sv",
    "rtl/fofb_host_memory.sv",
    "rtl/fofb_coef_memory.sv",
    "rtl/fofb_orbit_arbiter.sv",
    "rtl/fofb_state_arbiter.sv",
    "rtl/fofb_orbit_input.sv",
    "rtl/fofb_residual_store.sv",
    "rtl/fofb_mac_lane.sv",
    "rtl/fofb_matrix_array.sv",
    "rtl/fofb_drain.sv",
    "rtl/fofb_corrector_unit.sv",
    "rtl/fofb_setpoint_output.sv",
    "rtl/fofb_sequencer.sv",
    "rtl/fofb_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 9.708, "target_ns": 9.708},
    {"port": "hclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "fofb_engine_tb",
    "files": ["model/fofb_model_pkg.sv", "tb/fofb_engine_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 12,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=stream",
      "+test=backpressure",
      "+test=races",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=reset_phases",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=coef_phases",
      "+test=packing"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fofb_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/setup.tcl", "sdc": ["constraints/fofb_engine_func.sdc"]},
  "goal": {"figure": "bench_sample_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
