// Cubic interpolation weights

module trk_weight_table (
    input  wire        [4:0] phase,
    output reg  signed [9:0] weight_m1,
    output reg  signed [9:0] weight_0,
    output reg  signed [9:0] weight_1,
    output reg  signed [9:0] weight_2
);

    // floor(256 h + 1/2) of the Lagrange weights at u = phase / 32
    always @(*) begin
        case (phase)
            5'd0: begin
                weight_m1 = 10'sd0;
                weight_0 = 10'sd256;
                weight_1 = 10'sd0;
                weight_2 = 10'sd0;
            end
            5'd1: begin
                weight_m1 = -10'sd3;
                weight_0 = 10'sd252;
                weight_1 = 10'sd8;
                weight_2 = -10'sd1;
            end
            5'd2: begin
                weight_m1 = -10'sd5;
                weight_0 = 10'sd247;
                weight_1 = 10'sd16;
                weight_2 = -10'sd3;
            end
            5'd3: begin
                weight_m1 = -10'sd7;
                weight_0 = 10'sd242;
                weight_1 = 10'sd25;
                weight_2 = -10'sd4;
            end
            5'd4: begin
                weight_m1 = -10'sd9;
                weight_0 = 10'sd236;
                weight_1 = 10'sd34;
                weight_2 = -10'sd5;
            end
            5'd5: begin
                weight_m1 = -10'sd10;
                weight_0 = 10'sd230;
                weight_1 = 10'sd43;
                weight_2 = -10'sd7;
            end
            5'd6: begin
                weight_m1 = -10'sd12;
                weight_0 = 10'sd224;
                weight_1 = 10'sd52;
                weight_2 = -10'sd8;
            end
            5'd7: begin
                weight_m1 = -10'sd13;
                weight_0 = 10'sd217;
                weight_1 = 10'sd61;
                weight_2 = -10'sd9;
            end
            5'd8: begin
                weight_m1 = -10'sd14;
                weight_0 = 10'sd210;
                weight_1 = 10'sd70;
                weight_2 = -10'sd10;
            end
            5'd9: begin
                weight_m1 = -10'sd15;
                weight_0 = 10'sd203;
                weight_1 = 10'sd79;
                weight_2 = -10'sd11;
            end
            5'd10: begin
                weight_m1 = -10'sd15;
                weight_0 = 10'sd195;
                weight_1 = 10'sd89;
                weight_2 = -10'sd12;
            end
            5'd11: begin
                weight_m1 = -10'sd16;
                weight_0 = 10'sd187;
                weight_1 = 10'sd98;
                weight_2 = -10'sd13;
            end
            5'd12: begin
                weight_m1 = -10'sd16;
                weight_0 = 10'sd179;
                weight_1 = 10'sd107;
                weight_2 = -10'sd14;
            end
            5'd13: begin
                weight_m1 = -10'sd16;
                weight_0 = 10'sd170;
                weight_1 = 10'sd117;
                weight_2 = -10'sd14;
            end
            5'd14: begin
                weight_m1 = -10'sd16;
                weight_0 = 10'sd162;
                weight_1 = 10'sd126;
                weight_2 = -10'sd15;
            end
            5'd15: begin
                weight_m1 = -10'sd16;
                weight_0 = 10'sd153;
                weight_1 = 10'sd135;
                weight_2 = -10'sd16;
            end
            5'd16: begin
                weight_m1 = -10'sd16;
                weight_0 = 10'sd144;
                weight_1 = 10'sd144;
                weight_2 = -10'sd16;
            end
            5'd17: begin
                weight_m1 = -10'sd16;
                weight_0 = 10'sd135;
                weight_1 = 10'sd153;
                weight_2 = -10'sd16;
            end
            5'd18: begin
                weight_m1 = -10'sd15;
                weight_0 = 10'sd126;
                weight_1 = 10'sd162;
                weight_2 = -10'sd16;
            end
            5'd19: begin
                weight_m1 = -10'sd14;
                weight_0 = 10'sd117;
                weight_1 = 10'sd170;
                weight_2 = -10'sd16;
            end
            5'd20: begin
                weight_m1 = -10'sd14;
                weight_0 = 10'sd107;
                weight_1 = 10'sd179;
                weight_2 = -10'sd16;
            end
            5'd21: begin
                weight_m1 = -10'sd13;
                weight_0 = 10'sd98;
                weight_1 = 10'sd187;
                weight_2 = -10'sd16;
            end
            5'd22: begin
                weight_m1 = -10'sd12;
                weight_0 = 10'sd89;
                weight_1 = 10'sd195;
                weight_2 = -10'sd15;
            end
            5'd23: begin
                weight_m1 = -10'sd11;
                weight_0 = 10'sd79;
                weight_1 = 10'sd203;
                weight_2 = -10'sd15;
            end
            5'd24: begin
                weight_m1 = -10'sd10;
                weight_0 = 10'sd70;
                weight_1 = 10'sd210;
                weight_2 = -10'sd14;
            end
            5'd25: begin
                weight_m1 = -10'sd9;
                weight_0 = 10'sd61;
                weight_1 = 10'sd217;
                weight_2 = -10'sd13;
            end
            5'd26: begin
                weight_m1 = -10'sd8;
                weight_0 = 10'sd52;
                weight_1 = 10'sd224;
                weight_2 = -10'sd12;
            end
            5'd27: begin
                weight_m1 = -10'sd7;
                weight_0 = 10'sd43;
                weight_1 = 10'sd230;
                weight_2 = -10'sd10;
            end
            5'd28: begin
                weight_m1 = -10'sd5;
                weight_0 = 10'sd34;
                weight_1 = 10'sd236;
                weight_2 = -10'sd9;
            end
            5'd29: begin
                weight_m1 = -10'sd4;
                weight_0 = 10'sd25;
                weight_1 = 10'sd242;
                weight_2 = -10'sd7;
            end
            5'd30: begin
                weight_m1 = -10'sd3;
                weight_0 = 10'sd16;
                weight_1 = 10'sd247;
                weight_2 = -10'sd5;
            end
            default: begin
                weight_m1 = -10'sd1;
                weight_0 = 10'sd8;
                weight_1 = 10'sd252;
                weight_2 = -10'sd3;
            end
        endcase
    end

endmodule
