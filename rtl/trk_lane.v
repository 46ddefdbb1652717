// Tracking lane

module trk_lane #(
    parameter LANE = 0
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // Sample beats from the router
    input  wire         smp_valid,
    input  wire         smp_first,
    input  wire [63:0]  smp_data,
    output wire [9:0]   smp_free_beats,
    output wire [2:0]   smp_free_headers,

    // Symbol words from the router
    input  wire         sym_valid,
    input  wire         sym_first,
    input  wire [31:0]  sym_data,
    output wire [8:0]   sym_free_words,
    output wire [2:0]   sym_free_headers,

    // Seeds from dispatch
    input  wire         seed_valid,
    input  wire [127:0] seed_data,
    output wire         seed_ready,

    // Records to the record queue
    output wire         rec_valid,
    output wire [127:0] rec_data,
    input  wire         rec_ready,

    // Configuration
    input  wire [3:0]   gain_delay,
    input  wire [3:0]   gain_frequency,
    input  wire [3:0]   gain_amplitude,
    input  wire [15:0]  coupling,

    // Events and status
    output wire         ev_packet_done,
    output wire         ev_seed_discarded,
    output wire         ev_window_discarded,
    output wire         ev_run_discarded,
    output wire         ev_stray_beat,
    output wire         ev_stray_word,
    output wire         status_tracking,
    output wire         status_waiting,
    output wire [7:0]   status_turnaround_max,
    output wire [7:0]   status_period_last
);

    // Ring and window headers
    wire        beat_write;
    wire [2:0]  ring_queue_used;
    wire        ring_read;
    wire        ring_read_odd;
    wire [8:0]  ring_read_address;
    wire [31:0] even_data;
    wire [31:0] odd_data;
    wire        window_valid;
    wire [15:0] window_number;
    wire [21:0] window_base;
    wire [21:0] window_length;
    wire [21:0] window_committed;
    wire        window_pop;
    wire        window_release;
    wire [21:0] window_release_offset;

    trk_window_queue u_windows (
        .clk             (clk),
        .rst_n           (rst_n),
        .smp_valid       (smp_valid),
        .smp_first       (smp_first),
        .smp_data        (smp_data),
        .beat_write      (beat_write),
        .queue_used      (ring_queue_used),
        .free_beats      (smp_free_beats),
        .free_headers    (smp_free_headers),
        .stray           (ev_stray_beat),
        .head_valid      (window_valid),
        .head_number     (window_number),
        .head_base       (window_base),
        .head_length     (window_length),
        .head_committed  (window_committed),
        .pop             (window_pop),
        .release_valid   (window_release),
        .release_offset  (window_release_offset)
    );

    trk_ring u_ring (
        .clk          (clk),
        .rst_n        (rst_n),
        .beat_write   (beat_write),
        .beat_data    (smp_data),
        .read_valid   (ring_read),
        .read_odd     (ring_read_odd),
        .read_address (ring_read_address),
        .even_data    (even_data),
        .odd_data     (odd_data),
        .queue_used   (ring_queue_used)
    );

    // Symbol memory and run headers
    wire        word_write;
    wire [1:0]  symbol_queue_used;
    wire [2:0]  symbol_halves_pending;
    wire        symbol_read;
    wire [8:0]  symbol_read_address;
    wire [15:0] symbol_data;
    wire        run_valid;
    wire [15:0] run_number;
    wire [10:0] run_base;
    wire [12:0] run_count;
    wire [8:0]  run_words;
    wire [10:0] run_committed;
    wire        run_pop;
    wire        run_release;
    wire [8:0]  run_release_offset;

    trk_run_queue u_runs (
        .clk             (clk),
        .rst_n           (rst_n),
        .sym_valid       (sym_valid),
        .sym_first       (sym_first),
        .sym_data        (sym_data),
        .word_write      (word_write),
        .queue_used      (symbol_queue_used),
        .halves_pending  (symbol_halves_pending),
        .free_words      (sym_free_words),
        .free_headers    (sym_free_headers),
        .stray           (ev_stray_word),
        .head_valid      (run_valid),
        .head_number     (run_number),
        .head_base       (run_base),
        .head_count      (run_count),
        .head_words      (run_words),
        .head_committed  (run_committed),
        .pop             (run_pop),
        .release_valid   (run_release),
        .release_offset  (run_release_offset)
    );

    trk_symbol_store u_symbols (
        .clk            (clk),
        .rst_n          (rst_n),
        .word_write     (word_write),
        .word_data      (sym_data),
        .read_valid     (symbol_read),
        .read_address   (symbol_read_address),
        .symbol_data    (symbol_data),
        .queue_used     (symbol_queue_used),
        .halves_pending (symbol_halves_pending)
    );

    // Pairing, sub-block sequencing and records
    wire         packet_load;
    wire [21:0]  seed_delay;
    wire [7:0]   seed_phase;
    wire [15:0]  seed_frequency;
    wire [15:0]  seed_amplitude;
    wire [31:0]  seed_code;
    wire [2:0]   sf_code;
    wire         position_valid;
    wire [22:0]  position_first;
    wire [22:0]  position_last;
    wire         subblock_start;
    wire         slot_valid;
    wire         slot_first;
    wire         slot_last;
    wire         slot_odd_index;
    wire         slot_zero;
    wire         slot_odd_word;
    wire         slot_high_half;
    wire         slot_theta;
    wire         record_done;
    wire [1:0]   records_buffered;
    wire         record_write;
    wire [15:0]  record_packet;
    wire [13:0]  record_index;
    wire         record_last;
    wire         clock_enable;

    trk_lane_control u_control (
        .clk                    (clk),
        .rst_n                  (rst_n),
        .seed_valid             (seed_valid),
        .seed_data              (seed_data),
        .seed_ready             (seed_ready),
        .window_valid           (window_valid),
        .window_number          (window_number),
        .window_base            (window_base),
        .window_length          (window_length),
        .window_committed       (window_committed),
        .window_pop             (window_pop),
        .window_release         (window_release),
        .window_release_offset  (window_release_offset),
        .run_valid              (run_valid),
        .run_number             (run_number),
        .run_base               (run_base),
        .run_count              (run_count),
        .run_words              (run_words),
        .run_committed          (run_committed),
        .run_pop                (run_pop),
        .run_release            (run_release),
        .run_release_offset     (run_release_offset),
        .ring_read              (ring_read),
        .ring_read_odd          (ring_read_odd),
        .ring_read_address      (ring_read_address),
        .symbol_read            (symbol_read),
        .symbol_read_address    (symbol_read_address),
        .packet_load            (packet_load),
        .seed_delay             (seed_delay),
        .seed_phase             (seed_phase),
        .seed_frequency         (seed_frequency),
        .seed_amplitude         (seed_amplitude),
        .seed_code              (seed_code),
        .sf_code                (sf_code),
        .position_valid         (position_valid),
        .position_first         (position_first),
        .position_last          (position_last),
        .subblock_start         (subblock_start),
        .slot_valid             (slot_valid),
        .slot_first             (slot_first),
        .slot_last              (slot_last),
        .slot_odd_index         (slot_odd_index),
        .slot_zero              (slot_zero),
        .slot_odd_word          (slot_odd_word),
        .slot_high_half         (slot_high_half),
        .slot_theta             (slot_theta),
        .record_done            (record_done),
        .records_buffered       (records_buffered),
        .record_write           (record_write),
        .record_packet          (record_packet),
        .record_index           (record_index),
        .record_last            (record_last),
        .clock_enable           (clock_enable),
        .ev_packet_done         (ev_packet_done),
        .ev_seed_discarded      (ev_seed_discarded),
        .ev_window_discarded    (ev_window_discarded),
        .ev_run_discarded       (ev_run_discarded),
        .status_tracking        (status_tracking),
        .status_waiting         (status_waiting),
        .status_turnaround_max  (status_turnaround_max),
        .status_period_last     (status_period_last)
    );

    // Gate the engine. Storage, control and the record buffer stay on clk,
    // so that the lane wakes on traffic and a waiting record keeps its clock.
    wire engine_clk;

    trk_clock_gate u_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (scan_en),
        .gated_clk   (engine_clk)
    );

    // Derotator, whose multipliers the interpolator uses between sub-blocks
    wire               share_load;
    wire signed [7:0]  share_x_i;
    wire signed [7:0]  share_x_q;
    wire signed [10:0] share_cosine;
    wire signed [10:0] share_sine;
    wire signed [18:0] product_ic;
    wire signed [18:0] product_qs;
    wire signed [18:0] product_qc;
    wire signed [18:0] product_is;
    wire [23:0]       frequency;
    wire [23:0]       theta;
    wire              y_valid;
    wire              y_first;
    wire              y_odd_index;
    wire signed [9:0] y_i;
    wire signed [9:0] y_q;

    trk_derotator u_derotator (
        .clk            (engine_clk),
        .rst_n          (rst_n),
        .load           (packet_load),
        .phase_seed     (seed_phase),
        .start          (subblock_start),
        .frequency      (frequency),
        .theta          (theta),
        .slot_valid     (slot_valid),
        .slot_first     (slot_first),
        .slot_odd_index (slot_odd_index),
        .slot_zero      (slot_zero),
        .slot_odd_word  (slot_odd_word),
        .slot_high_half (slot_high_half),
        .slot_theta     (slot_theta),
        .even_data      (even_data),
        .odd_data       (odd_data),
        .share_load     (share_load),
        .share_x_i      (share_x_i),
        .share_x_q      (share_x_q),
        .share_cosine   (share_cosine),
        .share_sine     (share_sine),
        .product_ic     (product_ic),
        .product_qs     (product_qs),
        .product_qc     (product_qc),
        .product_is     (product_is),
        .y_valid        (y_valid),
        .y_first        (y_first),
        .y_odd_index    (y_odd_index),
        .y_i            (y_i),
        .y_q            (y_q)
    );

    // Re-spreader and correlator bank
    wire [2:0]  ref_valid;
    wire [2:0]  ref_i_negative;
    wire [2:0]  ref_q_negative;
    wire [71:0] reduced_i;
    wire [71:0] reduced_q;

    trk_respreader u_respreader (
        .clk            (engine_clk),
        .rst_n          (rst_n),
        .load           (packet_load),
        .code_seed      (seed_code),
        .sf_code        (sf_code),
        .run_words      (run_words),
        .symbol_data    (symbol_data),
        .y_valid        (y_valid),
        .y_first        (y_first),
        .y_odd_index    (y_odd_index),
        .ref_valid      (ref_valid),
        .ref_i_negative (ref_i_negative),
        .ref_q_negative (ref_q_negative)
    );

    trk_correlator u_correlator (
        .clk            (engine_clk),
        .rst_n          (rst_n),
        .y_valid        (y_valid),
        .y_first        (y_first),
        .y_odd_index    (y_odd_index),
        .y_i            (y_i),
        .y_q            (y_q),
        .ref_valid      (ref_valid),
        .ref_i_negative (ref_i_negative),
        .ref_q_negative (ref_q_negative),
        .reduced_i      (reduced_i),
        .reduced_q      (reduced_q)
    );

    // Interpolator and loop update engine
    wire [4:0]         turn;
    wire [4:0]         mu;
    wire signed [10:0] prompt_i;
    wire signed [10:0] prompt_q;
    wire [20:0]        power_sum;
    wire signed [21:0] power_difference;

    trk_interpolator u_interpolator (
        .clk              (engine_clk),
        .rst_n            (rst_n),
        .start            (subblock_start),
        .phase            (mu),
        .turn             (turn),
        .reduced_i        (reduced_i),
        .reduced_q        (reduced_q),
        .share_load       (share_load),
        .share_x_i        (share_x_i),
        .share_x_q        (share_x_q),
        .share_cosine     (share_cosine),
        .share_sine       (share_sine),
        .product_ic       (product_ic),
        .product_qs       (product_qs),
        .product_qc       (product_qc),
        .product_is       (product_is),
        .prompt_i         (prompt_i),
        .prompt_q         (prompt_q),
        .power_sum        (power_sum),
        .power_difference (power_difference)
    );

    wire [31:0] record_delay;
    wire [15:0] record_phase;
    wire [15:0] record_amplitude;

    trk_loop_engine u_loop (
        .clk              (engine_clk),
        .rst_n            (rst_n),
        .load             (packet_load),
        .seed_delay       (seed_delay),
        .seed_frequency   (seed_frequency),
        .seed_amplitude   (seed_amplitude),
        .start            (subblock_start),
        .gain_delay       (gain_delay),
        .gain_frequency   (gain_frequency),
        .gain_amplitude   (gain_amplitude),
        .coupling         (coupling),
        .slot_valid       (slot_valid),
        .slot_last        (slot_last),
        .theta            (theta),
        .prompt_i         (prompt_i),
        .prompt_q         (prompt_q),
        .power_sum        (power_sum),
        .power_difference (power_difference),
        .turn             (turn),
        .frequency        (frequency),
        .mu               (mu),
        .position_valid   (position_valid),
        .position_first   (position_first),
        .position_last    (position_last),
        .record_done      (record_done),
        .record_delay     (record_delay),
        .record_phase     (record_phase),
        .record_amplitude (record_amplitude)
    );

    // Record buffer ahead of the record queue
    wire [118:0] buffered;
    wire [118:0] record_fields = {record_last, record_amplitude, record_phase, frequency,
                                  record_delay, record_index, record_packet};

    trk_record_buffer #(
        .WIDTH (119)
    ) u_records (
        .clk        (clk),
        .rst_n      (rst_n),
        .write      (record_write),
        .record     (record_fields),
        .out_valid  (rec_valid),
        .out_record (buffered),
        .out_ready  (rec_ready),
        .used       (records_buffered)
    );

    // Beat 0 in the low half, beat 1 in the high half
    wire [1:0] lane_tag = LANE;

    assign rec_data = {7'd0, buffered[118:62], buffered[61:30], lane_tag, buffered[29:0]};

endmodule
