// Sample router

module trk_sample_router #(
    parameter NUM_LANES = 3
) (
    input  wire                    clk,
    input  wire                    rst_n,

    // Sample port
    input  wire                    smp_valid,
    output wire [NUM_LANES-1:0]    smp_ready,
    input  wire                    smp_first,
    input  wire [1:0]              smp_lane,
    input  wire [63:0]             smp_data,

    // Lanes
    output wire [NUM_LANES-1:0]    lane_valid,
    output wire [NUM_LANES-1:0]    lane_first,
    output wire [64*NUM_LANES-1:0] lane_data,
    input  wire [10*NUM_LANES-1:0] lane_free_beats,
    input  wire [3*NUM_LANES-1:0]  lane_free_headers,

    // Beats for lanes that are not built
    output wire                    bad_lane
);

    // Column boundaries between the pins at the die centre and a lane
    function integer spine_stages;
        input integer lane;
        input integer lanes;
        begin
            if (2 * lane + 2 < lanes)
                spine_stages = (lanes + 1) / 2 - lane - 1;
            else if (2 * lane > lanes)
                spine_stages = lane - lanes / 2;
            else
                spine_stages = 0;
        end
    endfunction

    reg                 port_valid;
    reg                 port_first;
    reg [1:0]           port_lane;
    reg [63:0]          port_data;
    reg [NUM_LANES-1:0] ready_seen;
    wire [NUM_LANES-1:0] ready;

    // Register the port
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
            port_first <= 1'b0;
            port_lane  <= 2'd0;
            port_data  <= 64'd0;
            ready_seen <= {NUM_LANES{1'b0}};
        end else begin
            port_valid <= smp_valid;
            port_first <= smp_first;
            port_lane  <= smp_lane;
            port_data  <= smp_data;
            ready_seen <= ready;
        end
    end

    assign smp_ready = ready;

    // Drop and count beats for lanes that are not built
    generate
        if (NUM_LANES < 4) begin : g_unbuilt
            reg unbuilt_beat;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    unbuilt_beat <= 1'b0;
                else
                    unbuilt_beat <= port_valid & (port_lane >= NUM_LANES);
            end

            assign bad_lane = unbuilt_beat;
        end else begin : g_all_built
            assign bad_lane = 1'b0;
        end
    endgenerate

    genvar lane;
    generate
        for (lane = 0; lane < NUM_LANES; lane = lane + 1) begin : g_lane
            localparam STAGES = spine_stages(lane, NUM_LANES);

            wire       taken   = port_valid & (port_lane == lane) & ready_seen[lane];
            wire       offered = smp_valid & (smp_lane == lane) & ready[lane];
            wire [9:0] free_beats;
            wire [2:0] free_headers;
            wire       beat_room;
            wire       header_room;
            reg        ready_bit;

            // Carry the beat to the lane column
            trk_beat_pipe #(
                .WIDTH (65),
                .DEPTH (STAGES)
            ) u_forward (
                .clk       (clk),
                .rst_n     (rst_n),
                .in_valid  (taken),
                .in_data   ({port_first, port_data}),
                .out_valid (lane_valid[lane]),
                .out_data  ({lane_first[lane], lane_data[64*lane +: 64]})
            );

            // Bring the free counts back
            trk_pipe #(
                .WIDTH (13),
                .DEPTH (STAGES)
            ) u_return (
                .clk   (clk),
                .rst_n (rst_n),
                .d     ({lane_free_headers[3*lane +: 3], lane_free_beats[10*lane +: 10]}),
                .q     ({free_headers, free_beats})
            );

            // Every beat uses ring space, a header also a header slot
            trk_credit #(
                .COUNT_WIDTH (10),
                .HISTORY     (2 * STAGES + 1)
            ) u_beat_credit (
                .clk        (clk),
                .rst_n      (rst_n),
                .free_count (free_beats),
                .taken      (taken),
                .offered    (offered),
                .room       (beat_room)
            );

            trk_credit #(
                .COUNT_WIDTH (3),
                .HISTORY     (2 * STAGES + 1)
            ) u_header_credit (
                .clk        (clk),
                .rst_n      (rst_n),
                .free_count (free_headers),
                .taken      (taken & port_first),
                .offered    (offered & smp_first),
                .room       (header_room)
            );

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    ready_bit <= 1'b0;
                else
                    ready_bit <= beat_room & header_room;
            end

            assign ready[lane] = ready_bit;
        end
    endgenerate

endmodule
