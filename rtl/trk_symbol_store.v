// Symbol memory

module trk_symbol_store (
    input  wire        clk,
    input  wire        rst_n,

    // Symbol words to store, in order
    input  wire        word_write,
    input  wire [31:0] word_data,

    // Reads
    input  wire        read_valid,
    input  wire [8:0]  read_address,
    output reg  [15:0] symbol_data,

    // Words and halves still waiting in the write queue
    output wire [1:0]  queue_used,
    output wire [2:0]  halves_pending
);

    reg  [31:0] queue0;
    reg  [31:0] queue1;
    reg         head;
    reg         tail;
    reg  [1:0]  used;
    reg         high_half;
    reg  [8:0]  write_address;
    wire [15:0] sram_data;

    // Each word takes two writes, low half first
    wire [31:0] head_word = head ? queue1 : queue0;
    wire        drain = !read_valid && (used != 2'd0);
    wire        pop = drain && high_half;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue0 <= 32'd0;
            queue1 <= 32'd0;
        end else if (word_write) begin
            if (tail) begin
                queue1 <= word_data;
            end else begin
                queue0 <= word_data;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head <= 1'b0;
            tail <= 1'b0;
            used <= 2'd0;
            high_half <= 1'b0;
            write_address <= 9'd0;
        end else begin
            if (word_write) begin
                tail <= !tail;
            end
            if (pop) begin
                head <= !head;
            end
            if (drain) begin
                high_half <= !high_half;
                write_address <= write_address + 9'd1;
            end
            used <= used + {1'b0, word_write} - {1'b0, pop};
        end
    end

    trk_sram_512x16 u_sram (
        .clk        (clk),
        .read       (read_valid),
        .write      (drain),
        .address    (read_valid ? read_address : write_address),
        .write_data (high_half ? head_word[31:16] : head_word[15:0]),
        .read_data  (sram_data)
    );

    // Capture read data at the macro
    always @(posedge clk) begin
        symbol_data <= sram_data;
    end

    assign queue_used = used;
    assign halves_pending = {used, 1'b0} - {2'd0, high_half};

endmodule
