// Behavioural latch clock gate for the lane testbench

module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg enabled;

    // Pass the enable while the clock is low
    always @(*) begin
        if (!CLK) begin
            enabled = GATE | SCE;
        end
    end

    assign GCLK = CLK & enabled;

endmodule
