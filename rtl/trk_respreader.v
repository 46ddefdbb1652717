// Re-spreader

module trk_respreader (
    input  wire        clk,
    input  wire        rst_n,

    // Packet start
    input  wire        load,
    input  wire [31:0] code_seed,
    input  wire [2:0]  sf_code,

    // Current run and its captured symbol half
    input  wire [8:0]  run_words,
    input  wire [15:0] symbol_data,

    // Sample in the despread stage
    input  wire        y_valid,
    input  wire        y_first,
    input  wire        y_odd_index,

    // References of chips m, m-1 and m-2
    output reg  [2:0]  ref_valid,
    output reg  [2:0]  ref_i_negative,
    output reg  [2:0]  ref_q_negative
);

    localparam [31:0] CODE_TAPS = 32'h80200003;

    reg  [31:0] code;
    reg  [19:0] chip;
    reg  [6:0]  chip_in_block;

    // A chip starts with every even sample of the sub-block
    wire        step = y_valid && !y_odd_index;
    wire [6:0]  position = y_first ? 7'd0 : chip_in_block;
    wire        in_block = !position[6];

    // Symbol of the chip, zero reference beyond a cut run
    wire [3:0]  symbol_shift = {1'b0, sf_code} + 4'd2;
    wire [19:0] symbol_index = chip >> symbol_shift;
    wire        in_run = (symbol_index[19:4] < {7'd0, run_words});
    wire [1:0]  symbol = symbol_data[{symbol_index[2:0], 1'b0} +: 2];
    wire        code_bit = code[0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            code <= 32'd0;
            chip <= 20'd0;
            chip_in_block <= 7'd0;
            ref_valid <= 3'd0;
            ref_i_negative <= 3'd0;
            ref_q_negative <= 3'd0;
        end else if (load) begin
            code <= code_seed;
            chip <= 20'd0;
            chip_in_block <= 7'd0;
            ref_valid <= 3'd0;
        end else if (step) begin
            chip_in_block <= position + 7'd1;
            if (in_block) begin
                code <= (code >> 1) ^ (code_bit ? CODE_TAPS : 32'd0);
                chip <= chip + 20'd1;
            end
            ref_valid <= {y_first ? 1'b0 : ref_valid[1], y_first ? 1'b0 : ref_valid[0], in_block && in_run};
            ref_i_negative <= {ref_i_negative[1:0], code_bit ^ symbol[0]};
            ref_q_negative <= {ref_q_negative[1:0], code_bit ^ symbol[1]};
        end
    end

endmodule
