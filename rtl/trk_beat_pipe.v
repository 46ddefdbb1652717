// Beat pipeline

module trk_beat_pipe #(
    parameter WIDTH = 64,
    parameter DEPTH = 1
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             in_valid,
    input  wire [WIDTH-1:0] in_data,
    output wire             out_valid,
    output wire [WIDTH-1:0] out_data
);

    wire             link_valid [0:DEPTH];
    wire [WIDTH-1:0] link_data  [0:DEPTH];

    assign link_valid[0] = in_valid;
    assign link_data[0]  = in_data;

    genvar stage;
    generate
        for (stage = 0; stage < DEPTH; stage = stage + 1) begin : g_stage
            reg             valid;
            reg [WIDTH-1:0] data;

            // Load the data only with a beat
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    valid <= 1'b0;
                    data  <= {WIDTH{1'b0}};
                end else begin
                    valid <= link_valid[stage];
                    if (link_valid[stage])
                        data <= link_data[stage];
                end
            end

            assign link_valid[stage + 1] = valid;
            assign link_data[stage + 1]  = data;
        end
    endgenerate

    assign out_valid = link_valid[DEPTH];
    assign out_data  = link_data[DEPTH];

endmodule
