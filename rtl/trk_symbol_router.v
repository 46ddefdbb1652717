// Symbol router

module trk_symbol_router #(
    parameter NUM_LANES = 3
) (
    input  wire                    clk,
    input  wire                    rst_n,

    // Symbol port
    input  wire                    sym_valid,
    output wire [NUM_LANES-1:0]    sym_ready,
    input  wire                    sym_first,
    input  wire [1:0]              sym_lane,
    input  wire [31:0]             sym_data,

    // Lanes
    output wire [NUM_LANES-1:0]    lane_valid,
    output wire [NUM_LANES-1:0]    lane_first,
    output wire [32*NUM_LANES-1:0] lane_data,
    input  wire [9*NUM_LANES-1:0]  lane_free_words,
    input  wire [3*NUM_LANES-1:0]  lane_free_headers,

    // Words for lanes that are not built
    output wire                    bad_lane
);

    reg                 port_valid;
    reg                 port_first;
    reg [1:0]           port_lane;
    reg [31:0]          port_data;
    reg [NUM_LANES-1:0] ready_seen;
    wire [NUM_LANES-1:0] ready;

    // Register the port
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
            port_first <= 1'b0;
            port_lane  <= 2'd0;
            port_data  <= 32'd0;
            ready_seen <= {NUM_LANES{1'b0}};
        end else begin
            port_valid <= sym_valid;
            port_first <= sym_first;
            port_lane  <= sym_lane;
            port_data  <= sym_data;
            ready_seen <= ready;
        end
    end

    assign sym_ready = ready;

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

    genvar lane;
    generate
        for (lane = 0; lane < NUM_LANES; lane = lane + 1) begin : g_lane
            localparam STAGES = lane;

            wire       taken   = port_valid & (port_lane == lane) & ready_seen[lane];
            wire       offered = sym_valid & (sym_lane == lane) & ready[lane];
            wire [8:0] free_words;
            wire [2:0] free_headers;
            wire       word_room;
            wire       header_room;
            reg        ready_bit;

            // Carry the word along the spine
            trk_beat_pipe #(
                .WIDTH (33),
                .DEPTH (STAGES)
            ) u_forward (
                .clk       (clk),
                .rst_n     (rst_n),
                .in_valid  (taken),
                .in_data   ({port_first, port_data}),
                .out_valid (lane_valid[lane]),
                .out_data  ({lane_first[lane], lane_data[32*lane +: 32]})
            );

            // Bring the free counts back
            trk_pipe #(
                .WIDTH (12),
                .DEPTH (STAGES)
            ) u_return (
                .clk   (clk),
                .rst_n (rst_n),
                .d     ({lane_free_headers[3*lane +: 3], lane_free_words[9*lane +: 9]}),
                .q     ({free_headers, free_words})
            );

            // Every word uses symbol space, a header also a header slot
            trk_credit #(
                .COUNT_WIDTH (9),
                .HISTORY     (2 * STAGES + 1)
            ) u_word_credit (
                .clk        (clk),
                .rst_n      (rst_n),
                .free_count (free_words),
                .taken      (taken),
                .offered    (offered),
                .room       (word_room)
            );

            trk_credit #(
                .COUNT_WIDTH (3),
                .HISTORY     (2 * STAGES + 1)
            ) u_header_credit (
                .clk        (clk),
                .rst_n      (rst_n),
                .free_count (free_headers),
                .taken      (taken & port_first),
                .offered    (offered & sym_first),
                .room       (header_room)
            );

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    ready_bit <= 1'b0;
                else
                    ready_bit <= word_room & header_room;
            end

            assign ready[lane] = ready_bit;
        end
    endgenerate

endmodule
