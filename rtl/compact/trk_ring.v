// Sample ring, one wide SRAM

module trk_ring (
    input  wire        clk,
    input  wire        rst_n,

    // Beats to store, in order
    input  wire        beat_write,
    input  wire [63:0] beat_data,

    // Word reads; a word holds both halves, so read_odd is not used
    input  wire        read_valid,
    input  wire        read_odd,
    input  wire [8:0]  read_address,
    output wire [31:0] even_data,
    output wire [31:0] odd_data,

    // Beats waiting in the write queue
    output wire [2:0]  queue_used
);

    reg  [63:0] queue0;
    reg  [63:0] queue1;
    reg  [63:0] queue2;
    reg  [63:0] queue3;
    reg  [1:0]  head;
    reg  [1:0]  tail;
    reg  [2:0]  used;
    reg  [8:0]  write_address;
    reg  [63:0] head_data;
    reg  [63:0] capture;
    wire [63:0] sram_data;

    // Write the oldest waiting beat, else the new one directly
    wire drain = !read_valid && (used != 3'd0);
    wire bypass = !read_valid && (used == 3'd0) && beat_write;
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

    // Queue the beat that cannot be written now
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue0 <= 64'd0;
            queue1 <= 64'd0;
            queue2 <= 64'd0;
            queue3 <= 64'd0;
        end else if (push) begin
            case (tail)
                2'd0: queue0 <= beat_data;
                2'd1: queue1 <= beat_data;
                2'd2: queue2 <= beat_data;
                default: queue3 <= beat_data;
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

    trk_sram_512x64 u_sram (
        .clk        (clk),
        .read       (read_valid),
        .write      (write_now),
        .address    (read_valid ? read_address : write_address),
        .write_data (drain ? head_data : beat_data),
        .read_data  (sram_data)
    );

    // Capture read data at the macro. The macro drives its outputs only on a
    // read, so the word stays here until its four samples are used.
    always @(posedge clk) begin
        capture <= sram_data;
    end

    assign even_data = capture[31:0];
    assign odd_data = capture[63:32];
    assign queue_used = used;

endmodule
