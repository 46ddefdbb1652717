rtl/trk_lane.v
rtl/trk_ring.v
rtl/trk_symbol_store.v
rtl/trk_window_queue.v
rtl/trk_run_queue.v
rtl/trk_lane_control.v
rtl/trk_record_buffer.v
rtl/trk_derotator.v
rtl/trk_sine_table.v
rtl/trk_respreader.v
rtl/trk_correlator.v
rtl/trk_interpolator.v
rtl/trk_weight_table.v
rtl/trk_loop_engine.v
rtl/trk_cordic.v
rtl/trk_clock_gate.v
rtl/trk_sram_512x32.v
rtl/trk_sram_512x16.v
tests/unit/lane/sg13g2_slgcp_1.v
tests/unit/lane/trk_lane_tb.sv
