// Derotator

module trk_derotator (
    input  wire                clk,
    input  wire                rst_n,

    // Packet and sub-block start
    input  wire                load,
    input  wire [7:0]          phase_seed,
    input  wire                start,
    input  wire [23:0]         frequency,
    output reg  [23:0]         theta,

    // Slot one cycle after its read
    input  wire                slot_valid,
    input  wire                slot_first,
    input  wire                slot_odd_index,
    input  wire                slot_zero,
    input  wire                slot_odd_word,
    input  wire                slot_high_half,
    input  wire                slot_theta,

    // Captured ring words
    input  wire [31:0]         even_data,
    input  wire [31:0]         odd_data,

    // Multiplier operands from the interpolator between sub-blocks
    input  wire                share_load,
    input  wire signed [7:0]   share_x_i,
    input  wire signed [7:0]   share_x_q,
    input  wire signed [10:0]  share_cosine,
    input  wire signed [10:0]  share_sine,
    output reg  signed [18:0]  product_ic,
    output reg  signed [18:0]  product_qs,
    output reg  signed [18:0]  product_qc,
    output reg  signed [18:0]  product_is,

    // Derotated sample
    output reg                 y_valid,
    output reg                 y_first,
    output reg                 y_odd_index,
    output reg  signed [9:0]   y_i,
    output reg  signed [9:0]   y_q
);

    // NCO phase of the slot in the table stage
    reg  [23:0] phase;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 24'd0;
            theta <= 24'd0;
        end else begin
            if (start) begin
                phase <= theta;
            end else if (slot_valid) begin
                phase <= phase + frequency;
            end
            if (load) begin
                theta <= {phase_seed, 16'd0};
            end else if (slot_valid && slot_theta) begin
                theta <= phase;
            end
        end
    end

    // Look up sine and cosine by quadrant
    wire [1:0] quadrant = phase[23:22];
    wire [5:0] offset = phase[21:16];
    wire [6:0] rising = {1'b0, offset};
    wire [6:0] falling = 7'd64 - {1'b0, offset};
    wire [8:0] sine_value;
    wire [8:0] cosine_value;

    trk_sine_table u_sine (
        .index (quadrant[0] ? falling : rising),
        .value (sine_value)
    );

    trk_sine_table u_cosine (
        .index (quadrant[0] ? rising : falling),
        .value (cosine_value)
    );

    reg  [8:0] sine_magnitude;
    reg        sine_negative;
    reg  [8:0] cosine_magnitude;
    reg        cosine_negative;

    // Slot in the select stage
    reg        select_valid;
    reg        select_first;
    reg        select_odd_index;
    reg        select_zero;
    reg        select_odd_word;
    reg        select_high_half;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sine_magnitude <= 9'd0;
            sine_negative <= 1'b0;
            cosine_magnitude <= 9'd0;
            cosine_negative <= 1'b0;
            select_valid <= 1'b0;
            select_first <= 1'b0;
            select_odd_index <= 1'b0;
            select_zero <= 1'b0;
            select_odd_word <= 1'b0;
            select_high_half <= 1'b0;
        end else begin
            sine_magnitude <= sine_value;
            sine_negative <= quadrant[1];
            cosine_magnitude <= cosine_value;
            cosine_negative <= quadrant[1] ^ quadrant[0];
            select_valid <= slot_valid;
            select_first <= slot_first;
            select_odd_index <= slot_odd_index;
            select_zero <= slot_zero;
            select_odd_word <= slot_odd_word;
            select_high_half <= slot_high_half;
        end
    end

    // Select the sample, zero outside the window
    wire        sample_used = select_valid && !select_zero;
    wire [31:0] word = select_odd_word ? odd_data : even_data;
    wire [15:0] pair = select_high_half ? word[31:16] : word[15:0];
    wire signed [10:0] cosine_positive = {2'b00, cosine_magnitude};
    wire signed [10:0] sine_positive = {2'b00, sine_magnitude};

    reg  signed [7:0]  x_i;
    reg  signed [7:0]  x_q;
    reg  signed [10:0] cosine;
    reg  signed [10:0] sine;
    reg                multiply_valid;
    reg                multiply_first;
    reg                multiply_odd_index;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            x_i <= 8'sd0;
            x_q <= 8'sd0;
            cosine <= 11'sd0;
            sine <= 11'sd0;
            multiply_valid <= 1'b0;
            multiply_first <= 1'b0;
            multiply_odd_index <= 1'b0;
        end else begin
            if (share_load) begin
                x_i <= share_x_i;
                x_q <= share_x_q;
                cosine <= share_cosine;
                sine <= share_sine;
            end else begin
                x_i <= sample_used ? pair[7:0] : 8'sd0;
                x_q <= sample_used ? pair[15:8] : 8'sd0;
                cosine <= cosine_negative ? -cosine_positive : cosine_positive;
                sine <= sine_negative ? -sine_positive : sine_positive;
            end
            multiply_valid <= select_valid;
            multiply_first <= select_first;
            multiply_odd_index <= select_odd_index;
        end
    end

    // Multiply by the conjugate phasor
    reg                sum_valid;
    reg                sum_first;
    reg                sum_odd_index;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_ic <= 19'sd0;
            product_qs <= 19'sd0;
            product_qc <= 19'sd0;
            product_is <= 19'sd0;
            sum_valid <= 1'b0;
            sum_first <= 1'b0;
            sum_odd_index <= 1'b0;
        end else begin
            product_ic <= x_i * cosine;
            product_qs <= x_q * sine;
            product_qc <= x_q * cosine;
            product_is <= x_i * sine;
            sum_valid <= multiply_valid;
            sum_first <= multiply_first;
            sum_odd_index <= multiply_odd_index;
        end
    end

    // Add and scale
    wire signed [19:0] sum_i = product_ic + product_qs;
    wire signed [19:0] sum_q = product_qc - product_is;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            y_i <= 10'sd0;
            y_q <= 10'sd0;
            y_valid <= 1'b0;
            y_first <= 1'b0;
            y_odd_index <= 1'b0;
        end else begin
            y_i <= sum_i[17:8];
            y_q <= sum_q[17:8];
            y_valid <= sum_valid;
            y_first <= sum_first;
            y_odd_index <= sum_odd_index;
        end
    end

endmodule
