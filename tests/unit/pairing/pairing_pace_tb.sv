// Pairing pace testbench

`timescale 1ns / 1ps

module pairing_pace_tb;

    parameter int LANES = 2;

    localparam real PERIOD_NS = 8.138;
    localparam int HISTOGRAM = 64;

    // Keep every seed older than the window, so that each decision
    // discards the head seed
    localparam logic [15:0] WINDOW_NUMBER = 16'h4000;
    localparam logic [15:0] SEED_NUMBER_MASK = 16'h0FFF;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    always #(PERIOD_NS / 2.0) clk = !clk;

    // Descriptor port and hand-off
    logic        dsc_valid = 1'b0;
    logic        dsc_last = 1'b0;
    logic [1:0]  dsc_lane = 2'd0;
    logic [31:0] dsc_data = 32'd0;
    wire  [LANES-1:0]     dsc_ready;
    wire  [LANES-1:0]     seed_valid;
    wire  [LANES-1:0]     seed_ready;
    wire  [128*LANES-1:0] seed_data;
    wire  [LANES-1:0]     seed_overflow;
    wire  [6*LANES-1:0]   seeds_queued;
    wire  [LANES-1:0]     seed_discarded;
    wire  [LANES-1:0]     next_seed;

    trk_dispatch #(
        .NUM_LANES (LANES)
    ) u_dispatch (
        .clk            (clk),
        .rst_n          (rst_n),
        .dsc_valid      (dsc_valid),
        .dsc_ready      (dsc_ready),
        .dsc_last       (dsc_last),
        .dsc_lane       (dsc_lane),
        .dsc_data       (dsc_data),
        .seed_valid     (seed_valid),
        .seed_data      (seed_data),
        .seed_ready     (seed_ready),
        .bad_lane       (),
        .bad_descriptor (),
        .seed_overflow  (seed_overflow),
        .seeds_queued   (seeds_queued)
    );

    // Give each lane control a window newer than every seed and no run
    genvar k;
    generate
        for (k = 0; k < LANES; k = k + 1) begin : g_lane
            // Tell whether the lane's next seed is stored or in its hand-off register
            assign next_seed[k] = (u_dispatch.g_lane[k].stored != 6'd0) || u_dispatch.g_hand_off[k].holding;

            trk_lane_control u_control (
                .clk                   (clk),
                .rst_n                 (rst_n),
                .seed_valid            (seed_valid[k]),
                .seed_data             (seed_data[128*k +: 128]),
                .seed_ready            (seed_ready[k]),
                .window_valid          (1'b1),
                .window_number         (WINDOW_NUMBER),
                .window_base           (22'd0),
                .window_length         (22'd128),
                .window_committed      (22'd0),
                .window_pop            (),
                .window_release        (),
                .window_release_offset (),
                .run_valid             (1'b0),
                .run_number            (16'd0),
                .run_base              (11'd0),
                .run_count             (13'd0),
                .run_words             (9'd0),
                .run_committed         (11'd0),
                .run_pop               (),
                .run_release           (),
                .run_release_offset    (),
                .ring_read             (),
                .ring_read_odd         (),
                .ring_read_address     (),
                .symbol_read           (),
                .symbol_read_address   (),
                .packet_load           (),
                .seed_delay            (),
                .seed_phase            (),
                .seed_frequency        (),
                .seed_amplitude        (),
                .seed_code             (),
                .sf_code               (),
                .position_valid        (1'b0),
                .position_first        (23'd0),
                .position_last         (23'd0),
                .subblock_start        (),
                .slot_valid            (),
                .slot_first            (),
                .slot_last             (),
                .slot_odd_index        (),
                .slot_zero             (),
                .slot_odd_word         (),
                .slot_high_half        (),
                .slot_theta            (),
                .record_done           (1'b0),
                .records_buffered      (2'd0),
                .record_write          (),
                .record_packet         (),
                .record_index          (),
                .record_last           (),
                .clock_enable          (),
                .ev_packet_done        (),
                .ev_seed_discarded     (seed_discarded[k]),
                .ev_window_discarded   (),
                .ev_run_discarded      (),
                .status_tracking       (),
                .status_waiting        (),
                .status_turnaround_max (),
                .status_period_last    ()
            );
        end
    endgenerate

    // Measure the gaps between decisions. The discard event comes two
    // cycles after its decision, and a gap counts only when the lane had
    // its next seed in the cycle of the decision.
    longint cycle = 0;
    longint decision_cycle [LANES];
    bit     counted [LANES];
    bit     had_seed_1 [LANES];
    bit     had_seed_2 [LANES];
    int     worst [LANES];
    longint decisions [LANES];
    longint gaps [LANES][HISTOGRAM];

    always @(posedge clk) begin
        if (rst_n) begin
            cycle++;
            for (int lane = 0; lane < LANES; lane++) begin
                if (seed_discarded[lane]) begin
                    longint decided;
                    int gap;
                    decided = cycle - 2;
                    if (counted[lane]) begin
                        gap = decided - decision_cycle[lane];
                        if (gap > worst[lane])
                            worst[lane] = gap;
                        gaps[lane][(gap < HISTOGRAM) ? gap : HISTOGRAM - 1]++;
                    end
                    decisions[lane]++;
                    decision_cycle[lane] = decided;
                    counted[lane] = had_seed_2[lane];
                end
                had_seed_2[lane] = had_seed_1[lane];
                had_seed_1[lane] = next_seed[lane];
            end
        end
    end

    // Send a descriptor word in every cycle, the lanes interleaved at
    // random and half of the words for the favoured lane when one is given
    int run_seed;
    int favoured;
    int words;
    int bounds [3];
    int position [4];
    logic [15:0] number = 16'd0;

    initial begin
        int failures;
        if (!$value$plusargs("seed=%d", run_seed))
            run_seed = 1;
        if (!$value$plusargs("favoured=%d", favoured))
            favoured = -1;
        if (!$value$plusargs("words=%d", words))
            words = 400000;
        if (!$value$plusargs("bound0=%d", bounds[0]))
            bounds[0] = 0;
        if (!$value$plusargs("bound1=%d", bounds[1]))
            bounds[1] = 0;
        if (!$value$plusargs("bound2=%d", bounds[2]))
            bounds[2] = 0;
        void'($urandom(run_seed));

        $display("pairing pace: %0d lanes, %0d descriptor words, seed %0d, favoured lane %0d",
                 LANES, words, run_seed, favoured);
        for (int lane = 0; lane < 4; lane++)
            position[lane] = 0;

        // Release the reset, then send the words
        repeat (3) @(posedge clk);
        rst_n <= 1'b1;
        repeat (3) @(posedge clk);
        for (int word = 0; word < words; word++) begin
            int lane;
            @(negedge clk);
            if (favoured >= 0 && $urandom_range(99) < 50)
                lane = favoured;
            else
                lane = $urandom_range(LANES - 1);
            dsc_valid = 1'b1;
            dsc_lane = lane;
            dsc_last = (position[lane] == 3);
            dsc_data = (position[lane] == 0) ? {3'd1, 13'd100, number} : $urandom;
            if (position[lane] == 0)
                number = (number + 16'd1) & SEED_NUMBER_MASK;
            position[lane] = (position[lane] + 1) % 4;
        end
        @(negedge clk);
        dsc_valid = 1'b0;
        repeat (200) @(posedge clk);

        // Report each lane against its bound
        failures = 0;
        for (int lane = 0; lane < LANES; lane++) begin
            string counts;
            counts = "";
            for (int gap = 0; gap < HISTOGRAM; gap++)
                if (gaps[lane][gap] != 0)
                    counts = {counts, $sformatf(" %0d:%0d", gap, gaps[lane][gap])};
            $display("pairing pace: lane %0d, %0d seeds discarded, largest gap %0d cycles (bound %0s), gaps:count%s",
                     lane, decisions[lane], worst[lane],
                     (bounds[lane] > 0) ? $sformatf("%0d", bounds[lane]) : "none", counts);
            if (decisions[lane] < words / 32) begin
                $display("ERROR lane %0d discarded only %0d seeds", lane, decisions[lane]);
                failures++;
            end
            if (bounds[lane] > 0 && worst[lane] > bounds[lane]) begin
                $display("ERROR lane %0d took %0d cycles between decisions, above the bound of %0d",
                         lane, worst[lane], bounds[lane]);
                failures++;
            end
        end
        if (failures == 0) begin
            $display("PAIRING PACE PASS");
        end else begin
            $error("PAIRING PACE FAIL");
        end
        $finish;
    end

endmodule
