{
  "top": "tracking_engine",
  "files": [
    "build/tracking_engine_rev2/source/rtl/tracking_pkg.sv",
    "build/tracking_engine_rev2/source/rtl/clock_gate.sv",
    "build/tracking_engine_rev2/source/rtl/synchronizer.sv",
    "build/tracking_engine_rev2/source/rtl/reset_bypass.sv",
    "build/tracking_engine_rev2/source/rtl/reset_synchronizer.sv",
    "build/tracking_engine_rev2/source/rtl/weight_ram.sv",
    "build/tracking_engine_rev2/source/rtl/line_state.sv",
    "build/tracking_engine_rev2/source/rtl/correlator_bank.sv",
    "build/tracking_engine_rev2/source/rtl/hop_sequencer.sv",
    "build/tracking_engine_rev2/source/rtl/tracking_head.sv",
    "build/tracking_engine_rev2/source/rtl/table_ram.sv",
    "build/tracking_engine_rev2/source/rtl/servo_solver.sv",
    "build/tracking_engine_rev2/source/rtl/result_stream.sv",
    "build/tracking_engine_rev2/source/rtl/apb_bridge.sv",
    "build/tracking_engine_rev2/source/rtl/control_registers.sv",
    "build/tracking_engine_rev2/source/rtl/raw_passthrough.sv",
    "build/tracking_engine_rev2/source/rtl/tracking_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.615,
      "target_ns": 9.615
    },
    {
      "port": "pclk",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    "top": "tracking_engine_tb",
    "files": [
      "build/tracking_engine_rev2/source/model/tracking_model_pkg.sv",
      "build/tracking_engine_rev2/source/tb/tracking_engine_tb.sv"
    ],
    "inc": [
      "build/tracking_engine_rev2/source/tb"
    ],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers,ilimit_guard",
      "+test=tables",
      "+test=banks",
      "+test=reset_core,ilimit_reset_core",
      "+test=reset_apb,ilimit_reset_apb",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+7",
      "+test=overrun",
      "+test=stall",
      "+test=servo,ilimit_boundary",
      "+test=saturation,ilimit_enable",
      "+test=config_guard"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/tracking_engine_rev2/source/model/tracking_model_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func/tracking_engine.sdc"
    ]
  },
  "goal": {
    "figure": "die_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
