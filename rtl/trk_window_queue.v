// Window headers and ring space

module trk_window_queue (
    input  wire        clk,
    input  wire        rst_n,

    // Sample beats from the router
    input  wire        smp_valid,
    input  wire        smp_first,
    input  wire [63:0] smp_data,

    // Beats that go into the ring
    output wire        beat_write,
    input  wire [2:0]  queue_used,

    // Credits and events
    output reg  [9:0]  free_beats,
    output reg  [2:0]  free_headers,
    output reg         stray,

    // Oldest window
    output wire        head_valid,
    output wire [15:0] head_number,
    output wire [21:0] head_base,
    output wire [21:0] head_length,
    output reg  [21:0] head_committed,

    // Window removal and release of ring space
    input  wire        pop,
    input  wire        release_valid,
    input  wire [21:0] release_offset
);

    // A length saturates at 2^22 - 1 beats, past any sample that a packet
    // of 16,384 sub-blocks can read
    localparam [21:0] LENGTH_LIMIT = 22'h3FFFFF;

    // Pointers count beats since reset
    reg  [21:0] write_pointer;
    reg  [21:0] release_base;

    // Window that is receiving
    reg         open;
    reg         dropping;
    reg  [31:0] remaining;

    // Queued headers, oldest first
    reg  [2:0]  count;
    reg  [15:0] number [0:3];
    reg  [21:0] base [0:3];
    reg  [21:0] length [0:3];

    wire        header = smp_valid && smp_first;
    wire        data = smp_valid && !smp_first;
    wire        taken = data && open;
    wire [31:0] declared = smp_data[47:16];
    wire [21:0] declared_length = (declared[31:22] != 10'd0) ? LENGTH_LIMIT : declared[21:0];

    // A header cuts the receiving window to the beats it holds
    wire        cut = header && open && !dropping && (count != 3'd0);
    wire [1:0]  youngest = count[1:0] - 2'd1;
    wire [21:0] received = write_pointer - base[youngest];

    wire        removing = pop && (count != 3'd0);
    wire [2:0]  kept = count - {2'd0, removing};
    wire        cut_kept = cut && !(removing && count == 3'd1);
    wire [1:0]  cut_slot = youngest - {1'b0, removing};
    wire        append = header && (kept != 3'd4);
    wire [21:0] next_write_pointer = write_pointer + {21'd0, beat_write};

    assign beat_write = taken && !dropping;

    // Shift the queue on removal, append on a header
    integer i;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 3'd0;
            for (i = 0; i < 4; i = i + 1) begin
                number[i] <= 16'd0;
                base[i] <= 22'd0;
                length[i] <= 22'd0;
            end
        end else begin
            for (i = 0; i < 4; i = i + 1) begin
                if (removing && i < 3) begin
                    number[i] <= number[i + 1];
                    base[i] <= base[i + 1];
                    length[i] <= length[i + 1];
                end
                if (cut_kept && cut_slot == i[1:0]) begin
                    length[i] <= received;
                end
                if (append && kept == i[2:0]) begin
                    number[i] <= smp_data[15:0];
                    base[i] <= write_pointer;
                    length[i] <= declared_length;
                end
            end
            count <= kept + {2'd0, append};
        end
    end

    // Track the receiving window
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open <= 1'b0;
            dropping <= 1'b0;
            remaining <= 32'd0;
        end else if (header) begin
            open <= (declared != 32'd0);
            dropping <= 1'b0;
            remaining <= declared;
        end else begin
            if (taken) begin
                remaining <= remaining - 32'd1;
                open <= (remaining != 32'd1);
            end
            if (removing && count == 3'd1 && open) begin
                dropping <= 1'b1;
            end
        end
    end

    // Release the removed window at once, or the space below a sub-block
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 22'd0;
            release_base <= 22'd0;
        end else begin
            write_pointer <= next_write_pointer;
            if (removing) begin
                release_base <= (count >= 3'd2) ? base[1] : next_write_pointer;
            end else if (release_valid) begin
                release_base <= base[0] + release_offset;
            end
        end
    end

    // Report space two cycles after a beat at the latest
    wire [21:0] stored = write_pointer - release_base;
    wire [9:0]  ring_free = 10'd512 - stored[9:0];
    wire [9:0]  queue_free = 10'd4 - {7'd0, queue_used};

    // Beats of the oldest window in both SRAMs; the tail of a removed
    // window can still wait in a write queue, which reads as none
    wire [21:0] committed = write_pointer - {19'd0, queue_used} - base[0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            free_beats <= 10'd0;
            free_headers <= 3'd0;
            head_committed <= 22'd0;
            stray <= 1'b0;
        end else begin
            free_beats <= (ring_free < queue_free) ? ring_free : queue_free;
            free_headers <= 3'd4 - count;
            head_committed <= committed[21] ? 22'd0 : committed;
            stray <= data && !open;
        end
    end

    assign head_valid = (count != 3'd0);
    assign head_number = number[0];
    assign head_base = base[0];
    assign head_length = length[0];

endmodule
