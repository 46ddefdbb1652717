// Sample ring

module trk_ring (
    input  wire        clk,
    input  wire        rst_n,

    // Beats to store, in order
    input  wire        beat_write,
    input  wire [63:0] beat_data,

    // Reads, one SRAM at a time
    input  wire        read_valid,
    input  wire        read_odd,
    input  wire [8:0]  read_address,
    output wire [31:0] even_data,
    output wire [31:0] odd_data,

    // Most halves waiting in either write queue
    output wire [2:0]  queue_used
);

    wire [2:0]  side_used [0:1];
    wire [31:0] side_capture [0:1];

    genvar side;
    generate
        for (side = 0; side < 2; side = side + 1) begin : g_side
            wire [31:0] half = beat_data[32 * side +: 32];
            wire        read_here = read_valid && (read_odd == side);
            wire [31:0] sram_data;

            reg  [31:0] queue0;
            reg  [31:0] queue1;
            reg  [31:0] queue2;
            reg  [31:0] queue3;
            reg  [1:0]  head;
            reg  [1:0]  tail;
            reg  [2:0]  used;
            reg  [8:0]  write_address;
            reg  [31:0] head_data;
            reg  [31:0] capture;

            // Write the oldest waiting half, else the new one directly
            wire drain = !read_here && (used != 3'd0);
            wire bypass = !read_here && (used == 3'd0) && beat_write;
            wire push = beat_write && !bypass;
            wire write_now = drain || bypass;

            always @(*) begin
                case (head)
                    2'd0: head_data = queue0;
                    2'd1: head_data = queue1;
                    2'd2: head_data = queue2;
                    default: head_data = queue3;
                endcase
            end

            // Queue the half that cannot be written now
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    queue0 <= 32'd0;
                    queue1 <= 32'd0;
                    queue2 <= 32'd0;
                    queue3 <= 32'd0;
                end else if (push) begin
                    case (tail)
                        2'd0: queue0 <= half;
                        2'd1: queue1 <= half;
                        2'd2: queue2 <= half;
                        default: queue3 <= half;
                    endcase
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    head <= 2'd0;
                    tail <= 2'd0;
                    used <= 3'd0;
                    write_address <= 9'd0;
                end else begin
                    if (push) begin
                        tail <= tail + 2'd1;
                    end
                    if (drain) begin
                        head <= head + 2'd1;
                    end
                    if (write_now) begin
                        write_address <= write_address + 9'd1;
                    end
                    used <= used + {2'd0, push} - {2'd0, drain};
                end
            end

            trk_sram_512x32 u_sram (
                .clk        (clk),
                .read       (read_here),
                .write      (write_now),
                .address    (read_here ? read_address : write_address),
                .write_data (drain ? head_data : half),
                .read_data  (sram_data)
            );

            // Capture read data at the macro
            always @(posedge clk) begin
                capture <= sram_data;
            end

            assign side_used[side] = used;
            assign side_capture[side] = capture;
        end
    endgenerate

    assign even_data = side_capture[0];
    assign odd_data = side_capture[1];
    assign queue_used = (side_used[0] > side_used[1]) ? side_used[0] : side_used[1];

endmodule
