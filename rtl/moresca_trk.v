// Moresca-TRK tracker bank

module moresca_trk #(
    parameter NUM_LANES = 2
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 pclk,
    input  wire                 presetn,

    // Samples, north
    input  wire                 smp_valid,
    output wire [NUM_LANES-1:0] smp_ready,
    input  wire                 smp_first,
    input  wire [1:0]           smp_lane,
    input  wire [63:0]          smp_data,

    // Descriptors, west
    input  wire                 dsc_valid,
    output wire [NUM_LANES-1:0] dsc_ready,
    input  wire                 dsc_last,
    input  wire [1:0]           dsc_lane,
    input  wire [31:0]          dsc_data,

    // Symbols, west
    input  wire                 sym_valid,
    output wire [NUM_LANES-1:0] sym_ready,
    input  wire                 sym_first,
    input  wire [1:0]           sym_lane,
    input  wire [31:0]          sym_data,

    // Estimates, south
    output wire                 est_valid,
    input  wire                 est_ready,
    output wire                 est_last,
    output wire [63:0]          est_data,

    // APB, east
    input  wire [11:0]          paddr,
    input  wire                 psel,
    input  wire                 penable,
    input  wire                 pwrite,
    input  wire [31:0]          pwdata,
    input  wire [3:0]           pstrb,
    output wire [31:0]          prdata,
    output wire                 pready,
    output wire                 pslverr,

    // Test
    input  wire                 test_mode,
    input  wire                 scan_en,
    input  wire [15:0]          scan_in,
    output wire [15:0]          scan_out
);

    // Column boundaries between the die centre and a lane
    function integer centre_stages;
        input integer lane;
        input integer lanes;
        begin
            if (2 * lane + 2 < lanes)
                centre_stages = (lanes + 1) / 2 - lane - 1;
            else if (2 * lane > lanes)
                centre_stages = lane - lanes / 2;
            else
                centre_stages = 0;
        end
    endfunction

    localparam EAST_LANE = NUM_LANES - 1;

    // Scan chains are stitched in layout
    assign scan_out = 16'd0;

    // Reset synchronizers, one for each region
    wire sample_router_rst_n;
    wire symbol_router_rst_n;
    wire dispatch_rst_n;
    wire record_queue_rst_n;
    wire core_regs_rst_n;
    wire apb_rst_n;
    wire core_reset_seen_n;

    trk_reset_sync u_sample_router_reset (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_n_sync (sample_router_rst_n)
    );

    trk_reset_sync u_symbol_router_reset (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_n_sync (symbol_router_rst_n)
    );

    trk_reset_sync u_dispatch_reset (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_n_sync (dispatch_rst_n)
    );

    trk_reset_sync u_record_queue_reset (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_n_sync (record_queue_rst_n)
    );

    trk_reset_sync u_core_regs_reset (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_n_sync (core_regs_rst_n)
    );

    trk_reset_sync u_apb_reset (
        .clk        (pclk),
        .rst_n      (presetn),
        .test_mode  (test_mode),
        .rst_n_sync (apb_rst_n)
    );

    // Core reset as seen from the APB clock
    trk_reset_sync u_core_reset_in_pclk (
        .clk        (pclk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_n_sync (core_reset_seen_n)
    );

    // Lane-side buses
    wire [NUM_LANES-1:0]     lane_smp_valid;
    wire [NUM_LANES-1:0]     lane_smp_first;
    wire [64*NUM_LANES-1:0]  lane_smp_data;
    wire [10*NUM_LANES-1:0]  lane_smp_free_beats;
    wire [3*NUM_LANES-1:0]   lane_smp_free_headers;
    wire [NUM_LANES-1:0]     lane_sym_valid;
    wire [NUM_LANES-1:0]     lane_sym_first;
    wire [32*NUM_LANES-1:0]  lane_sym_data;
    wire [9*NUM_LANES-1:0]   lane_sym_free_words;
    wire [3*NUM_LANES-1:0]   lane_sym_free_headers;
    wire [NUM_LANES-1:0]     lane_seed_valid;
    wire [128*NUM_LANES-1:0] lane_seed_data;
    wire [NUM_LANES-1:0]     lane_seed_ready;
    wire [NUM_LANES-1:0]     lane_rec_valid;
    wire [128*NUM_LANES-1:0] lane_rec_data;
    wire [NUM_LANES-1:0]     lane_rec_ready;

    // Shared events at their sources
    wire                     sample_bad_lane;
    wire                     symbol_bad_lane;
    wire                     dispatch_bad_lane;
    wire                     dispatch_bad_descriptor;
    wire [NUM_LANES-1:0]     dispatch_seed_overflow;
    wire [6*NUM_LANES-1:0]   dispatch_seeds_queued;

    // Configuration and lane reports at the east end
    wire [3:0]               gain_delay;
    wire [3:0]               gain_frequency;
    wire [3:0]               gain_amplitude;
    wire [15:0]              coupling;
    wire [NUM_LANES-1:0]     east_packet_done;
    wire [NUM_LANES-1:0]     east_seed_discarded;
    wire [NUM_LANES-1:0]     east_window_discarded;
    wire [NUM_LANES-1:0]     east_run_discarded;
    wire [NUM_LANES-1:0]     east_stray_beat;
    wire [NUM_LANES-1:0]     east_stray_word;
    wire [NUM_LANES-1:0]     east_tracking;
    wire [NUM_LANES-1:0]     east_waiting;
    wire [8*NUM_LANES-1:0]   east_turnaround_max;
    wire [8*NUM_LANES-1:0]   east_period_last;

    trk_sample_router #(
        .NUM_LANES (NUM_LANES)
    ) u_sample_router (
        .clk               (clk),
        .rst_n             (sample_router_rst_n),
        .smp_valid         (smp_valid),
        .smp_ready         (smp_ready),
        .smp_first         (smp_first),
        .smp_lane          (smp_lane),
        .smp_data          (smp_data),
        .lane_valid        (lane_smp_valid),
        .lane_first        (lane_smp_first),
        .lane_data         (lane_smp_data),
        .lane_free_beats   (lane_smp_free_beats),
        .lane_free_headers (lane_smp_free_headers),
        .bad_lane          (sample_bad_lane)
    );

    trk_symbol_router #(
        .NUM_LANES (NUM_LANES)
    ) u_symbol_router (
        .clk               (clk),
        .rst_n             (symbol_router_rst_n),
        .sym_valid         (sym_valid),
        .sym_ready         (sym_ready),
        .sym_first         (sym_first),
        .sym_lane          (sym_lane),
        .sym_data          (sym_data),
        .lane_valid        (lane_sym_valid),
        .lane_first        (lane_sym_first),
        .lane_data         (lane_sym_data),
        .lane_free_words   (lane_sym_free_words),
        .lane_free_headers (lane_sym_free_headers),
        .bad_lane          (symbol_bad_lane)
    );

    trk_dispatch #(
        .NUM_LANES (NUM_LANES)
    ) u_dispatch (
        .clk            (clk),
        .rst_n          (dispatch_rst_n),
        .dsc_valid      (dsc_valid),
        .dsc_ready      (dsc_ready),
        .dsc_last       (dsc_last),
        .dsc_lane       (dsc_lane),
        .dsc_data       (dsc_data),
        .seed_valid     (lane_seed_valid),
        .seed_data      (lane_seed_data),
        .seed_ready     (lane_seed_ready),
        .bad_lane       (dispatch_bad_lane),
        .bad_descriptor (dispatch_bad_descriptor),
        .seed_overflow  (dispatch_seed_overflow),
        .seeds_queued   (dispatch_seeds_queued)
    );

    trk_record_queue #(
        .NUM_LANES (NUM_LANES)
    ) u_record_queue (
        .clk       (clk),
        .rst_n     (record_queue_rst_n),
        .rec_valid (lane_rec_valid),
        .rec_data  (lane_rec_data),
        .rec_ready (lane_rec_ready),
        .est_valid (est_valid),
        .est_ready (est_ready),
        .est_last  (est_last),
        .est_data  (est_data)
    );

    // Lanes, each with its own reset and its spine stages to the east end
    genvar lane;
    generate
        for (lane = 0; lane < NUM_LANES; lane = lane + 1) begin : g_lane
            localparam EAST_STAGES = EAST_LANE - lane;

            wire        lane_rst_n;
            wire [3:0]  lane_gain_delay;
            wire [3:0]  lane_gain_frequency;
            wire [3:0]  lane_gain_amplitude;
            wire [15:0] lane_coupling;
            wire [5:0]  events;
            wire [17:0] status;

            trk_reset_sync u_reset (
                .clk        (clk),
                .rst_n      (rst_n),
                .test_mode  (test_mode),
                .rst_n_sync (lane_rst_n)
            );

            // Carry the configuration west to the lane
            trk_pipe #(
                .WIDTH       (28),
                .DEPTH       (EAST_STAGES),
                .RESET_VALUE ({16'd0, 12'h342})
            ) u_configuration (
                .clk   (clk),
                .rst_n (core_regs_rst_n),
                .d     ({coupling, gain_amplitude, gain_frequency, gain_delay}),
                .q     ({lane_coupling, lane_gain_amplitude, lane_gain_frequency, lane_gain_delay})
            );

            trk_lane #(
                .LANE (lane)
            ) u_lane (
                .clk                   (clk),
                .rst_n                 (lane_rst_n),
                .scan_en               (scan_en),
                .smp_valid             (lane_smp_valid[lane]),
                .smp_first             (lane_smp_first[lane]),
                .smp_data              (lane_smp_data[64*lane +: 64]),
                .smp_free_beats        (lane_smp_free_beats[10*lane +: 10]),
                .smp_free_headers      (lane_smp_free_headers[3*lane +: 3]),
                .sym_valid             (lane_sym_valid[lane]),
                .sym_first             (lane_sym_first[lane]),
                .sym_data              (lane_sym_data[32*lane +: 32]),
                .sym_free_words        (lane_sym_free_words[9*lane +: 9]),
                .sym_free_headers      (lane_sym_free_headers[3*lane +: 3]),
                .seed_valid            (lane_seed_valid[lane]),
                .seed_data             (lane_seed_data[128*lane +: 128]),
                .seed_ready            (lane_seed_ready[lane]),
                .rec_valid             (lane_rec_valid[lane]),
                .rec_data              (lane_rec_data[128*lane +: 128]),
                .rec_ready             (lane_rec_ready[lane]),
                .gain_delay            (lane_gain_delay),
                .gain_frequency        (lane_gain_frequency),
                .gain_amplitude        (lane_gain_amplitude),
                .coupling              (lane_coupling),
                .ev_packet_done        (events[0]),
                .ev_seed_discarded     (events[1]),
                .ev_window_discarded   (events[2]),
                .ev_run_discarded      (events[3]),
                .ev_stray_beat         (events[4]),
                .ev_stray_word         (events[5]),
                .status_tracking       (status[0]),
                .status_waiting        (status[1]),
                .status_turnaround_max (status[9:2]),
                .status_period_last    (status[17:10])
            );

            // Carry the events and status east to the core registers
            trk_pipe #(
                .WIDTH (24),
                .DEPTH (EAST_STAGES)
            ) u_report (
                .clk   (clk),
                .rst_n (core_regs_rst_n),
                .d     ({status, events}),
                .q     ({east_period_last[8*lane +: 8], east_turnaround_max[8*lane +: 8],
                         east_waiting[lane], east_tracking[lane],
                         east_stray_word[lane], east_stray_beat[lane], east_run_discarded[lane],
                         east_window_discarded[lane], east_seed_discarded[lane], east_packet_done[lane]})
            );
        end
    endgenerate

    // Carry the shared events to the east end
    wire                   east_sample_bad_lane;
    wire                   east_symbol_bad_lane;
    wire                   east_dispatch_bad_lane;
    wire                   east_bad_descriptor;
    wire [NUM_LANES-1:0]   east_seed_overflow;
    wire [6*NUM_LANES-1:0] east_seeds_queued;

    trk_pipe #(
        .WIDTH (1),
        .DEPTH (centre_stages(EAST_LANE, NUM_LANES))
    ) u_sample_report (
        .clk   (clk),
        .rst_n (core_regs_rst_n),
        .d     (sample_bad_lane),
        .q     (east_sample_bad_lane)
    );

    trk_pipe #(
        .WIDTH (7 * NUM_LANES + 3),
        .DEPTH (EAST_LANE)
    ) u_west_report (
        .clk   (clk),
        .rst_n (core_regs_rst_n),
        .d     ({dispatch_seeds_queued, dispatch_seed_overflow, dispatch_bad_descriptor, dispatch_bad_lane, symbol_bad_lane}),
        .q     ({east_seeds_queued, east_seed_overflow, east_bad_descriptor, east_dispatch_bad_lane, east_symbol_bad_lane})
    );

    // Register crossing
    wire        request;
    wire        acknowledge;
    wire [9:0]  cross_address;
    wire        cross_write;
    wire [31:0] cross_write_data;
    wire [3:0]  cross_strobe;
    wire [31:0] cross_read_data;

    trk_apb_regs #(
        .NUM_LANES (NUM_LANES)
    ) u_apb_regs (
        .pclk             (pclk),
        .presetn          (apb_rst_n),
        .core_reset_n     (core_reset_seen_n),
        .paddr            (paddr),
        .psel             (psel),
        .penable          (penable),
        .pwrite           (pwrite),
        .pwdata           (pwdata),
        .pstrb            (pstrb),
        .prdata           (prdata),
        .pready           (pready),
        .pslverr          (pslverr),
        .request          (request),
        .acknowledge      (acknowledge),
        .cross_address    (cross_address),
        .cross_write      (cross_write),
        .cross_write_data (cross_write_data),
        .cross_strobe     (cross_strobe),
        .cross_read_data  (cross_read_data)
    );

    trk_core_regs #(
        .NUM_LANES (NUM_LANES)
    ) u_core_regs (
        .clk                 (clk),
        .rst_n               (core_regs_rst_n),
        .request             (request),
        .acknowledge         (acknowledge),
        .cross_address       (cross_address),
        .cross_write         (cross_write),
        .cross_write_data    (cross_write_data),
        .cross_strobe        (cross_strobe),
        .cross_read_data     (cross_read_data),
        .gain_delay          (gain_delay),
        .gain_frequency      (gain_frequency),
        .gain_amplitude      (gain_amplitude),
        .coupling            (coupling),
        .bad_lane_sample     (east_sample_bad_lane),
        .bad_lane_symbol     (east_symbol_bad_lane),
        .bad_lane_descriptor (east_dispatch_bad_lane),
        .bad_descriptor      (east_bad_descriptor),
        .seed_overflow       (east_seed_overflow),
        .seeds_queued        (east_seeds_queued),
        .packet_done         (east_packet_done),
        .seed_discarded      (east_seed_discarded),
        .window_discarded    (east_window_discarded),
        .run_discarded       (east_run_discarded),
        .stray_beat          (east_stray_beat),
        .stray_word          (east_stray_word),
        .tracking            (east_tracking),
        .waiting             (east_waiting),
        .turnaround_max      (east_turnaround_max),
        .period_last         (east_period_last)
    );

endmodule
