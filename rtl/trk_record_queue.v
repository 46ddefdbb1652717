// Record queue and estimate port

module trk_record_queue #(
    parameter NUM_LANES = 3
) (
    input  wire                     clk,
    input  wire                     rst_n,

    // Records from the lanes
    input  wire [NUM_LANES-1:0]     rec_valid,
    input  wire [128*NUM_LANES-1:0] rec_data,
    output wire [NUM_LANES-1:0]     rec_ready,

    // Estimate port
    output reg                      est_valid,
    input  wire                     est_ready,
    output reg                      est_last,
    output reg  [63:0]              est_data
);

    localparam GRANT_WAIT = 2'd3;

    reg  [NUM_LANES-1:0]    grant;
    wire [NUM_LANES-1:0]    pending;
    wire [NUM_LANES-1:0]    beat_valid;
    wire [NUM_LANES-1:0]    beat_last;
    wire [64*NUM_LANES-1:0] beat_data;

    // Take one record at a time from the tap of each lane
    genvar lane;
    generate
        for (lane = 0; lane < NUM_LANES; lane = lane + 1) begin : g_tap
            reg        waiting;
            reg        ready_bit;
            reg        valid;
            reg        last;
            reg [63:0] data;
            wire       transfer = ready_bit & rec_valid[lane];

            // Send beat 0 on the grant and beat 1 with the transfer; the
            // data register follows the lane, whose record changes only
            // after a transfer
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    waiting   <= 1'b0;
                    ready_bit <= 1'b0;
                    valid     <= 1'b0;
                    last      <= 1'b0;
                    data      <= 64'd0;
                end else begin
                    waiting   <= rec_valid[lane];
                    ready_bit <= grant[lane] & rec_valid[lane];
                    valid     <= (grant[lane] & rec_valid[lane]) | transfer;
                    last      <= transfer;
                    data      <= ready_bit ? rec_data[128*lane + 64 +: 64] : rec_data[128*lane +: 64];
                end
            end

            assign pending[lane]           = waiting;
            assign rec_ready[lane]         = ready_bit;
            assign beat_valid[lane]        = valid;
            assign beat_last[lane]         = last;
            assign beat_data[64*lane +: 64] = data;
        end
    endgenerate

    // Merge the taps, of which at most one sends at a time
    reg        merged_valid;
    reg        merged_last;
    reg [63:0] merged_data;
    integer    source;

    always @(*) begin
        merged_valid = 1'b0;
        merged_last  = 1'b0;
        merged_data  = 64'd0;
        for (source = 0; source < NUM_LANES; source = source + 1) begin
            merged_valid = merged_valid | beat_valid[source];
            merged_last  = merged_last | (beat_valid[source] & beat_last[source]);
            merged_data  = merged_data | ({64{beat_valid[source]}} & beat_data[64*source +: 64]);
        end
    end

    // Queue fill in words; a record is counted once its second beat is written
    reg [8:0]  words_used;
    reg [6:0]  write_record;
    reg [7:0]  read_word;
    reg [1:0]  grant_wait;
    reg [1:0]  last_lane;
    wire       room = words_used <= 9'd254;
    wire       commit = merged_valid & merged_last;

    // Grant the next waiting lane after the last one served
    reg [NUM_LANES-1:0] choice;
    reg [1:0]           choice_lane;
    integer             step;
    integer             candidate;

    always @(*) begin
        choice      = {NUM_LANES{1'b0}};
        choice_lane = last_lane;
        for (step = NUM_LANES; step >= 1; step = step - 1) begin
            candidate = (last_lane + step) % NUM_LANES;
            if (pending[candidate]) begin
                choice      = {NUM_LANES{1'b0}};
                choice[candidate] = 1'b1;
                choice_lane = candidate[1:0];
            end
        end
    end

    wire decide = (grant_wait == 2'd0) & room & (|pending);

    // Wait until the tap's valid shows the record taken before the next grant
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            grant      <= {NUM_LANES{1'b0}};
            grant_wait <= 2'd0;
            last_lane  <= 2'd0;
        end else begin
            grant <= decide ? choice : {NUM_LANES{1'b0}};
            if (decide) begin
                grant_wait <= GRANT_WAIT;
                last_lane  <= choice_lane;
            end else if (grant_wait != 2'd0) begin
                grant_wait <= grant_wait - 2'd1;
            end
        end
    end

    // Reads wait for writes and for an empty capture register; est_ready
    // is kept out of the read decision because it arrives late in the cycle
    reg  tag_read;
    reg  tag_data;
    reg  tag_read_last;
    reg  tag_data_last;
    reg  captured;
    reg  captured_last;
    wire move       = captured & (~est_valid | est_ready);
    wire read_issue = ~merged_valid & (words_used != 9'd0) & ~tag_read & ~tag_data & ~captured;

    // Register the macro controls
    reg        sram_read;
    reg        sram_write;
    reg [7:0]  sram_address;
    reg [63:0] sram_write_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sram_read       <= 1'b0;
            sram_write      <= 1'b0;
            sram_address    <= 8'd0;
            sram_write_data <= 64'd0;
            words_used      <= 9'd0;
            write_record    <= 7'd0;
            read_word       <= 8'd0;
        end else begin
            sram_read       <= read_issue;
            sram_write      <= merged_valid;
            sram_address    <= merged_valid ? {write_record, merged_last} : read_word;
            sram_write_data <= merged_data;
            if (commit)
                write_record <= write_record + 7'd1;
            if (read_issue)
                read_word <= read_word + 8'd1;
            words_used <= words_used + {7'd0, commit, 1'b0} - {8'd0, read_issue};
        end
    end

    wire [63:0] read_data;

    trk_sram_256x64 u_record_queue (
        .clk        (clk),
        .read       (sram_read),
        .write      (sram_write),
        .address    (sram_address),
        .write_data (sram_write_data),
        .read_data  (read_data)
    );

    // Capture the read data at the macro
    reg [63:0] capture;

    always @(posedge clk) begin
        capture <= read_data;
    end

    // Follow the read to the capture register, then to the port
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_read      <= 1'b0;
            tag_data      <= 1'b0;
            tag_read_last <= 1'b0;
            tag_data_last <= 1'b0;
            captured      <= 1'b0;
            captured_last <= 1'b0;
            est_valid     <= 1'b0;
            est_last      <= 1'b0;
            est_data      <= 64'd0;
        end else begin
            tag_read      <= read_issue;
            tag_read_last <= read_word[0];
            tag_data      <= tag_read;
            tag_data_last <= tag_read_last;
            if (tag_data) begin
                captured      <= 1'b1;
                captured_last <= tag_data_last;
            end else if (move) begin
                captured      <= 1'b0;
            end
            if (move) begin
                est_valid <= 1'b1;
                est_last  <= captured_last;
                est_data  <= capture;
            end else if (est_ready) begin
                est_valid <= 1'b0;
            end
        end
    end

endmodule
