// Descriptor dispatch testbench

`timescale 1ns/1ps

module trk_dispatch_tb;

    localparam LANES      = 3;
    localparam CLK_PERIOD = 8.138;
    localparam MAX_SEEDS  = 256;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #(CLK_PERIOD / 2.0) clk = ~clk;

    reg                      dsc_valid = 1'b0;
    wire [LANES-1:0]         dsc_ready;
    reg                      dsc_last = 1'b0;
    reg  [1:0]               dsc_lane = 2'd0;
    reg  [31:0]              dsc_data = 32'd0;
    wire [LANES-1:0]         seed_valid;
    wire [128*LANES-1:0]     seed_data;
    reg  [LANES-1:0]         seed_ready = 0;
    wire                     bad_lane;
    wire                     bad_descriptor;
    wire [LANES-1:0]         seed_overflow;
    wire [6*LANES-1:0]       seeds_queued;

    // Design under test with its own reset synchronizer
    wire dispatch_rst_n;

    trk_reset_sync u_reset (.clk(clk), .rst_n(rst_n), .test_mode(1'b0), .rst_n_sync(dispatch_rst_n));

    trk_dispatch #(.NUM_LANES(LANES)) dut (
        .clk(clk), .rst_n(dispatch_rst_n),
        .dsc_valid(dsc_valid), .dsc_ready(dsc_ready), .dsc_last(dsc_last), .dsc_lane(dsc_lane), .dsc_data(dsc_data),
        .seed_valid(seed_valid), .seed_data(seed_data), .seed_ready(seed_ready),
        .bad_lane(bad_lane), .bad_descriptor(bad_descriptor), .seed_overflow(seed_overflow), .seeds_queued(seeds_queued)
    );

    // Results
    integer passed = 0;
    integer failed = 0;
    reg corrupt = 1'b0;

    task check(input condition, input [8*72-1:0] what);
        begin
            if (condition) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("FAIL %0t ns: %0s", $time, what);
            end
        end
    endtask

    // Expected seeds of each lane, from the rules of the specification
    reg [127:0] expected [0:LANES-1][0:MAX_SEEDS-1];
    integer     expected_count [0:LANES-1];
    integer     received_count [0:LANES-1];
    integer     seed_faults = 0;
    reg [31:0]  collected [0:LANES-1][0:3];
    integer     position [0:LANES-1];
    reg         dropping [0:LANES-1];
    integer     region [0:LANES-1];
    integer     expected_bad = 0;
    integer     expected_bad_lane = 0;
    integer     expected_overflow [0:LANES-1];

    task model_word(input integer lane, input [31:0] data, input last);
        begin
            if (lane >= LANES) begin
                expected_bad_lane = expected_bad_lane + 1;
            end else if (dropping[lane]) begin
                if (last)
                    dropping[lane] = 1'b0;
            end else begin
                collected[lane][position[lane]] = data;
                position[lane] = position[lane] + 1;
                if (position[lane] < 4) begin
                    if (last) begin
                        expected_bad = expected_bad + 1;
                        position[lane] = 0;
                    end
                end else begin
                    position[lane] = 0;
                    if (!last) begin
                        expected_bad = expected_bad + 1;
                        dropping[lane] = 1'b1;
                    end else if (collected[lane][0][31:29] == 3'd7) begin
                        expected_bad = expected_bad + 1;
                    end else if (region[lane] >= 32) begin
                        expected_overflow[lane] = expected_overflow[lane] + 1;
                    end else begin
                        expected[lane][expected_count[lane]] = {collected[lane][3], collected[lane][2],
                                                                 collected[lane][1], collected[lane][0]};
                        expected_count[lane] = expected_count[lane] + 1;
                        region[lane] = region[lane] + 1;
                    end
                end
            end
        end
    endtask

    // Lane models: take a seed, hold it a while, then release it
    reg [LANES-1:0] lane_holds = 0;
    reg [LANES-1:0] release_enable = {LANES{1'b1}};
    integer         hold_time [0:LANES-1];
    integer         k;

    always @(posedge clk) begin
        for (k = 0; k < LANES; k = k + 1) begin
            if (seed_valid[k] && seed_ready[k]) begin
                if (received_count[k] >= expected_count[k] ||
                    seed_data[128*k +: 128] !== expected[k][received_count[k]]) begin
                    seed_faults = seed_faults + 1;
                    if (seed_faults < 5)
                        $display("     lane %0d seed %0d: got %h", k, received_count[k], seed_data[128*k +: 128]);
                end
                received_count[k] = received_count[k] + 1;
                lane_holds[k] <= 1'b1;
                hold_time[k] = 2 + ($random & 15);
                seed_ready[k] <= 1'b0;
            end else if (lane_holds[k]) begin
                if (release_enable[k] && hold_time[k] == 0) begin
                    lane_holds[k] <= 1'b0;
                    region[k] = region[k] - 1;
                    seed_ready[k] <= 1'b1;
                end else if (hold_time[k] > 0) begin
                    hold_time[k] = hold_time[k] - 1;
                end
            end else begin
                // Ready may also stay low for a while, as while the lane wakes
                seed_ready[k] <= ($random & 3) != 0;
            end
        end
    end

    // Count the events
    integer bad_count = 0;
    integer bad_lane_count = 0;
    integer overflow_count [0:LANES-1];
    integer ready_low_faults = 0;

    always @(posedge clk) begin
        if (dispatch_rst_n) begin
            bad_count = bad_count + bad_descriptor;
            bad_lane_count = bad_lane_count + bad_lane;
            for (k = 0; k < LANES; k = k + 1)
                overflow_count[k] = overflow_count[k] + seed_overflow[k];
        end
    end

    // Send one word; the bench checks that ready never falls outside reset
    task send(input integer lane, input [31:0] data, input last);
        begin
            @(posedge clk);
            #1;
            dsc_valid = 1'b1;
            dsc_lane = lane;
            dsc_data = data;
            dsc_last = last;
            model_word(lane, data, last);
            @(posedge clk);
            if (lane < LANES && !dsc_ready[lane])
                ready_low_faults = ready_low_faults + 1;
            #1;
            dsc_valid = 1'b0;
        end
    endtask

    // Send one descriptor of a kind: 0 good, 1 short, 2 long, 3 code 7
    task send_descriptor(input integer lane, input integer kind, input [15:0] number);
        integer words;
        integer w;
        reg [31:0] word;
        begin
            words = (kind == 1) ? 1 + ($random & 1) + (($random & 3) == 0) : (kind == 2) ? 5 + ($random & 1) : 4;
            for (w = 0; w < words; w = w + 1) begin
                word = $random;
                if (w == 0) begin
                    word[15:0] = number;
                    word[31:29] = (kind == 3) ? 3'd7 : (word[31:29] % 7);
                end
                send(lane, word, w == words - 1);
                if (($random & 7) == 0)
                    repeat ($random & 3) @(posedge clk);
            end
        end
    endtask

    // Interleave descriptors of all lanes, word by word
    task interleaved(input integer count, input integer allow_bad);
        integer remaining [0:3];
        integer step [0:3];
        reg [31:0] words [0:3][0:5];
        reg lasts [0:3][0:5];
        integer length [0:3];
        integer lane;
        integer sent;
        integer kind;
        integer w;
        begin
            for (lane = 0; lane < 4; lane = lane + 1) begin
                remaining[lane] = count;
                step[lane] = 0;
                length[lane] = 0;
            end
            sent = 0;
            while (sent < 4 * count) begin
                lane = $random & 3;
                if (remaining[lane] > 0) begin
                    if (step[lane] == 0) begin
                        kind = allow_bad ? (($random & 7) < 5 ? 0 : 1 + ($random & 3) % 3) : 0;
                        length[lane] = (kind == 1) ? 1 + ($random & 1) : (kind == 2) ? 5 : 4;
                        for (w = 0; w < length[lane]; w = w + 1) begin
                            words[lane][w] = $random;
                            lasts[lane][w] = (w == length[lane] - 1);
                        end
                        words[lane][0][31:29] = (kind == 3) ? 3'd7 : (words[lane][0][31:29] % 7);
                    end
                    send(lane, words[lane][step[lane]], lasts[lane][step[lane]]);
                    step[lane] = step[lane] + 1;
                    if (step[lane] == length[lane]) begin
                        step[lane] = 0;
                        remaining[lane] = remaining[lane] - 1;
                        sent = sent + 1;
                    end
                end
            end
        end
    endtask

    task settle;
        begin
            repeat (400) @(posedge clk);
        end
    endtask

    task clear_model;
        begin
            for (k = 0; k < LANES; k = k + 1) begin
                expected_count[k] = 0;
                received_count[k] = 0;
                position[k] = 0;
                dropping[k] = 1'b0;
                region[k] = 0;
                expected_overflow[k] = 0;
                overflow_count[k] = 0;
            end
            expected_bad = 0;
            expected_bad_lane = 0;
            bad_count = 0;
            bad_lane_count = 0;
        end
    endtask

    task check_counts(input [8*40-1:0] what);
        integer all_received;
        begin
            all_received = 1;
            for (k = 0; k < LANES; k = k + 1) begin
                if (received_count[k] != expected_count[k])
                    all_received = 0;
                if (overflow_count[k] != expected_overflow[k])
                    all_received = 0;
            end
            check(all_received == 1, {what, ": every good seed handed off"});
            check(seed_faults == 0, {what, ": seed data and order per lane"});
            check(bad_count == expected_bad, {what, ": BAD_DESCRIPTORS events"});
            check(bad_lane_count == expected_bad_lane, {what, ": unbuilt-lane words"});
            if (bad_count != expected_bad || bad_lane_count != expected_bad_lane)
                $display("     bad %0d of %0d, unbuilt lane %0d of %0d", bad_count, expected_bad, bad_lane_count, expected_bad_lane);
            for (k = 0; k < LANES; k = k + 1)
                $display("     lane %0d: %0d seeds, %0d overflows", k, received_count[k], overflow_count[k]);
        end
    endtask

    integer n;
    integer region_faults;

    initial begin
        if ($test$plusargs("corrupt"))
            corrupt = 1'b1;
        clear_model;
        repeat (5) @(posedge clk);
        #1 rst_n = 1'b1;
        repeat (5) @(posedge clk);

        // Directed bad-descriptor cases
        $display("step: directed bad descriptors");
        send(0, 32'h0000_0001, 1'b1);
        send(0, 32'h0000_0002, 1'b0);
        send(0, 32'h0000_0003, 1'b1);
        for (n = 0; n < 3; n = n + 1)
            send(1, 32'h0000_0010 + n, 1'b0);
        send(1, 32'h0000_0013, 1'b1);
        for (n = 0; n < 3; n = n + 1)
            send(2, 32'h0000_0020 + n, 1'b0);
        send(2, 32'h0000_0023, 1'b0);
        send(2, 32'h0000_0024, 1'b0);
        send(2, 32'h0000_0025, 1'b1);
        send(2, 32'hE000_0026, 1'b0);
        send(2, 32'h0000_0027, 1'b0);
        send(2, 32'h0000_0028, 1'b0);
        send(2, 32'h0000_0029, 1'b1);
        send(2, 32'hE000_0030, 1'b1);
        send(3, 32'h0000_0031, 1'b1);
        send(3, 32'h0000_0032, 1'b0);
        for (n = 0; n < 4; n = n + 1)
            send(2, 32'h0000_0040 + n, n == 3);
        settle;
        if (corrupt)
            expected_bad = expected_bad + 1;
        check(expected_bad == 5, "bench model: five bad descriptors in the directed list");
        check_counts("directed");

        // Random interleaving with every kind of descriptor
        $display("step: random interleaving, all kinds");
        interleaved(60, 1);
        settle;
        check_counts("random");

        // Overflow: lane 2 keeps its seed, so its region fills at 32
        $display("step: region overflow");
        clear_model;
        release_enable[2] = 1'b0;
        for (n = 0; n < 33; n = n + 1)
            send_descriptor(2, 0, 16'h0100 + n);
        send_descriptor(0, 0, 16'h0200);
        send_descriptor(1, 0, 16'h0300);
        settle;
        check(seeds_queued[12 +: 6] == 6'd32, "lane 2 region holds 32 seeds");
        check(overflow_count[2] == 1, "33rd descriptor counted in SEED_OVERFLOWS");
        check(received_count[2] == 1, "lane 2 has taken only its head seed");
        check(ready_low_faults == 0, "dsc_ready stays high with a full region");
        send_descriptor(2, 0, 16'h0140);
        settle;
        check(overflow_count[2] == 2, "descriptor for a full region dropped again");
        release_enable[2] = 1'b1;
        settle;
        settle;
        check_counts("overflow");
        check(seeds_queued == 0, "regions empty once every seed is released");

        // Region space across many seeds, with releases
        $display("step: long run through the regions");
        clear_model;
        region_faults = 0;
        for (n = 0; n < 150; n = n + 1) begin
            send_descriptor(n % LANES, 0, n[15:0]);
            if (seeds_queued[0 +: 6] > 32 || seeds_queued[6 +: 6] > 32 || seeds_queued[12 +: 6] > 32)
                region_faults = region_faults + 1;
        end
        settle;
        check(region_faults == 0, "seeds queued never above 32");
        check_counts("long run");

        // Core reset in the middle of a descriptor stream
        $display("step: reset in mid-stream");
        fork
            begin : traffic
                interleaved(10, 1);
            end
            begin
                repeat (37) @(posedge clk);
                #2 rst_n = 1'b0;
                disable traffic;
                dsc_valid = 1'b0;
                repeat (2) @(posedge clk);
                check(dsc_ready == 0, "ready bits low in reset");
                check(seed_valid == 0, "no seed offered in reset");
            end
        join
        clear_model;
        seed_faults = 0;
        lane_holds = 0;
        #3 rst_n = 1'b1;
        repeat (3) @(posedge clk);
        check(seeds_queued == 0, "regions cleared by reset");
        for (n = 0; n < 6; n = n + 1)
            send_descriptor(n % LANES, 0, 16'h0500 + n);
        settle;
        check_counts("after reset");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    // Watchdog
    initial begin
        #5_000_000;
        $display("FAIL watchdog");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
