// Core registers and counters

module trk_core_regs #(
    parameter NUM_LANES = 3
) (
    input  wire                   clk,
    input  wire                   rst_n,

    // Crossing from the APB block
    input  wire                   request,
    output reg                    acknowledge,
    input  wire [9:0]             cross_address,
    input  wire                   cross_write,
    input  wire [31:0]            cross_write_data,
    input  wire [3:0]             cross_strobe,
    output reg  [31:0]            cross_read_data,

    // Configuration
    output wire [3:0]             gain_delay,
    output wire [3:0]             gain_frequency,
    output wire [3:0]             gain_amplitude,
    output wire [15:0]            coupling,

    // Events of the shared logic
    input  wire                   bad_lane_sample,
    input  wire                   bad_lane_symbol,
    input  wire                   bad_lane_descriptor,
    input  wire                   bad_descriptor,
    input  wire [NUM_LANES-1:0]   seed_overflow,
    input  wire [6*NUM_LANES-1:0] seeds_queued,

    // Lane events and status
    input  wire [NUM_LANES-1:0]   packet_done,
    input  wire [NUM_LANES-1:0]   seed_discarded,
    input  wire [NUM_LANES-1:0]   window_discarded,
    input  wire [NUM_LANES-1:0]   run_discarded,
    input  wire [NUM_LANES-1:0]   stray_beat,
    input  wire [NUM_LANES-1:0]   stray_word,
    input  wire [NUM_LANES-1:0]   tracking,
    input  wire [NUM_LANES-1:0]   waiting,
    input  wire [8*NUM_LANES-1:0] turnaround_max,
    input  wire [8*NUM_LANES-1:0] period_last
);

    // Word addresses
    localparam [9:0] LOOP_GAIN       = 10'h004;
    localparam [9:0] COUPLING        = 10'h005;
    localparam [9:0] BAD_LANE        = 10'h008;
    localparam [9:0] BAD_DESCRIPTORS = 10'h009;

    // Synchronize the request
    wire request_seen;

    trk_sync2 #(
        .RESET_VALUE (1'b0)
    ) u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request),
        .q     (request_seen)
    );

    wire access = request_seen & ~acknowledge;
    wire write  = access & cross_write;

    // Answer a rising request once, drop the acknowledge after the request
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            acknowledge <= 1'b0;
        else
            acknowledge <= request_seen;
    end

    // Loop gains and coupling, written by byte
    reg [11:0] loop_gain;
    reg [15:0] coupling_factor;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loop_gain       <= 12'h342;
            coupling_factor <= 16'd0;
        end else if (write) begin
            if ((cross_address == LOOP_GAIN) & cross_strobe[0])
                loop_gain[7:0] <= cross_write_data[7:0];
            if ((cross_address == LOOP_GAIN) & cross_strobe[1])
                loop_gain[11:8] <= cross_write_data[11:8];
            if ((cross_address == COUPLING) & cross_strobe[0])
                coupling_factor[7:0] <= cross_write_data[7:0];
            if ((cross_address == COUPLING) & cross_strobe[1])
                coupling_factor[15:8] <= cross_write_data[15:8];
        end
    end

    assign gain_delay     = loop_gain[3:0];
    assign gain_frequency = loop_gain[7:4];
    assign gain_amplitude = loop_gain[11:8];
    assign coupling       = coupling_factor;

    // Shared counters
    reg [7:0]  bad_lane_samples;
    reg [7:0]  bad_lane_symbols;
    reg [7:0]  bad_lane_descriptors;
    reg [15:0] bad_descriptors;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bad_lane_samples     <= 8'd0;
            bad_lane_symbols     <= 8'd0;
            bad_lane_descriptors <= 8'd0;
            bad_descriptors      <= 16'd0;
        end else begin
            bad_lane_samples     <= bad_lane_samples + bad_lane_sample;
            bad_lane_symbols     <= bad_lane_symbols + bad_lane_symbol;
            bad_lane_descriptors <= bad_lane_descriptors + bad_lane_descriptor;
            bad_descriptors      <= bad_descriptors + bad_descriptor;
        end
    end

    // Lane counters and status words
    wire [32*NUM_LANES-1:0] lane_packets;
    wire [32*NUM_LANES-1:0] lane_discards;
    wire [32*NUM_LANES-1:0] lane_errors;
    wire [32*NUM_LANES-1:0] lane_status;

    genvar lane;
    generate
        for (lane = 0; lane < NUM_LANES; lane = lane + 1) begin : g_lane
            reg [15:0] packets_done_count;
            reg [15:0] seeds_discarded_count;
            reg [15:0] windows_discarded_count;
            reg [15:0] runs_discarded_count;
            reg [15:0] seed_overflows_count;
            reg [7:0]  stray_beats_count;
            reg [7:0]  stray_words_count;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    packets_done_count      <= 16'd0;
                    seeds_discarded_count   <= 16'd0;
                    windows_discarded_count <= 16'd0;
                    runs_discarded_count    <= 16'd0;
                    seed_overflows_count    <= 16'd0;
                    stray_beats_count       <= 8'd0;
                    stray_words_count       <= 8'd0;
                end else begin
                    packets_done_count      <= packets_done_count + packet_done[lane];
                    seeds_discarded_count   <= seeds_discarded_count + seed_discarded[lane];
                    windows_discarded_count <= windows_discarded_count + window_discarded[lane];
                    runs_discarded_count    <= runs_discarded_count + run_discarded[lane];
                    seed_overflows_count    <= seed_overflows_count + seed_overflow[lane];
                    stray_beats_count       <= stray_beats_count + stray_beat[lane];
                    stray_words_count       <= stray_words_count + stray_word[lane];
                end
            end

            assign lane_packets[32*lane +: 32]  = {seeds_discarded_count, packets_done_count};
            assign lane_discards[32*lane +: 32] = {runs_discarded_count, windows_discarded_count};
            assign lane_errors[32*lane +: 32]   = {stray_words_count, stray_beats_count, seed_overflows_count};
            assign lane_status[32*lane +: 32]   = {8'd0, period_last[8*lane +: 8], turnaround_max[8*lane +: 8],
                                                   seeds_queued[6*lane +: 6], waiting[lane], tracking[lane]};
        end
    endgenerate

    // Select the register to read
    reg [31:0] read_value;
    integer    index;

    always @(*) begin
        read_value = 32'd0;
        case (cross_address)
            LOOP_GAIN:       read_value = {20'd0, loop_gain};
            COUPLING:        read_value = {16'd0, coupling_factor};
            BAD_LANE:        read_value = {8'd0, bad_lane_descriptors, bad_lane_symbols, bad_lane_samples};
            BAD_DESCRIPTORS: read_value = {16'd0, bad_descriptors};
            default:         read_value = 32'd0;
        endcase
        for (index = 0; index < NUM_LANES; index = index + 1) begin
            if (cross_address[9:3] == 7'h08 + index) begin
                case (cross_address[1:0])
                    2'd0:    read_value = lane_packets[32*index +: 32];
                    2'd1:    read_value = lane_discards[32*index +: 32];
                    2'd2:    read_value = lane_errors[32*index +: 32];
                    default: read_value = lane_status[32*index +: 32];
                endcase
            end
        end
    end

    // Capture the snapshot for the APB side; no reset, as for all crossing data
    always @(posedge clk) begin
        if (access)
            cross_read_data <= read_value;
    end

endmodule
