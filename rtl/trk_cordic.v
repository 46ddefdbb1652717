// Vectoring CORDIC

module trk_cordic (
    input  wire               clk,
    input  wire               rst_n,

    input  wire               start,
    input  wire signed [10:0] prompt_i,
    input  wire signed [10:0] prompt_q,
    input  wire        [15:0] angle_offset,

    // Angle less the offset, and the magnitude times 8, after 12 steps
    output reg         [15:0] angle,
    output reg  signed [15:0] magnitude
);

    reg  signed [15:0] y;
    reg         [3:0]  step;
    reg         [15:0] step_angle;

    // Start on the right half-plane
    wire               flip = prompt_i[10];
    wire signed [15:0] scaled_i = {{2{prompt_i[10]}}, prompt_i, 3'd0};
    wire signed [15:0] scaled_q = {{2{prompt_q[10]}}, prompt_q, 3'd0};

    always @(*) begin
        case (step)
            4'd0: step_angle = 16'd8192;
            4'd1: step_angle = 16'd4836;
            4'd2: step_angle = 16'd2555;
            4'd3: step_angle = 16'd1297;
            4'd4: step_angle = 16'd651;
            4'd5: step_angle = 16'd326;
            4'd6: step_angle = 16'd163;
            4'd7: step_angle = 16'd81;
            4'd8: step_angle = 16'd41;
            4'd9: step_angle = 16'd20;
            4'd10: step_angle = 16'd10;
            default: step_angle = 16'd5;
        endcase
    end

    // Rotate towards y = 0, one step a cycle
    wire signed [15:0] x_shifted = magnitude >>> step;
    wire signed [15:0] y_shifted = y >>> step;
    wire               y_negative = y[15];
    wire               running = (step != 4'd12);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            magnitude <= 16'sd0;
            y <= 16'sd0;
            angle <= 16'd0;
            step <= 4'd12;
        end else if (start) begin
            magnitude <= flip ? -scaled_i : scaled_i;
            y <= flip ? -scaled_q : scaled_q;
            angle <= (flip ? 16'h8000 : 16'h0000) - angle_offset;
            step <= 4'd0;
        end else if (running) begin
            if (y_negative) begin
                magnitude <= magnitude - y_shifted;
                y <= y + x_shifted;
                angle <= angle - step_angle;
            end else begin
                magnitude <= magnitude + y_shifted;
                y <= y - x_shifted;
                angle <= angle + step_angle;
            end
            step <= step + 4'd1;
        end
    end

endmodule
