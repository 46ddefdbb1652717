// Record queue testbench

`timescale 1ns/1ps

module trk_record_queue_tb;

    localparam LANES      = 3;
    localparam CLK_PERIOD = 8.138;
    localparam QUEUE      = 8192;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #(CLK_PERIOD / 2.0) clk = ~clk;

    reg  [LANES-1:0]     rec_valid = 0;
    reg  [128*LANES-1:0] rec_data = 0;
    wire [LANES-1:0]     rec_ready;
    wire                 est_valid;
    reg                  est_ready = 1'b0;
    wire                 est_last;
    wire [63:0]          est_data;

    wire queue_rst_n;

    trk_reset_sync u_reset (.clk(clk), .rst_n(rst_n), .test_mode(1'b0), .rst_n_sync(queue_rst_n));

    trk_record_queue #(.NUM_LANES(LANES)) dut (
        .clk(clk), .rst_n(queue_rst_n),
        .rec_valid(rec_valid), .rec_data(rec_data), .rec_ready(rec_ready),
        .est_valid(est_valid), .est_ready(est_ready), .est_last(est_last), .est_data(est_data)
    );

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

    // Record contents: lane and number in beat 0, a mix of both elsewhere
    function [127:0] record_for(input integer lane, input integer number);
        reg [31:0] mix;
        begin
            mix = (number * 32'h9E37_79B9) ^ (lane * 32'h85EB_CA6B);
            record_for = {mix ^ 32'hFFFF_0000, ~mix, mix, lane[1:0], number[13:0], number[15:0]};
        end
    endfunction

    // Lane models: a record stays on rec_data until it is taken
    integer produced [0:LANES-1];
    integer sent [0:LANES-1];
    integer received [0:LANES-1];
    integer produce_limit [0:LANES-1];
    integer gap_rate = 4;
    integer k;
    integer hold_faults = 0;
    integer order_faults = 0;
    integer last_faults = 0;
    integer transfers_total = 0;

    always @(posedge clk) begin
        for (k = 0; k < LANES; k = k + 1) begin
            if (rec_valid[k] && rec_ready[k]) begin
                sent[k] = sent[k] + 1;
                transfers_total = transfers_total + 1;
                rec_valid[k] <= 1'b0;
            end
            if ((!rec_valid[k] || rec_ready[k]) && sent[k] < produce_limit[k] && ($random & 15) >= gap_rate) begin
                rec_valid[k] <= 1'b1;
                rec_data[128*k +: 128] <= record_for(k, sent[k]);
            end
        end
    end

    // Estimate port: pair the beats, check order per lane and that a
    // beat held by est_ready low does not change
    reg [63:0]  first_beat;
    reg         have_first = 1'b0;
    reg         held_valid = 1'b0;
    reg [64:0]  held_beat;
    reg [127:0] record;
    integer     lane_of;
    integer     ready_rate = 16;

    always @(posedge clk) begin
        if (held_valid && (!est_valid || {est_last, est_data} !== held_beat))
            hold_faults = hold_faults + 1;
        held_valid = est_valid && !est_ready;
        held_beat = {est_last, est_data};
        if (est_valid && est_ready) begin
            if (!est_last) begin
                if (have_first)
                    last_faults = last_faults + 1;
                first_beat = est_data;
                have_first = 1'b1;
            end else begin
                if (!have_first) begin
                    last_faults = last_faults + 1;
                end else begin
                    record = {est_data, first_beat};
                    lane_of = record[31:30];
                    if (lane_of >= LANES || record !== record_for(lane_of, received[lane_of]) ||
                        received[lane_of] >= sent[lane_of]) begin
                        order_faults = order_faults + 1;
                        if (order_faults < 5)
                            $display("     lane %0d record %0d wrong", lane_of, received[lane_of]);
                    end
                    received[lane_of] = received[lane_of] + 1;
                end
                have_first = 1'b0;
            end
        end
        #1;
        est_ready = (($random & 15) < ready_rate);
    end

    task clear;
        begin
            for (k = 0; k < LANES; k = k + 1) begin
                sent[k] = 0;
                received[k] = 0;
                produce_limit[k] = 0;
            end
            transfers_total = 0;
            have_first = 1'b0;
        end
    endtask

    task produce(input integer count);
        begin
            for (k = 0; k < LANES; k = k + 1)
                produce_limit[k] = produce_limit[k] + count;
        end
    endtask

    task check_all_received(input [8*40-1:0] what);
        integer missing;
        begin
            missing = 0;
            for (k = 0; k < LANES; k = k + 1)
                if (received[k] != sent[k] || sent[k] != produce_limit[k])
                    missing = missing + 1;
            check(missing == 0, {what, ": every record arrives once"});
            check(order_faults == 0, {what, ": each lane's records in order"});
            check(last_faults == 0, {what, ": est_last marks every second beat"});
            check(hold_faults == 0, {what, ": beat held while est_ready is low"});
            $display("     records per lane: %0d %0d %0d", received[0], received[1], received[2]);
        end
    endtask

    integer cycles;
    integer waited;

    initial begin
        if ($test$plusargs("corrupt"))
            corrupt = 1'b1;
        clear;
        repeat (5) @(posedge clk);
        #1 rst_n = 1'b1;
        repeat (5) @(posedge clk);

        // Steady flow, all lanes, port always ready
        $display("step: steady flow");
        ready_rate = 16;
        produce(300);
        cycles = 0;
        while ((received[0] + received[1] + received[2] < 900) && cycles < 40000) begin
            @(posedge clk);
            cycles = cycles + 1;
        end
        $display("     900 records in %0d cycles", cycles);
        check_all_received("steady");

        // Random back-pressure on the estimate port
        $display("step: random back-pressure");
        ready_rate = 5;
        gap_rate = 1;
        produce(400);
        repeat (40000) @(posedge clk);
        ready_rate = 16;
        repeat (2000) @(posedge clk);
        check_all_received("back-pressure");

        // Port stopped: 128 records fill the macro and one more sits in the
        // capture and port registers, then the lanes are held
        $display("step: queue full");
        clear;
        ready_rate = 0;
        gap_rate = 0;
        produce(100);
        repeat (4000) @(posedge clk);
        check(transfers_total == (corrupt ? 128 : 129), "queue takes 128 records plus the one at the port, then stops");
        check(rec_ready == 0, "lanes held while the queue is full");
        $display("     %0d records taken while stopped", transfers_total);
        ready_rate = 16;
        repeat (6000) @(posedge clk);
        check_all_received("after full");

        // Core reset after the first beat of a record
        $display("step: reset after a first beat");
        clear;
        produce(20);
        ready_rate = 0;
        repeat (300) @(posedge clk);
        #1 est_ready = 1'b1;
        ready_rate = 16;
        waited = 0;
        @(posedge clk);
        while (!(est_valid && est_ready && !est_last) && waited < 100) begin
            @(posedge clk);
            waited = waited + 1;
        end
        #2;
        ready_rate = 0;
        est_ready = 1'b0;
        rst_n = 1'b0;
        rec_valid = 0;
        for (k = 0; k < LANES; k = k + 1)
            produce_limit[k] = 0;
        repeat (3) @(posedge clk);
        check(est_valid == 1'b0, "est_valid low in reset");
        check(rec_ready == 0, "no record taken in reset");
        #1 rst_n = 1'b1;
        repeat (4) @(posedge clk);
        clear;
        have_first = 1'b0;
        ready_rate = 16;
        repeat (40) @(posedge clk);
        check(transfers_total == 0, "queue empty after reset");
        produce(10);
        repeat (600) @(posedge clk);
        check_all_received("after reset");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    // A beat with est_last right after the reset would be the cut record's
    reg after_reset = 1'b0;

    always @(posedge clk) begin
        if (!queue_rst_n)
            after_reset <= 1'b1;
        else if (est_valid && est_ready && after_reset) begin
            after_reset <= 1'b0;
            if (est_last) begin
                failed = failed + 1;
                $display("FAIL %0t ns: second beat of a cut record sent after reset", $time);
            end
        end
    end

    initial begin
        #5_000_000;
        $display("FAIL watchdog");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
