// Two-record buffer

module trk_record_buffer #(
    parameter WIDTH = 119
) (
    input  wire             clk,
    input  wire             rst_n,

    input  wire             write,
    input  wire [WIDTH-1:0] record,

    output wire             out_valid,
    output wire [WIDTH-1:0] out_record,
    input  wire             out_ready,

    output wire [1:0]       used
);

    reg  [WIDTH-1:0] first;
    reg  [WIDTH-1:0] second;
    reg  [1:0]       count;

    wire taken = (count != 2'd0) && out_ready;

    // The first entry drives the output
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first <= {WIDTH{1'b0}};
            second <= {WIDTH{1'b0}};
            count <= 2'd0;
        end else begin
            if (taken && count == 2'd2) begin
                first <= second;
            end else if (write && (count == 2'd0 || (taken && count == 2'd1))) begin
                first <= record;
            end
            if (write && (count == 2'd2 || (count == 2'd1 && !taken))) begin
                second <= record;
            end
            count <= count + {1'b0, write} - {1'b0, taken};
        end
    end

    assign out_valid = (count != 2'd0);
    assign out_record = first;
    assign used = count;

endmodule
