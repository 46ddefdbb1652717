// Lane space check

module trk_credit #(
    parameter COUNT_WIDTH = 10,
    parameter HISTORY     = 1
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire [COUNT_WIDTH-1:0] free_count,
    input  wire                   taken,
    input  wire                   offered,
    output wire                   room
);

    function integer width_for;
        input integer value;
        integer width;
        begin
            width = 1;
            while ((1 << width) <= value)
                width = width + 1;
            width_for = width;
        end
    endfunction

    localparam FLIGHT_WIDTH = width_for(HISTORY);
    localparam SUM_WIDTH    = FLIGHT_WIDTH + 1 > COUNT_WIDTH ? FLIGHT_WIDTH + 1 : COUNT_WIDTH;

    reg [HISTORY-1:0]      history;
    reg [FLIGHT_WIDTH-1:0] in_flight;

    // Count the beats taken that the free count may not show yet
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            history   <= {HISTORY{1'b0}};
            in_flight <= {FLIGHT_WIDTH{1'b0}};
        end else begin
            history   <= (history << 1) | taken;
            in_flight <= in_flight + taken - history[HISTORY-1];
        end
    end

    // Compare the free count with the beats outstanding plus one or two
    wire [SUM_WIDTH-1:0] outstanding = in_flight + taken;
    wire [SUM_WIDTH-1:0] free_wide   = free_count;
    wire                 room_one    = free_wide >= outstanding + 1;
    wire                 room_two    = free_wide >= outstanding + 2;

    // A beat offered now must also fit
    assign room = offered ? room_two : room_one;

endmodule
