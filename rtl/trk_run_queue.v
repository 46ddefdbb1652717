// Run headers and symbol space

module trk_run_queue (
    input  wire        clk,
    input  wire        rst_n,

    // Symbol words from the router
    input  wire        sym_valid,
    input  wire        sym_first,
    input  wire [31:0] sym_data,

    // Words that go into the symbol memory
    output wire        word_write,
    input  wire [1:0]  queue_used,
    input  wire [2:0]  halves_pending,

    // Credits and events
    output reg  [8:0]  free_words,
    output reg  [2:0]  free_headers,
    output reg         stray,

    // Oldest run, its base and committed space in halves of 8 symbols
    output wire        head_valid,
    output wire [15:0] head_number,
    output wire [10:0] head_base,
    output wire [12:0] head_count,
    output wire [8:0]  head_words,
    output reg  [10:0] head_committed,

    // Run removal and release of symbol space
    input  wire        pop,
    input  wire        release_valid,
    input  wire [8:0]  release_offset
);

    localparam [12:0] COUNT_LIMIT = 13'd4096;

    // Pointers count halves since reset
    reg  [10:0] write_pointer;
    reg  [10:0] release_base;

    // Run that is receiving
    reg         open;
    reg         dropping;
    reg  [8:0]  remaining;

    // Queued headers, oldest first
    reg  [2:0]  count;
    reg  [15:0] number [0:3];
    reg  [10:0] base [0:3];
    reg  [12:0] symbols [0:3];
    reg  [8:0]  words [0:3];

    wire        header = sym_valid && sym_first;
    wire        data = sym_valid && !sym_first;
    wire        taken = data && open;
    wire [12:0] declared = (sym_data[28:16] > COUNT_LIMIT) ? COUNT_LIMIT : sym_data[28:16];
    wire [8:0]  declared_words = declared[12:4] + {8'd0, declared[3:0] != 4'd0};

    // A header cuts the receiving run to the words it holds
    wire        cut = header && open && !dropping && (count != 3'd0);
    wire [1:0]  youngest = count[1:0] - 2'd1;
    wire [10:0] received = write_pointer - base[youngest];

    wire        removing = pop && (count != 3'd0);
    wire [2:0]  kept = count - {2'd0, removing};
    wire        cut_kept = cut && !(removing && count == 3'd1);
    wire [1:0]  cut_slot = youngest - {1'b0, removing};
    wire        append = header && (kept != 3'd4);
    wire [10:0] next_write_pointer = write_pointer + {9'd0, word_write, 1'b0};

    assign word_write = taken && !dropping;

    // Shift the queue on removal, append on a header
    integer i;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 3'd0;
            for (i = 0; i < 4; i = i + 1) begin
                number[i] <= 16'd0;
                base[i] <= 11'd0;
                symbols[i] <= 13'd0;
                words[i] <= 9'd0;
            end
        end else begin
            for (i = 0; i < 4; i = i + 1) begin
                if (removing && i < 3) begin
                    number[i] <= number[i + 1];
                    base[i] <= base[i + 1];
                    symbols[i] <= symbols[i + 1];
                    words[i] <= words[i + 1];
                end
                if (cut_kept && cut_slot == i[1:0]) begin
                    words[i] <= received[9:1];
                end
                if (append && kept == i[2:0]) begin
                    number[i] <= sym_data[15:0];
                    base[i] <= write_pointer;
                    symbols[i] <= declared;
                    words[i] <= declared_words;
                end
            end
            count <= kept + {2'd0, append};
        end
    end

    // Track the receiving run
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open <= 1'b0;
            dropping <= 1'b0;
            remaining <= 9'd0;
        end else if (header) begin
            open <= (declared_words != 9'd0);
            dropping <= 1'b0;
            remaining <= declared_words;
        end else begin
            if (taken) begin
                remaining <= remaining - 9'd1;
                open <= (remaining != 9'd1);
            end
            if (removing && count == 3'd1 && open) begin
                dropping <= 1'b1;
            end
        end
    end

    // Release the removed run at once, or the words below a sub-block
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 11'd0;
            release_base <= 11'd0;
        end else begin
            write_pointer <= next_write_pointer;
            if (removing) begin
                release_base <= (count >= 3'd2) ? base[1] : next_write_pointer;
            end else if (release_valid) begin
                release_base <= base[0] + {2'd0, release_offset};
            end
        end
    end

    // Report space two cycles after a word at the latest
    wire [10:0] stored = write_pointer - release_base;
    wire [8:0]  memory_free = 9'd256 - stored[9:1];
    wire [8:0]  queue_free = 9'd2 - {7'd0, queue_used};

    // Halves of the oldest run in the SRAM; the tail of a removed run can
    // still wait in the write queue, which reads as none
    wire [10:0] committed = write_pointer - {8'd0, halves_pending} - base[0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            free_words <= 9'd0;
            free_headers <= 3'd0;
            head_committed <= 11'd0;
            stray <= 1'b0;
        end else begin
            free_words <= (memory_free < queue_free) ? memory_free : queue_free;
            free_headers <= 3'd4 - count;
            head_committed <= (committed > 11'd1024) ? 11'd0 : committed;
            stray <= data && !open;
        end
    end

    assign head_valid = (count != 3'd0);
    assign head_number = number[0];
    assign head_base = base[0];
    assign head_count = symbols[0];
    assign head_words = words[0];

endmodule
