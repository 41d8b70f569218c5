{
  "top": "wittenoom_mod",
  "files": [
    "rtl/wm_pkg.sv",
    "rtl/rrc_taps_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_sync_dual.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/prefix_adder.sv",
    "rtl/frame_input.sv",
    "rtl/input_buffer.sv",
    "rtl/symbol_table.sv",
    "rtl/pl_mapper.sv",
    "rtl/slice_scheduler.sv",
    "rtl/context_store.sv",
    "rtl/symbol_fifo.sv",
    "rtl/rrc_multiplier.sv",
    "rtl/rrc_shaper.sv",
    "rtl/sample_buffer.sv",
    "rtl/cic_interpolator.sv",
    "rtl/gain_stage.sv",
    "rtl/phase_accumulator.sv",
    "rtl/cordic_rotator.sv",
    "rtl/carrier_lane.sv",
    "rtl/lane_sum.sv",
    "rtl/lane_adder.sv",
    "rtl/register_bridge.sv",
    "rtl/cfg_port.sv",
    "rtl/core_regs.sv",
    "rtl/dac_regs.sv",
    "rtl/wittenoom_mod.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_dac",
      "period_ns": 9.765625,
      "target_ns": 9.765625
    },
    {
      "port": "clk_cfg",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_dac_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wittenoom_mod_tb",
    "files": [
      "model/wittenoom_model_pkg.sv",
      "tb/bench_pkg.sv",
      "tb/wittenoom_mod_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_dac",
      "+test=reset_cfg",
      "+test=constellations",
      "+test=frame_port",
      "+test=table_writes",
      "+test=alone",
      "+test=alternate",
      "+test=reenable",
      "+test=enable_burst",
      "+test=starve_recover"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/wittenoom_model_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/wittenoom_mod.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
