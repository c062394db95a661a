{
  "top": "tracking_engine",
  "files": [
    "rtl/tracking_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_bypass.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/weight_ram.sv",
    "rtl/line_state.sv",
    "rtl/correlator_bank.sv",
    "rtl/hop_sequencer.sv",
    "rtl/tracking_head.sv",
    "rtl/table_ram.sv",
    "rtl/servo_solver.sv",
    "rtl/result_stream.sv",
    "rtl/apb_bridge.sv",
    "rtl/control_registers.sv",
    "rtl/raw_passthrough.sv",
    "rtl/tracking_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 9.615, "target_ns": 9.615},
    {"port": "pclk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "tracking_engine_tb",
    "files": ["model/tracking_model_pkg.sv", "tb/tracking_engine_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=registers", "+test=tables", "+test=banks",
                 "+test=reset_core", "+test=reset_apb",
                 "+test=reset_both +verilator+rand+reset+2 +verilator+seed+7",
                 "+test=overrun", "+test=stall", "+test=servo", "+test=saturation",
                 "+test=config_guard"]
  },
  "spec": "doc/specification.rst",
  "model": "model/tracking_model_pkg.sv",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func/tracking_engine.sdc"]},
  "goal": {"figure": "die_area_um2", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
