{
  "top": "moresca_trk",
  "files": [
    "rtl/compact/trk_sram_512x64.v",
    "build/eco21/src/rtl/trk_sram_512x16.v",
    "build/eco21/src/rtl/trk_sram_256x64.v",
    "build/eco21/src/rtl/trk_clock_gate.v",
    "build/eco21/src/rtl/trk_sync2.v",
    "build/eco21/src/rtl/trk_reset_sync.v",
    "build/eco21/src/rtl/trk_apb_regs.v",
    "build/eco21/src/rtl/trk_beat_pipe.v",
    "build/eco21/src/rtl/trk_cordic.v",
    "build/eco21/src/rtl/trk_core_regs.v",
    "build/eco21/src/rtl/trk_correlator.v",
    "build/eco21/src/rtl/trk_credit.v",
    "build/eco21/src/rtl/trk_derotator.v",
    "build/eco21/src/rtl/trk_dispatch.v",
    "build/eco21/src/rtl/trk_interpolator.v",
    "build/eco21/src/rtl/trk_lane.v",
    "rtl/compact/trk_lane_control.v",
    "build/eco21/src/rtl/trk_loop_engine.v",
    "build/eco21/src/rtl/trk_pipe.v",
    "build/eco21/src/rtl/trk_record_buffer.v",
    "build/eco21/src/rtl/trk_record_queue.v",
    "build/eco21/src/rtl/trk_respreader.v",
    "rtl/compact/trk_ring.v",
    "build/eco21/src/rtl/trk_run_queue.v",
    "build/eco21/src/rtl/trk_sample_router.v",
    "build/eco21/src/rtl/trk_sine_table.v",
    "build/eco21/src/rtl/trk_symbol_router.v",
    "build/eco21/src/rtl/trk_symbol_store.v",
    "build/eco21/src/rtl/trk_weight_table.v",
    "build/eco21/src/rtl/trk_window_queue.v",
    "build/eco21/src/rtl/moresca_trk.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "pclk",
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
    }
  ],
  "bench": {
    "top": "moresca_trk_tb",
    "files": [
      "build/eco21/src/tb/moresca_trk_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco21/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=sustained",
      "+test=bursts +case=bursts",
      "+test=pairing +case=pairing +hold=1",
      "+test=descriptors +case=descriptors",
      "+test=edges +case=edges +hold=1",
      "+test=gain_change +case=gain_change",
      "+test=idle +case=idle",
      "+test=deadlock +case=deadlock",
      "+test=held_symbols +then=backpressure +case=sustained +seed=3",
      "+test=resets +case=reset",
      "+test=zero_prompt +case=zero_prompt",
      "+test=held_status +case=held_prompts"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/trk_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/moresca_trk_compact.mk",
    "sdc": [
      "constraints/moresca_trk_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_subblock_cycles",
    "claimed": 157
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
