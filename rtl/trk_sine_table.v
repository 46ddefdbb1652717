// Quarter-wave sine table

module trk_sine_table (
    input  wire [6:0] index,
    output reg  [8:0] value
);

    // round(511 sin(2 pi i / 256)) for i = 0 to 64
    always @(*) begin
        case (index)
            7'd0: value = 9'd0;
            7'd1: value = 9'd13;
            7'd2: value = 9'd25;
            7'd3: value = 9'd38;
            7'd4: value = 9'd50;
            7'd5: value = 9'd63;
            7'd6: value = 9'd75;
            7'd7: value = 9'd87;
            7'd8: value = 9'd100;
            7'd9: value = 9'd112;
            7'd10: value = 9'd124;
            7'd11: value = 9'd136;
            7'd12: value = 9'd148;
            7'd13: value = 9'd160;
            7'd14: value = 9'd172;
            7'd15: value = 9'd184;
            7'd16: value = 9'd196;
            7'd17: value = 9'd207;
            7'd18: value = 9'd218;
            7'd19: value = 9'd230;
            7'd20: value = 9'd241;
            7'd21: value = 9'd252;
            7'd22: value = 9'd263;
            7'd23: value = 9'd273;
            7'd24: value = 9'd284;
            7'd25: value = 9'd294;
            7'd26: value = 9'd304;
            7'd27: value = 9'd314;
            7'd28: value = 9'd324;
            7'd29: value = 9'd334;
            7'd30: value = 9'd343;
            7'd31: value = 9'd352;
            7'd32: value = 9'd361;
            7'd33: value = 9'd370;
            7'd34: value = 9'd379;
            7'd35: value = 9'd387;
            7'd36: value = 9'd395;
            7'd37: value = 9'd403;
            7'd38: value = 9'd410;
            7'd39: value = 9'd418;
            7'd40: value = 9'd425;
            7'd41: value = 9'd432;
            7'd42: value = 9'd438;
            7'd43: value = 9'd445;
            7'd44: value = 9'd451;
            7'd45: value = 9'd456;
            7'd46: value = 9'd462;
            7'd47: value = 9'd467;
            7'd48: value = 9'd472;
            7'd49: value = 9'd477;
            7'd50: value = 9'd481;
            7'd51: value = 9'd485;
            7'd52: value = 9'd489;
            7'd53: value = 9'd492;
            7'd54: value = 9'd496;
            7'd55: value = 9'd499;
            7'd56: value = 9'd501;
            7'd57: value = 9'd503;
            7'd58: value = 9'd505;
            7'd59: value = 9'd507;
            7'd60: value = 9'd509;
            7'd61: value = 9'd510;
            7'd62: value = 9'd510;
            7'd63: value = 9'd511;
            7'd64: value = 9'd511;
            default: value = 9'd0;
        endcase
    end

endmodule
