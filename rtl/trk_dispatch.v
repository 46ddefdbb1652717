// Descriptor dispatch and seed queue

module trk_dispatch #(
    parameter NUM_LANES = 3
) (
    input  wire                     clk,
    input  wire                     rst_n,

    // Descriptor port
    input  wire                     dsc_valid,
    output wire [NUM_LANES-1:0]     dsc_ready,
    input  wire                     dsc_last,
    input  wire [1:0]               dsc_lane,
    input  wire [31:0]              dsc_data,

    // Seed hand-off
    output wire [NUM_LANES-1:0]     seed_valid,
    output wire [128*NUM_LANES-1:0] seed_data,
    input  wire [NUM_LANES-1:0]     seed_ready,

    // Counter events and region fill
    output wire                     bad_lane,
    output reg                      bad_descriptor,
    output reg  [NUM_LANES-1:0]     seed_overflow,
    output wire [6*NUM_LANES-1:0]   seeds_queued
);

    localparam REGION_SEEDS = 6'd32;

    // Port register
    reg        accepting;
    reg        port_valid;
    reg        port_last;
    reg [1:0]  port_lane;
    reg [31:0] port_data;

    // Descriptor words never wait, so the ready bits fall only in reset
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accepting  <= 1'b0;
            port_valid <= 1'b0;
            port_last  <= 1'b0;
            port_lane  <= 2'd0;
            port_data  <= 32'd0;
        end else begin
            accepting  <= 1'b1;
            port_valid <= dsc_valid & (accepting | (dsc_lane >= NUM_LANES));
            port_last  <= dsc_last;
            port_lane  <= dsc_lane;
            port_data  <= dsc_data;
        end
    end

    assign dsc_ready = {NUM_LANES{accepting}};

    // Drop and count words for lanes that are not built
    generate
        if (NUM_LANES < 4) begin : g_unbuilt
            reg unbuilt_word;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    unbuilt_word <= 1'b0;
                else
                    unbuilt_word <= port_valid & (port_lane >= NUM_LANES);
            end

            assign bad_lane = unbuilt_word;
        end else begin : g_all_built
            assign bad_lane = 1'b0;
        end
    endgenerate

    // Per-lane requests, at most one lane a cycle
    wire [NUM_LANES-1:0]    lane_write;
    wire [NUM_LANES-1:0]    lane_second_half;
    wire [5*NUM_LANES-1:0]  lane_slot;
    wire [32*NUM_LANES-1:0] lane_held;
    wire [NUM_LANES-1:0]    lane_bad;
    wire [NUM_LANES-1:0]    lane_overflow;
    wire [NUM_LANES-1:0]    lane_waiting;
    wire [5*NUM_LANES-1:0]  lane_read_slot;

    // Hand-off reader
    reg                     reading;
    reg [1:0]               read_lane;
    reg [4:0]               read_slot;
    reg                     read_half;
    wire                    write_any = |lane_write;
    wire                    read_issue = reading & ~write_any;
    reg                     read_start;
    reg [1:0]               start_lane;
    reg [4:0]               start_slot;
    integer                 pick;

    // Pick the lowest lane with a stored seed and a free hand-off register
    always @(*) begin
        read_start = 1'b0;
        start_lane = 2'd0;
        start_slot = 5'd0;
        for (pick = NUM_LANES - 1; pick >= 0; pick = pick - 1) begin
            if (lane_waiting[pick]) begin
                read_start = ~reading;
                start_lane = pick[1:0];
                start_slot = lane_read_slot[5*pick +: 5];
            end
        end
    end

    // Hand-off returns from the lane columns
    wire [NUM_LANES-1:0] handed_back;
    wire [NUM_LANES-1:0] released_back;

    genvar lane;
    generate
        for (lane = 0; lane < NUM_LANES; lane = lane + 1) begin : g_lane
            reg [1:0]  position;
            reg        dropping;
            reg        code_bad;
            reg        full;
            reg [31:0] held;
            reg [4:0]  write_slot;
            reg [4:0]  read_pointer;
            reg [5:0]  stored;
            reg [5:0]  occupancy;
            reg        hand_off_free;

            wire word     = port_valid & (port_lane == lane) & ~dropping;
            wire complete = word & (position == 2'd3);
            wire good     = complete & port_last & ~code_bad;
            wire commit   = good & ~full;
            wire start    = read_start & (start_lane == lane);

            // Write the first half at word 1, the second half and commit at word 3.
            // The region is judged at word 1, so that the first half never
            // lands on an unread seed; a release between words 1 and 3 does
            // not save a descriptor judged full.
            assign lane_write[lane]          = (word & (position == 2'd1) & ~port_last & (occupancy != REGION_SEEDS)) | commit;
            assign lane_second_half[lane]    = position[1];
            assign lane_slot[5*lane +: 5]    = write_slot;
            assign lane_held[32*lane +: 32]  = held;
            assign lane_bad[lane]            = (word & (position != 2'd3) & port_last) | (complete & ~port_last) | (complete & port_last & code_bad);
            assign lane_overflow[lane]       = good & full;
            assign lane_waiting[lane]        = (stored != 6'd0) & hand_off_free;
            assign lane_read_slot[5*lane +: 5] = read_pointer;
            assign seeds_queued[6*lane +: 6] = occupancy;

            // Collect the words of one descriptor
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    position <= 2'd0;
                    dropping <= 1'b0;
                    code_bad <= 1'b0;
                    full     <= 1'b0;
                    held     <= 32'd0;
                end else if (port_valid & (port_lane == lane)) begin
                    if (dropping) begin
                        dropping <= ~port_last;
                    end else if (position == 2'd3) begin
                        position <= 2'd0;
                        dropping <= ~port_last;
                    end else if (port_last) begin
                        position <= 2'd0;
                    end else begin
                        position <= position + 2'd1;
                        if (~position[0])
                            held <= port_data;
                        if (position == 2'd0)
                            code_bad <= (port_data[31:29] == 3'd7);
                        if (position == 2'd1)
                            full <= (occupancy == REGION_SEEDS);
                    end
                end
            end

            // Track the region, which counts a seed until its lane releases it
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    write_slot    <= 5'd0;
                    read_pointer  <= 5'd0;
                    stored        <= 6'd0;
                    occupancy     <= 6'd0;
                    hand_off_free <= 1'b1;
                end else begin
                    if (commit)
                        write_slot <= write_slot + 5'd1;
                    if (start)
                        read_pointer <= read_pointer + 5'd1;
                    stored    <= stored + commit - start;
                    occupancy <= occupancy + commit - released_back[lane];
                    if (start)
                        hand_off_free <= 1'b0;
                    else if (handed_back[lane])
                        hand_off_free <= 1'b1;
                end
            end
        end
    endgenerate

    // Select the write of this cycle
    reg [7:0]  write_address;
    reg [63:0] write_data;
    integer    source;

    always @(*) begin
        write_address = 8'd0;
        write_data    = 64'd0;
        for (source = 0; source < NUM_LANES; source = source + 1) begin
            if (lane_write[source]) begin
                write_address = {source[1:0], lane_slot[5*source +: 5], lane_second_half[source]};
                write_data    = {port_data, lane_held[32*source +: 32]};
            end
        end
    end

    // Step the hand-off reader through both halves of a seed
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reading   <= 1'b0;
            read_lane <= 2'd0;
            read_slot <= 5'd0;
            read_half <= 1'b0;
        end else if (read_start) begin
            reading   <= 1'b1;
            read_lane <= start_lane;
            read_slot <= start_slot;
            read_half <= 1'b0;
        end else if (read_issue) begin
            reading   <= ~read_half;
            read_half <= 1'b1;
        end
    end

    // Register the macro controls and the counter events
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
            bad_descriptor  <= 1'b0;
            seed_overflow   <= {NUM_LANES{1'b0}};
        end else begin
            sram_read       <= read_issue;
            sram_write      <= write_any;
            sram_address    <= write_any ? write_address : {read_lane, read_slot, read_half};
            sram_write_data <= write_data;
            bad_descriptor  <= |lane_bad;
            seed_overflow   <= lane_overflow;
        end
    end

    wire [63:0] read_data;

    trk_sram_256x64 u_seed_queue (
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

    // Follow each read to the capture register
    reg       tag_read_valid;
    reg [1:0] tag_read_lane;
    reg       tag_read_half;
    reg       tag_data_valid;
    reg [1:0] tag_data_lane;
    reg       tag_data_half;
    reg       tag_capture_valid;
    reg [1:0] tag_capture_lane;
    reg       tag_capture_half;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_read_valid    <= 1'b0;
            tag_read_lane     <= 2'd0;
            tag_read_half     <= 1'b0;
            tag_data_valid    <= 1'b0;
            tag_data_lane     <= 2'd0;
            tag_data_half     <= 1'b0;
            tag_capture_valid <= 1'b0;
            tag_capture_lane  <= 2'd0;
            tag_capture_half  <= 1'b0;
        end else begin
            tag_read_valid    <= read_issue;
            tag_read_lane     <= read_lane;
            tag_read_half     <= read_half;
            tag_data_valid    <= tag_read_valid;
            tag_data_lane     <= tag_read_lane;
            tag_data_half     <= tag_read_half;
            tag_capture_valid <= tag_data_valid;
            tag_capture_lane  <= tag_data_lane;
            tag_capture_half  <= tag_data_half;
        end
    end

    // South spine, one stage at each column boundary
    wire        chain_valid [0:NUM_LANES-1];
    wire [1:0]  chain_lane  [0:NUM_LANES-1];
    wire        chain_half  [0:NUM_LANES-1];
    wire [63:0] chain_data  [0:NUM_LANES-1];

    assign chain_valid[0] = tag_capture_valid;
    assign chain_lane[0]  = tag_capture_lane;
    assign chain_half[0]  = tag_capture_half;
    assign chain_data[0]  = capture;

    genvar boundary;
    generate
        for (boundary = 1; boundary < NUM_LANES; boundary = boundary + 1) begin : g_spine
            reg        valid;
            reg [1:0]  lane_tag;
            reg        half;
            reg [63:0] data;

            // Copy every cycle; the data changes only after a read
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    valid    <= 1'b0;
                    lane_tag <= 2'd0;
                    half     <= 1'b0;
                    data     <= 64'd0;
                end else begin
                    valid    <= chain_valid[boundary - 1] & (chain_lane[boundary - 1] >= boundary);
                    lane_tag <= chain_lane[boundary - 1];
                    half     <= chain_half[boundary - 1];
                    data     <= chain_data[boundary - 1];
                end
            end

            assign chain_valid[boundary] = valid;
            assign chain_lane[boundary]  = lane_tag;
            assign chain_half[boundary]  = half;
            assign chain_data[boundary]  = data;
        end
    endgenerate

    // Hand-off register in each lane column
    generate
        for (lane = 0; lane < NUM_LANES; lane = lane + 1) begin : g_hand_off
            reg [127:0] seed;
            reg         holding;
            reg         lane_busy;
            wire        arrival  = chain_valid[lane] & (chain_lane[lane] == lane);
            wire        handed   = holding & seed_ready[lane];
            wire        released = lane_busy & seed_ready[lane];

            // Hold the seed until the lane takes it
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    seed    <= 128'd0;
                    holding <= 1'b0;
                end else begin
                    if (arrival & ~chain_half[lane])
                        seed[63:0] <= chain_data[lane];
                    if (arrival & chain_half[lane])
                        seed[127:64] <= chain_data[lane];
                    if (arrival & chain_half[lane])
                        holding <= 1'b1;
                    else if (handed)
                        holding <= 1'b0;
                end
            end

            // The lane holds a taken seed until its ready bit rises again
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    lane_busy <= 1'b0;
                else
                    lane_busy <= (lane_busy & ~seed_ready[lane]) | handed;
            end

            assign seed_valid[lane]            = holding;
            assign seed_data[128*lane +: 128]  = seed;

            trk_pipe #(
                .WIDTH (2),
                .DEPTH (lane + 1)
            ) u_return (
                .clk   (clk),
                .rst_n (rst_n),
                .d     ({released, handed}),
                .q     ({released_back[lane], handed_back[lane]})
            );
        end
    endgenerate

endmodule
