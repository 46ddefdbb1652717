// Interpolator and early-late power

module trk_interpolator (
    input  wire               clk,
    input  wire               rst_n,

    // Weights of the sub-block
    input  wire               start,
    input  wire [4:0]         phase,

    // Cycle of the turnaround
    input  wire [4:0]         turn,

    // Sums A' for offsets -2 to 3
    input  wire [71:0]        reduced_i,
    input  wire [71:0]        reduced_q,

    // The derotator's multipliers, lent between sub-blocks
    output reg                share_load,
    output reg  signed [7:0]  share_x_i,
    output reg  signed [7:0]  share_x_q,
    output reg  signed [10:0] share_cosine,
    output reg  signed [10:0] share_sine,
    input  wire signed [18:0] product_ic,
    input  wire signed [18:0] product_qs,
    input  wire signed [18:0] product_qc,
    input  wire signed [18:0] product_is,

    // Prompt, and the powers l + e and l - e
    output reg  signed [10:0] prompt_i,
    output reg  signed [10:0] prompt_q,
    output wire        [20:0] power_sum,
    output wire signed [21:0] power_difference
);

    // Operands are loaded at the end of a turn, multiplied in the next and
    // summed in the one after. Prompt comes first for the phase loop.
    localparam [4:0] PROMPT_FIRST = 5'd3;
    localparam [4:0] EARLY_FIRST = 5'd7;
    localparam [4:0] LATE_FIRST = 5'd11;
    localparam [4:0] EARLY_LOW = 5'd15;
    localparam [4:0] EARLY_HIGH = 5'd16;
    localparam [4:0] LATE_LOW = 5'd17;
    localparam [4:0] LATE_HIGH = 5'd18;
    localparam [4:0] PROMPT_DONE = PROMPT_FIRST + 5'd5;
    localparam [4:0] EARLY_DONE = EARLY_FIRST + 5'd5;
    localparam [4:0] LATE_DONE = LATE_FIRST + 5'd5;

    wire signed [9:0] table_m1;
    wire signed [9:0] table_0;
    wire signed [9:0] table_1;
    wire signed [9:0] table_2;

    trk_weight_table u_weights (
        .phase     (phase),
        .weight_m1 (table_m1),
        .weight_0  (table_0),
        .weight_1  (table_1),
        .weight_2  (table_2)
    );

    reg  signed [9:0] weight_m1;
    reg  signed [9:0] weight_0;
    reg  signed [9:0] weight_1;
    reg  signed [9:0] weight_2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            weight_m1 <= 10'sd0;
            weight_0 <= 10'sd0;
            weight_1 <= 10'sd0;
            weight_2 <= 10'sd0;
        end else if (start) begin
            weight_m1 <= table_m1;
            weight_0 <= table_0;
            weight_1 <= table_1;
            weight_2 <= table_2;
        end
    end

    // Early and late, kept for their squares
    reg  signed [10:0] early_i;
    reg  signed [10:0] early_q;
    reg  signed [10:0] late_i;
    reg  signed [10:0] late_q;

    // Pick the sum and weight of a tap
    wire        tap_turn = (turn >= PROMPT_FIRST) && (turn < EARLY_LOW);
    wire [1:0]  tap = turn[1:0] - 2'd3;
    reg  [2:0]  sum_index;
    reg  [11:0] chosen_i;
    reg  [11:0] chosen_q;
    reg  signed [9:0] weight;

    always @(*) begin
        if (turn < EARLY_FIRST) begin
            sum_index = {1'b0, tap} + 3'd1;
        end else if (turn < LATE_FIRST) begin
            sum_index = {1'b0, tap};
        end else begin
            sum_index = {1'b0, tap} + 3'd2;
        end
        case (sum_index)
            3'd0: chosen_i = reduced_i[11:0];
            3'd1: chosen_i = reduced_i[23:12];
            3'd2: chosen_i = reduced_i[35:24];
            3'd3: chosen_i = reduced_i[47:36];
            3'd4: chosen_i = reduced_i[59:48];
            default: chosen_i = reduced_i[71:60];
        endcase
        case (sum_index)
            3'd0: chosen_q = reduced_q[11:0];
            3'd1: chosen_q = reduced_q[23:12];
            3'd2: chosen_q = reduced_q[35:24];
            3'd3: chosen_q = reduced_q[47:36];
            3'd4: chosen_q = reduced_q[59:48];
            default: chosen_q = reduced_q[71:60];
        endcase
        case (tap)
            2'd0: weight = weight_m1;
            2'd1: weight = weight_0;
            2'd2: weight = weight_1;
            default: weight = weight_2;
        endcase
    end

    // A tap splits the weight into 7 low bits and the rest, so that
    // W A' = 128 (high x A') + low x A' on the 8-bit operands. A square
    // splits the value the same way, in two turns. A' stays within +-512 for
    // 8-bit samples, so its 11 low bits carry it.
    wire        square_late = (turn == LATE_LOW) || (turn == LATE_HIGH);
    wire        square_high = (turn == EARLY_HIGH) || (turn == LATE_HIGH);
    wire signed [10:0] square_i = square_late ? late_i : early_i;
    wire signed [10:0] square_q = square_late ? late_q : early_q;

    always @(*) begin
        share_load = 1'b1;
        if (tap_turn) begin
            share_x_i = {1'b0, weight[6:0]};
            share_x_q = {{5{weight[9]}}, weight[9:7]};
            share_cosine = chosen_i[10:0];
            share_sine = chosen_q[10:0];
        end else begin
            share_load = (turn >= EARLY_LOW) && (turn <= LATE_HIGH);
            share_x_i = square_high ? {{4{square_i[10]}}, square_i[10:7]} : {1'b0, square_i[6:0]};
            share_x_q = square_high ? {{4{square_q[10]}}, square_q[10:7]} : {1'b0, square_q[6:0]};
            share_cosine = square_i;
            share_sine = square_q;
        end
    end

    // One accumulate adder per part. A tap adds 128 (high x A') + low x A'.
    // A square adds the two diagonal products, times 128 for the high half,
    // to l + e in the I total, and with the sign of l - e in the Q total.
    reg  signed [22:0] total_i;
    reg  signed [22:0] total_q;

    wire               square_turn = (turn >= EARLY_LOW + 5'd2) && (turn <= LATE_HIGH + 5'd2);
    wire               square_scaled = (turn == EARLY_HIGH + 5'd2) || (turn == LATE_HIGH + 5'd2);
    wire               subtract_q = (turn == EARLY_LOW + 5'd2) || (turn == EARLY_HIGH + 5'd2);
    wire               group_first = (turn == PROMPT_FIRST + 5'd2) || (turn == EARLY_FIRST + 5'd2)
                                     || (turn == LATE_FIRST + 5'd2) || (turn == EARLY_LOW + 5'd2);
    wire               in_groups = (turn >= PROMPT_FIRST + 5'd2) && (turn <= LATE_HIGH + 5'd2);

    wire signed [22:0] diagonal = {{4{product_ic[18]}}, product_ic} + {{4{product_qs[18]}}, product_qs};
    wire signed [22:0] square_term = square_scaled ? {diagonal[15:0], 7'd0} : diagonal;
    wire signed [22:0] high_i = square_turn ? 23'sd0 : {product_qc[15:0], 7'd0};
    wire signed [22:0] high_q = {product_qs[15:0], 7'd0};
    wire signed [22:0] term_i = square_turn ? square_term : {{4{product_ic[18]}}, product_ic};
    wire signed [22:0] term_q = square_turn ? square_term : high_q + {{4{product_is[18]}}, product_is};
    wire signed [22:0] base_i = group_first ? 23'sd0 : total_i;
    wire signed [22:0] base_q = group_first ? 23'sd0 : total_q;
    wire signed [22:0] next_i = base_i + high_i + term_i;
    wire signed [22:0] next_q = subtract_q ? base_q - term_q : base_q + term_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            total_i <= 23'sd0;
            total_q <= 23'sd0;
            prompt_i <= 11'sd0;
            prompt_q <= 11'sd0;
            early_i <= 11'sd0;
            early_q <= 11'sd0;
            late_i <= 11'sd0;
            late_q <= 11'sd0;
        end else begin
            if (in_groups) begin
                total_i <= next_i;
                total_q <= next_q;
            end
            if (turn == PROMPT_DONE) begin
                prompt_i <= next_i[18:8];
                prompt_q <= next_q[18:8];
            end
            if (turn == EARLY_DONE) begin
                early_i <= next_i[18:8];
                early_q <= next_q[18:8];
            end
            if (turn == LATE_DONE) begin
                late_i <= next_i[18:8];
                late_q <= next_q[18:8];
            end
        end
    end

    assign power_sum = total_i[20:0];
    assign power_difference = total_q[21:0];

endmodule
