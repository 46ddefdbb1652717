// Register pipeline

module trk_pipe #(
    parameter             WIDTH       = 1,
    parameter             DEPTH       = 1,
    parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    wire [WIDTH-1:0] link [0:DEPTH];

    assign link[0] = d;

    genvar stage;
    generate
        for (stage = 0; stage < DEPTH; stage = stage + 1) begin : g_stage
            reg [WIDTH-1:0] value;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    value <= RESET_VALUE;
                else
                    value <= link[stage];
            end

            assign link[stage + 1] = value;
        end
    endgenerate

    assign q = link[DEPTH];

endmodule
