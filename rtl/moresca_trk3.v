// Moresca-TRK three-lane tracker bank

module moresca_trk3 (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 pclk,
    input  wire                 presetn,

    // Samples, north
    input  wire                 smp_valid,
    output wire [2:0]           smp_ready,
    input  wire                 smp_first,
    input  wire [1:0]           smp_lane,
    input  wire [63:0]          smp_data,

    // Descriptors, west
    input  wire                 dsc_valid,
    output wire [2:0]           dsc_ready,
    input  wire                 dsc_last,
    input  wire [1:0]           dsc_lane,
    input  wire [31:0]          dsc_data,

    // Symbols, west
    input  wire                 sym_valid,
    output wire [2:0]           sym_ready,
    input  wire                 sym_first,
    input  wire [1:0]           sym_lane,
    input  wire [31:0]          sym_data,

    // Estimates, south
    output wire                 est_valid,
    input  wire                 est_ready,
    output wire                 est_last,
    output wire [63:0]          est_data,

    // APB, east
    input  wire [11:0]          paddr,
    input  wire                 psel,
    input  wire                 penable,
    input  wire                 pwrite,
    input  wire [31:0]          pwdata,
    input  wire [3:0]           pstrb,
    output wire [31:0]          prdata,
    output wire                 pready,
    output wire                 pslverr,

    // Test
    input  wire                 test_mode,
    input  wire                 scan_en,
    input  wire [15:0]          scan_in,
    output wire [15:0]          scan_out
);

    moresca_trk #(
        .NUM_LANES (3)
    ) u_trk (
        .clk       (clk),
        .rst_n     (rst_n),
        .pclk      (pclk),
        .presetn   (presetn),
        .smp_valid (smp_valid),
        .smp_ready (smp_ready),
        .smp_first (smp_first),
        .smp_lane  (smp_lane),
        .smp_data  (smp_data),
        .dsc_valid (dsc_valid),
        .dsc_ready (dsc_ready),
        .dsc_last  (dsc_last),
        .dsc_lane  (dsc_lane),
        .dsc_data  (dsc_data),
        .sym_valid (sym_valid),
        .sym_ready (sym_ready),
        .sym_first (sym_first),
        .sym_lane  (sym_lane),
        .sym_data  (sym_data),
        .est_valid (est_valid),
        .est_ready (est_ready),
        .est_last  (est_last),
        .est_data  (est_data),
        .paddr     (paddr),
        .psel      (psel),
        .penable   (penable),
        .pwrite    (pwrite),
        .pwdata    (pwdata),
        .pstrb     (pstrb),
        .prdata    (prdata),
        .pready    (pready),
        .pslverr   (pslverr),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

endmodule
