// Correlator bank

module trk_correlator (
    input  wire               clk,
    input  wire               rst_n,

    // Derotated sample
    input  wire               y_valid,
    input  wire               y_first,
    input  wire               y_odd_index,
    input  wire signed [9:0]  y_i,
    input  wire signed [9:0]  y_q,

    // References of chips m, m-1 and m-2
    input  wire [2:0]         ref_valid,
    input  wire [2:0]         ref_i_negative,
    input  wire [2:0]         ref_q_negative,

    // Sums A' for offsets -2 to 3, offset -2 in the lowest bits
    output wire [71:0]        reduced_i,
    output wire [71:0]        reduced_q
);

    // Sum and difference of the derotated parts
    reg  signed [10:0] sum;
    reg  signed [10:0] difference;
    reg                add_valid;
    reg                add_odd_index;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum <= 11'sd0;
            difference <= 11'sd0;
            add_valid <= 1'b0;
            add_odd_index <= 1'b0;
        end else begin
            sum <= y_i + y_q;
            difference <= y_i - y_q;
            add_valid <= y_valid;
            add_odd_index <= y_odd_index;
        end
    end

    // Offset o + 2 = 2j + parity takes chip m - j
    genvar offset;
    generate
        for (offset = 0; offset < 6; offset = offset + 1) begin : g_offset
            localparam CHIP = offset / 2;
            localparam PARITY = offset % 2;

            reg  signed [17:0] accumulator_i;
            reg  signed [17:0] accumulator_q;

            // Pick plus or minus the sum or difference for each part
            wire        i_negative = ref_i_negative[CHIP];
            wire        q_negative = ref_q_negative[CHIP];
            wire        same = (i_negative == q_negative);
            wire [10:0] term_i = same ? sum : difference;
            wire [10:0] term_q = same ? difference : sum;
            wire        negate_i = i_negative;
            wire        negate_q = !q_negative;
            wire [17:0] addend_i = {{7{term_i[10] ^ negate_i}}, term_i ^ {11{negate_i}}};
            wire [17:0] addend_q = {{7{term_q[10] ^ negate_q}}, term_q ^ {11{negate_q}}};
            wire        update = add_valid && (add_odd_index == PARITY[0]) && ref_valid[CHIP];

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    accumulator_i <= 18'sd0;
                    accumulator_q <= 18'sd0;
                end else if (y_valid && y_first) begin
                    accumulator_i <= 18'sd0;
                    accumulator_q <= 18'sd0;
                end else if (update) begin
                    accumulator_i <= accumulator_i + addend_i + {17'd0, negate_i};
                    accumulator_q <= accumulator_q + addend_q + {17'd0, negate_q};
                end
            end

            assign reduced_i[12 * offset +: 12] = accumulator_i[17:6];
            assign reduced_q[12 * offset +: 12] = accumulator_q[17:6];
        end
    endgenerate

endmodule
