// APB slave and register crossing

module trk_apb_regs #(
    parameter NUM_LANES = 3
) (
    input  wire        pclk,
    input  wire        presetn,
    input  wire        core_reset_n,

    // APB
    input  wire [11:0] paddr,
    input  wire        psel,
    input  wire        penable,
    input  wire        pwrite,
    input  wire [31:0] pwdata,
    input  wire [3:0]  pstrb,
    output reg  [31:0] prdata,
    output reg         pready,
    output reg         pslverr,

    // Crossing to the core registers
    output reg         request,
    input  wire        acknowledge,
    output reg  [9:0]  cross_address,
    output reg         cross_write,
    output reg  [31:0] cross_write_data,
    output reg  [3:0]  cross_strobe,
    input  wire [31:0] cross_read_data
);

    localparam [31:0] ID_VALUE = 32'h4D54_0100 + NUM_LANES;

    localparam [1:0] IDLE    = 2'd0;
    localparam [1:0] START   = 2'd1;
    localparam [1:0] WAIT    = 2'd2;
    localparam [1:0] RESPOND = 2'd3;

    // Retime the core reset flag, whose assertion is asynchronous to pclk
    reg core_running_meta;
    reg core_running;

    always @(posedge pclk or negedge presetn) begin
        if (!presetn) begin
            core_running_meta <= 1'b1;
            core_running      <= 1'b1;
        end else begin
            core_running_meta <= core_reset_n;
            core_running      <= core_running_meta;
        end
    end

    // Synchronize the acknowledge; it reads high from reset so that no
    // handshake starts before the core side is seen to be idle
    wire acknowledge_seen;

    trk_sync2 #(
        .RESET_VALUE (1'b1)
    ) u_acknowledge_sync (
        .clk   (pclk),
        .rst_n (presetn),
        .d     (acknowledge),
        .q     (acknowledge_seen)
    );

    // Decode the address
    wire is_id       = paddr == 12'h000;
    wire is_global   = (paddr == 12'h010) | (paddr == 12'h014) | (paddr == 12'h020) | (paddr == 12'h024);
    wire is_lane     = (paddr[11:8] == 4'h1) & (paddr[7:5] < NUM_LANES) & ~paddr[4] & (paddr[1:0] == 2'd0);
    wire needs_core  = is_global | is_lane;

    reg [1:0] state;

    always @(posedge pclk or negedge presetn) begin
        if (!presetn) begin
            state   <= IDLE;
            request <= 1'b0;
            prdata  <= 32'd0;
            pready  <= 1'b0;
            pslverr <= 1'b0;
        end else begin
            case (state)
                // Start on psel alone, so that an access whose setup phase
                // fell in reset is still answered
                IDLE: begin
                    if (psel & ~needs_core) begin
                        pready  <= 1'b1;
                        pslverr <= ~is_id;
                        prdata  <= (is_id & ~pwrite) ? ID_VALUE : 32'd0;
                        state   <= RESPOND;
                    end else if (psel & ~core_running) begin
                        pready  <= 1'b1;
                        pslverr <= 1'b1;
                        prdata  <= 32'd0;
                        state   <= RESPOND;
                    end else if (psel) begin
                        state   <= START;
                    end
                end
                START: begin
                    if (~core_running) begin
                        pready  <= 1'b1;
                        pslverr <= 1'b1;
                        prdata  <= 32'd0;
                        state   <= RESPOND;
                    end else if (~acknowledge_seen) begin
                        request <= 1'b1;
                        state   <= WAIT;
                    end
                end
                WAIT: begin
                    if (~core_running) begin
                        request <= 1'b0;
                        pready  <= 1'b1;
                        pslverr <= 1'b1;
                        prdata  <= 32'd0;
                        state   <= RESPOND;
                    end else if (acknowledge_seen) begin
                        request <= 1'b0;
                        pready  <= 1'b1;
                        pslverr <= 1'b0;
                        prdata  <= cross_write ? 32'd0 : cross_read_data;
                        state   <= RESPOND;
                    end
                end
                default: begin
                    pready  <= 1'b0;
                    pslverr <= 1'b0;
                    state   <= IDLE;
                end
            endcase
        end
    end

    // Hold the access for the core; no reset, so that an APB reset cannot
    // change what the core may be capturing
    always @(posedge pclk) begin
        if ((state == IDLE) & psel & needs_core) begin
            cross_address    <= paddr[11:2];
            cross_write      <= pwrite;
            cross_write_data <= pwdata;
            cross_strobe     <= pstrb;
        end
    end

endmodule
