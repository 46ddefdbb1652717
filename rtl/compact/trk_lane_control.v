// Lane control, wide ring

module trk_lane_control (
    input  wire        clk,
    input  wire        rst_n,

    // Seed hand-off
    input  wire        seed_valid,
    input  wire [127:0] seed_data,
    output wire        seed_ready,

    // Oldest window
    input  wire        window_valid,
    input  wire [15:0] window_number,
    input  wire [21:0] window_base,
    input  wire [21:0] window_length,
    input  wire [21:0] window_committed,
    output wire        window_pop,
    output reg         window_release,
    output reg  [21:0] window_release_offset,

    // Oldest run
    input  wire        run_valid,
    input  wire [15:0] run_number,
    input  wire [10:0] run_base,
    input  wire [12:0] run_count,
    input  wire [8:0]  run_words,
    input  wire [10:0] run_committed,
    output wire        run_pop,
    output reg         run_release,
    output reg  [8:0]  run_release_offset,

    // SRAM reads
    output reg         ring_read,
    output reg         ring_read_odd,
    output reg  [8:0]  ring_read_address,
    output reg         symbol_read,
    output reg  [8:0]  symbol_read_address,

    // Packet start and the seed that the engine loads
    output reg         packet_load,
    output wire [21:0] seed_delay,
    output wire [7:0]  seed_phase,
    output wire [15:0] seed_frequency,
    output wire [15:0] seed_amplitude,
    output wire [31:0] seed_code,
    output reg  [2:0]  sf_code,

    // Sub-block position from the engine
    input  wire        position_valid,
    input  wire [22:0] position_first,
    input  wire [22:0] position_last,

    // Sub-block start and the slot one cycle after its read
    output reg         subblock_start,
    output reg         slot_valid,
    output reg         slot_first,
    output reg         slot_last,
    output reg         slot_odd_index,
    output reg         slot_zero,
    output reg         slot_odd_word,
    output reg         slot_high_half,
    output reg         slot_theta,

    // Records
    input  wire        record_done,
    input  wire [1:0]  records_buffered,
    output wire        record_write,
    output reg  [15:0] record_packet,
    output reg  [13:0] record_index,
    output wire        record_last,

    // Clock gate, events and status
    output reg         clock_enable,
    output reg         ev_packet_done,
    output reg         ev_seed_discarded,
    output reg         ev_window_discarded,
    output reg         ev_run_discarded,
    output reg         status_tracking,
    output reg         status_waiting,
    output reg  [7:0]  status_turnaround_max,
    output reg  [7:0]  status_period_last
);

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] STARTING = 2'd1;
    localparam [1:0] TRACKING = 2'd2;
    localparam [1:0] ENDING = 2'd3;

    localparam [7:0] LAST_SLOT = 8'd131;
    localparam [7:0] THETA_SLOT = 8'd128;

    // At spreading factor 4 a sub-block needs a second symbol half. It is read
    // in slot 66, so the capture register changes after chip 31 has used it
    // and before chip 32 needs it.
    localparam [7:0] SECOND_SYMBOL_SLOT = 8'd66;

    // Seed register. It takes the next seed while a packet runs, and frees
    // itself, raising seed_ready, when its packet starts or it is discarded.
    reg         seed_held;
    reg  [15:0] seed_number;
    reg  [12:0] seed_count;
    reg  [2:0]  seed_sf;
    reg  [31:0] seed_code_word;
    reg  [21:0] seed_delay_word;
    reg  [7:0]  seed_phase_word;
    reg  [15:0] seed_frequency_word;
    reg  [15:0] seed_amplitude_word;
    reg  [1:0]  state;
    reg         act_pop_window;
    reg         act_pop_run;
    reg         act_drop_seed;
    reg         running;

    wire [12:0] offered_count = (seed_data[28:16] > 13'd4096) ? 13'd4096 : seed_data[28:16];
    wire        seed_take = seed_valid && seed_ready;

    // Keep seed_ready low during reset
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
        end else begin
            running <= 1'b1;
        end
    end

    assign seed_ready = running && !seed_held;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seed_number <= 16'd0;
            seed_count <= 13'd0;
            seed_sf <= 3'd0;
            seed_code_word <= 32'd0;
            seed_delay_word <= 22'd0;
            seed_phase_word <= 8'd0;
            seed_frequency_word <= 16'd0;
            seed_amplitude_word <= 16'd0;
        end else if (seed_take) begin
            seed_number <= seed_data[15:0];
            seed_count <= offered_count;
            seed_sf <= seed_data[31:29];
            seed_code_word <= seed_data[63:32];
            seed_delay_word <= seed_data[85:64];
            seed_phase_word <= seed_data[95:88];
            seed_frequency_word <= seed_data[111:96];
            seed_amplitude_word <= seed_data[127:112];
        end
    end

    assign seed_delay = seed_delay_word;
    assign seed_phase = seed_phase_word;
    assign seed_frequency = seed_frequency_word;
    assign seed_amplitude = seed_amplitude_word;
    assign seed_code = seed_code_word;

    // Compare the head seed with the oldest window and run
    wire [15:0] window_age = window_number - seed_number;
    wire [15:0] run_age = run_number - seed_number;
    wire        window_older = window_valid && window_age[15];
    wire        run_older = run_valid && run_age[15];
    wire        seed_stale = (window_valid && window_age != 16'd0) || (run_valid && run_age != 16'd0);
    wire        pairing = (state == IDLE) && seed_held && !act_pop_window && !act_pop_run && !act_drop_seed;
    wire        decide_start = pairing && !window_older && !run_older && !seed_stale && window_valid && run_valid;

    // Sub-blocks of the packet
    reg  [13:0] subblock;
    reg  [14:0] subblock_count;
    reg         last_streamed;
    reg  [1:0]  records_reserved;

    wire [12:0] usable_symbols = (seed_count < run_count) ? seed_count : run_count;
    wire [18:0] usable_chips = {6'd0, usable_symbols} << seed_sf;
    wire        no_subblocks = (usable_chips[18:4] == 15'd0);

    // Symbol halves that sub-block n needs
    reg  [14:0] symbol_first_half;
    reg  [14:0] symbol_last_half;
    wire [19:0] first_chip = {subblock, 6'd0};
    wire [19:0] last_chip = {subblock, 6'd63};
    wire [3:0]  half_shift = {1'b0, sf_code} + 4'd5;
    wire [19:0] first_chip_half = first_chip >> half_shift;
    wire [19:0] last_chip_half = last_chip >> half_shift;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            symbol_first_half <= 15'd0;
            symbol_last_half <= 15'd0;
        end else begin
            symbol_first_half <= first_chip_half[14:0];
            symbol_last_half <= last_chip_half[14:0];
        end
    end

    // Read generator state
    reg         streaming;
    reg  [7:0]  slot;
    reg  [22:0] sample;
    reg  [8:0]  beat_address;

    // Read-stage slot
    reg         read_slot_valid;
    reg         read_slot_first;
    reg         read_slot_last;
    reg         read_slot_odd_index;
    reg         read_slot_zero;
    reg         read_slot_odd_word;
    reg         read_slot_high_half;
    reg         read_slot_theta;

    // Start condition, window part (in beats)
    wire signed [22:0] first_beat = {{2{position_first[22]}}, position_first[22:2]};
    wire signed [22:0] last_beat = {{2{position_last[22]}}, position_last[22:2]};
    wire signed [22:0] window_beats = {1'b0, window_length};
    wire signed [22:0] committed_beats = {1'b0, window_committed};
    wire        window_before = last_beat < 23'sd0;
    wire        window_after = first_beat >= window_beats;
    wire        window_ends = last_beat >= window_beats;
    wire        window_complete = committed_beats >= window_beats;
    wire        window_reached = committed_beats > last_beat;
    wire        samples_ready = window_before || window_after || (window_ends ? window_complete : window_reached);

    // Start condition, run part (in halves of 8 symbols)
    wire [14:0] run_halves = {5'd0, run_words, 1'b0};
    wire [14:0] committed_halves = {4'd0, run_committed};
    wire        run_after = symbol_first_half >= run_halves;
    wire        run_ends = symbol_last_half >= run_halves;
    wire        run_complete = committed_halves >= run_halves;
    wire        run_reached = committed_halves > symbol_last_half;
    wire        symbols_ready = run_after || (run_ends ? run_complete : run_reached);

    // Start condition, record room
    wire        record_room = ({1'b0, records_reserved} + {1'b0, records_buffered}) < 3'd2;

    wire        boundary = (state == TRACKING) && !streaming && !last_streamed && position_valid;
    wire        go = boundary && samples_ready && symbols_ready && record_room;

    // Slot sample inside the window
    wire        first_inside = !position_first[22] && (first_beat < window_beats);
    wire        sample_inside = !sample[22] && ({2'd0, sample[22:2]} < window_beats);
    wire [8:0]  first_address = window_base[8:0] + position_first[10:2];

    // Issue one slot a cycle, reading each word with its first sample
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            streaming <= 1'b0;
            slot <= 8'd0;
            sample <= 23'd0;
            beat_address <= 9'd0;
            ring_read <= 1'b0;
            ring_read_odd <= 1'b0;
            ring_read_address <= 9'd0;
            symbol_read <= 1'b0;
            symbol_read_address <= 9'd0;
            read_slot_valid <= 1'b0;
            read_slot_first <= 1'b0;
            read_slot_last <= 1'b0;
            read_slot_odd_index <= 1'b0;
            read_slot_zero <= 1'b0;
            read_slot_odd_word <= 1'b0;
            read_slot_high_half <= 1'b0;
            read_slot_theta <= 1'b0;
        end else if (go) begin
            streaming <= 1'b1;
            slot <= 8'd1;
            sample <= position_first + 23'd1;
            beat_address <= first_address + {8'd0, position_first[1:0] == 2'd3};
            ring_read <= first_inside;
            ring_read_odd <= position_first[1];
            ring_read_address <= first_address;
            symbol_read <= 1'b1;
            symbol_read_address <= run_base[8:0] + symbol_first_half[8:0];
            read_slot_valid <= 1'b1;
            read_slot_first <= 1'b1;
            read_slot_last <= 1'b0;
            read_slot_odd_index <= 1'b0;
            read_slot_zero <= !first_inside;
            read_slot_odd_word <= position_first[1];
            read_slot_high_half <= position_first[0];
            read_slot_theta <= 1'b0;
        end else if (streaming) begin
            streaming <= (slot != LAST_SLOT);
            slot <= slot + 8'd1;
            sample <= sample + 23'd1;
            beat_address <= beat_address + {8'd0, sample[1:0] == 2'd3};
            ring_read <= sample_inside && (sample[1:0] == 2'd0);
            ring_read_odd <= sample[1];
            ring_read_address <= beat_address;
            symbol_read <= (slot == SECOND_SYMBOL_SLOT) && (sf_code == 3'd0);
            symbol_read_address <= run_base[8:0] + symbol_first_half[8:0] + 9'd1;
            read_slot_valid <= 1'b1;
            read_slot_first <= 1'b0;
            read_slot_last <= (slot == LAST_SLOT);
            read_slot_odd_index <= slot[0];
            read_slot_zero <= !sample_inside;
            read_slot_odd_word <= sample[1];
            read_slot_high_half <= sample[0];
            read_slot_theta <= (slot == THETA_SLOT);
        end else begin
            ring_read <= 1'b0;
            symbol_read <= 1'b0;
            read_slot_valid <= 1'b0;
            read_slot_first <= 1'b0;
            read_slot_last <= 1'b0;
            read_slot_theta <= 1'b0;
        end
    end

    // Hand the slot to the engine one cycle after its read
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            subblock_start <= 1'b0;
            slot_valid <= 1'b0;
            slot_first <= 1'b0;
            slot_last <= 1'b0;
            slot_odd_index <= 1'b0;
            slot_zero <= 1'b0;
            slot_odd_word <= 1'b0;
            slot_high_half <= 1'b0;
            slot_theta <= 1'b0;
        end else begin
            subblock_start <= go;
            slot_valid <= read_slot_valid;
            slot_first <= read_slot_first;
            slot_last <= read_slot_last;
            slot_odd_index <= read_slot_odd_index;
            slot_zero <= read_slot_zero;
            slot_odd_word <= read_slot_odd_word;
            slot_high_half <= read_slot_high_half;
            slot_theta <= read_slot_theta;
        end
    end

    // Release the space below a sub-block that starts inside its window or
    // run. Past the end, the rest waits for the end of the packet.
    reg         release_ring;
    reg         release_symbols;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            release_ring <= 1'b0;
            release_symbols <= 1'b0;
            window_release <= 1'b0;
            window_release_offset <= 22'd0;
            run_release <= 1'b0;
            run_release_offset <= 9'd0;
        end else begin
            if (go) begin
                release_ring <= !window_after && !position_first[22];
                release_symbols <= !run_after;
                window_release_offset <= {2'd0, position_first[21:2]};
                run_release_offset <= {symbol_first_half[8:1], 1'b0};
            end
            window_release <= subblock_start && release_ring;
            run_release <= subblock_start && release_symbols;
        end
    end

    // Packet state
    wire last_slot_read = read_slot_valid && read_slot_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            seed_held <= 1'b0;
            act_pop_window <= 1'b0;
            act_pop_run <= 1'b0;
            act_drop_seed <= 1'b0;
            packet_load <= 1'b0;
            sf_code <= 3'd0;
            record_packet <= 16'd0;
            subblock <= 14'd0;
            subblock_count <= 15'd0;
            last_streamed <= 1'b0;
        end else begin
            act_pop_window <= pairing && window_older;
            act_pop_run <= pairing && !window_older && run_older;
            act_drop_seed <= pairing && !window_older && !run_older && seed_stale;
            packet_load <= decide_start;

            if (seed_take) begin
                seed_held <= 1'b1;
            end else if (act_drop_seed || packet_load) begin
                seed_held <= 1'b0;
            end

            case (state)
                IDLE: begin
                    if (decide_start) begin
                        state <= STARTING;
                    end
                end
                STARTING: begin
                    state <= no_subblocks ? ENDING : TRACKING;
                    sf_code <= seed_sf;
                    record_packet <= seed_number;
                    subblock <= 14'd0;
                    subblock_count <= usable_chips[18:4];
                    last_streamed <= 1'b0;
                end
                TRACKING: begin
                    if (last_slot_read) begin
                        if ({1'b0, subblock} == subblock_count - 15'd1) begin
                            last_streamed <= 1'b1;
                        end else begin
                            subblock <= subblock + 14'd1;
                        end
                    end
                    if (last_streamed && record_done) begin
                        state <= ENDING;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    assign window_pop = act_pop_window || (state == ENDING);
    assign run_pop = act_pop_run || (state == ENDING);

    // Reserve a record slot at each start
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            records_reserved <= 2'd0;
            record_index <= 14'd0;
        end else begin
            records_reserved <= records_reserved + {1'b0, go} - {1'b0, record_done};
            if (packet_load) begin
                record_index <= 14'd0;
            end else if (record_done) begin
                record_index <= record_index + 14'd1;
            end
        end
    end

    assign record_write = record_done;
    assign record_last = ({1'b0, record_index} == subblock_count - 15'd1);

    // Turnaround and period of sub-blocks that start without waiting. The
    // word that holds the last sample was read as many cycles before the last
    // slot as that sample's place in the word, so the count starts there.
    reg  [7:0]  since_last_read;
    reg  [7:0]  since_start;
    reg         waited;
    reg         start_on_time;
    reg         later_subblock;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            since_last_read <= 8'd0;
            since_start <= 8'd0;
            waited <= 1'b0;
            start_on_time <= 1'b0;
            later_subblock <= 1'b0;
            status_turnaround_max <= 8'd0;
            status_period_last <= 8'd0;
        end else begin
            if (last_slot_read) begin
                since_last_read <= 8'd1 + {6'd0, read_slot_odd_word, read_slot_high_half};
            end else if (since_last_read != 8'd255) begin
                since_last_read <= since_last_read + 8'd1;
            end
            if (subblock_start) begin
                since_start <= 8'd1;
            end else if (since_start != 8'd255) begin
                since_start <= since_start + 8'd1;
            end
            if (go) begin
                waited <= 1'b0;
                start_on_time <= !waited;
                later_subblock <= (subblock != 14'd0);
            end else if (boundary) begin
                waited <= 1'b1;
            end
            if (subblock_start && start_on_time && later_subblock) begin
                if (since_last_read > 8'd253) begin
                    status_turnaround_max <= 8'd255;
                end else if (since_last_read + 8'd2 > status_turnaround_max) begin
                    status_turnaround_max <= since_last_read + 8'd2;
                end
                status_period_last <= since_start;
            end
        end
    end

    // Events, status and the clock gate enable. The gate stays open during
    // reset, so that the engine's registers are clocked while reset holds
    // them, also in a simulation that starts from random states.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ev_packet_done <= 1'b0;
            ev_seed_discarded <= 1'b0;
            ev_window_discarded <= 1'b0;
            ev_run_discarded <= 1'b0;
            status_tracking <= 1'b0;
            status_waiting <= 1'b0;
            clock_enable <= 1'b1;
        end else begin
            ev_packet_done <= (state == ENDING);
            ev_seed_discarded <= act_drop_seed;
            ev_window_discarded <= act_pop_window;
            ev_run_discarded <= act_pop_run;
            status_tracking <= (state == TRACKING);
            status_waiting <= boundary && !go;
            clock_enable <= decide_start || (state != IDLE) || (records_buffered != 2'd0);
        end
    end

endmodule
