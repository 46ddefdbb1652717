// Sample and symbol router testbench

`timescale 1ns/1ps

// One router with its sender and lane models
module trk_router_harness #(
    parameter SYMBOL     = 0,
    parameter LANES      = 3,
    parameter WIDTH      = 64,
    parameter FREE_WIDTH = 10
) (
    input wire clk,
    input wire rst_n
);

    localparam QUEUE = 40000;

    reg                      in_valid = 1'b0;
    reg                      in_first = 1'b0;
    reg  [1:0]               in_lane = 2'd0;
    reg  [WIDTH-1:0]         in_data = 0;
    wire [LANES-1:0]         ready;
    wire [LANES-1:0]         lane_valid;
    wire [LANES-1:0]         lane_first;
    wire [WIDTH*LANES-1:0]   lane_data;
    reg  [FREE_WIDTH*LANES-1:0] lane_free = 0;
    reg  [3*LANES-1:0]       lane_free_headers = 0;
    wire                     bad_lane;
    wire                     router_rst_n;

    trk_reset_sync u_reset (.clk(clk), .rst_n(rst_n), .test_mode(1'b0), .rst_n_sync(router_rst_n));

    generate
        if (SYMBOL) begin : g_symbol
            trk_symbol_router #(.NUM_LANES(LANES)) dut (
                .clk(clk), .rst_n(router_rst_n),
                .sym_valid(in_valid), .sym_ready(ready), .sym_first(in_first), .sym_lane(in_lane), .sym_data(in_data),
                .lane_valid(lane_valid), .lane_first(lane_first), .lane_data(lane_data),
                .lane_free_words(lane_free), .lane_free_headers(lane_free_headers), .bad_lane(bad_lane)
            );
        end else begin : g_sample
            trk_sample_router #(.NUM_LANES(LANES)) dut (
                .clk(clk), .rst_n(router_rst_n),
                .smp_valid(in_valid), .smp_ready(ready), .smp_first(in_first), .smp_lane(in_lane), .smp_data(in_data),
                .lane_valid(lane_valid), .lane_first(lane_first), .lane_data(lane_data),
                .lane_free_beats(lane_free), .lane_free_headers(lane_free_headers), .bad_lane(bad_lane)
            );
        end
    endgenerate

    // Stimulus settings, set by the bench
    integer capacity [0:LANES-1];
    integer drain_rate [0:LANES-1];
    integer offer_rate = 8;
    integer ignore_rate = 0;
    integer unbuilt_rate = 0;
    integer header_rate = 2;
    reg     running = 1'b0;

    // Beats sent and received
    reg [WIDTH:0] expected [0:LANES-1][0:QUEUE-1];
    integer sent [0:LANES-1];
    integer received [0:LANES-1];
    integer occupancy [0:LANES-1];
    integer header_occupancy [0:LANES-1];
    integer history_one [0:LANES-1];
    integer history_two [0:LANES-1];
    integer header_history_one [0:LANES-1];
    integer header_history_two [0:LANES-1];
    integer overflows = 0;
    integer data_faults = 0;
    integer unbuilt_sent = 0;
    integer unbuilt_counted = 0;
    integer offered_count = 0;
    integer taken_count = 0;
    integer reset_ready_faults = 0;
    integer k;
    integer choice;
    integer tries;
    reg [LANES-1:0] ready_seen;

    task clear;
        begin
            for (k = 0; k < LANES; k = k + 1) begin
                sent[k] = 0;
                received[k] = 0;
                occupancy[k] = 0;
                header_occupancy[k] = 0;
                history_one[k] = 0;
                history_two[k] = 0;
                header_history_one[k] = 0;
                header_history_two[k] = 0;
            end
            unbuilt_sent = 0;
            unbuilt_counted = 0;
            offered_count = 0;
            taken_count = 0;
        end
    endtask

    // Lane models: check each beat, return space at random, and report the
    // free counts one or two cycles late as the lane contract allows
    always @(posedge clk) begin
        if (!router_rst_n && ready != 0)
            reset_ready_faults = reset_ready_faults + 1;
        if (router_rst_n)
            unbuilt_counted = unbuilt_counted + bad_lane;
        for (k = 0; k < LANES; k = k + 1) begin
            if (lane_valid[k]) begin
                if (received[k] >= sent[k] || {lane_first[k], lane_data[WIDTH*k +: WIDTH]} !== expected[k][received[k]]) begin
                    data_faults = data_faults + 1;
                    if (data_faults < 5)
                        $display("     %0s lane %0d beat %0d wrong", SYMBOL ? "symbol" : "sample", k, received[k]);
                end
                received[k] = received[k] + 1;
                occupancy[k] = occupancy[k] + 1;
                if (lane_first[k])
                    header_occupancy[k] = header_occupancy[k] + 1;
                if (occupancy[k] > capacity[k] || header_occupancy[k] > 4) begin
                    overflows = overflows + 1;
                    if (overflows < 5)
                        $display("     %0s lane %0d overflow at %0t ns", SYMBOL ? "symbol" : "sample", k, $time);
                end
            end
            if (occupancy[k] > 0 && ($random & 15) < drain_rate[k])
                occupancy[k] = occupancy[k] - 1;
            if (header_occupancy[k] > 0 && ($random & 63) < drain_rate[k])
                header_occupancy[k] = header_occupancy[k] - 1;
            history_two[k] = history_one[k];
            history_one[k] = occupancy[k];
            header_history_two[k] = header_history_one[k];
            header_history_one[k] = header_occupancy[k];
            lane_free[FREE_WIDTH*k +: FREE_WIDTH] <= capacity[k] - (($random & 1) ? history_one[k] : history_two[k]);
            lane_free_headers[3*k +: 3] <= 4 - (($random & 1) ? header_history_one[k] : header_history_two[k]);
        end
    end

    // Sender: a beat transfers when its lane's ready bit is high in the
    // cycle it is presented, and the next beat follows last cycle's bits
    always @(posedge clk) begin
        ready_seen = ready;
        if (in_valid) begin
            offered_count = offered_count + 1;
            if (in_lane >= LANES) begin
                unbuilt_sent = unbuilt_sent + 1;
            end else if (ready[in_lane]) begin
                expected[in_lane][sent[in_lane]] = {in_first, in_data};
                sent[in_lane] = sent[in_lane] + 1;
                taken_count = taken_count + 1;
            end
        end
        #1;
        in_valid = 1'b0;
        if (running && ($random & 7) < offer_rate) begin
            choice = -1;
            if (($random & 15) < unbuilt_rate) begin
                choice = 3;
            end else if (($random & 15) < ignore_rate) begin
                choice = ($random & 32'h7fff_ffff) % LANES;
            end else begin
                for (tries = 0; tries < 8 && choice < 0; tries = tries + 1) begin
                    k = ($random & 32'h7fff_ffff) % LANES;
                    if (ready_seen[k])
                        choice = k;
                end
            end
            if (choice >= 0) begin
                in_valid = 1'b1;
                in_lane = choice;
                in_first = ($random & 15) < header_rate;
                in_data = {$random, $random};
            end
        end
    end

endmodule

module trk_router_tb;

    localparam CLK_PERIOD = 8.138;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #(CLK_PERIOD / 2.0) clk = ~clk;

    trk_router_harness #(.SYMBOL(0), .LANES(3), .WIDTH(64), .FREE_WIDTH(10)) u_sample (.clk(clk), .rst_n(rst_n));
    trk_router_harness #(.SYMBOL(1), .LANES(3), .WIDTH(32), .FREE_WIDTH(9)) u_symbol (.clk(clk), .rst_n(rst_n));
    trk_router_harness #(.SYMBOL(1), .LANES(4), .WIDTH(32), .FREE_WIDTH(9)) u_symbol_four (.clk(clk), .rst_n(rst_n));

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

    // Set every harness alike: capacity and drain rate per lane
    task configure(input integer capacity_all, input integer drain_all);
        integer lane;
        begin
            for (lane = 0; lane < 3; lane = lane + 1) begin
                u_sample.capacity[lane] = capacity_all;
                u_sample.drain_rate[lane] = drain_all;
                u_symbol.capacity[lane] = capacity_all > 256 ? 256 : capacity_all;
                u_symbol.drain_rate[lane] = drain_all;
            end
            for (lane = 0; lane < 4; lane = lane + 1) begin
                u_symbol_four.capacity[lane] = capacity_all > 256 ? 256 : capacity_all;
                u_symbol_four.drain_rate[lane] = drain_all;
            end
        end
    endtask

    task run(input integer cycles);
        begin
            u_sample.running = 1'b1;
            u_symbol.running = 1'b1;
            u_symbol_four.running = 1'b1;
            repeat (cycles) @(posedge clk);
            u_sample.running = 1'b0;
            u_symbol.running = 1'b0;
            u_symbol_four.running = 1'b0;
            repeat (20) @(posedge clk);
        end
    endtask

    task check_delivery(input [8*40-1:0] what);
        integer lane;
        integer missing;
        begin
            missing = 0;
            for (lane = 0; lane < 3; lane = lane + 1) begin
                missing = missing + (u_sample.sent[lane] != u_sample.received[lane]);
                missing = missing + (u_symbol.sent[lane] != u_symbol.received[lane]);
            end
            for (lane = 0; lane < 4; lane = lane + 1)
                missing = missing + (u_symbol_four.sent[lane] != u_symbol_four.received[lane]);
            check(missing == 0, {what, ": every taken beat reaches its lane"});
            check(u_sample.data_faults + u_symbol.data_faults + u_symbol_four.data_faults == 0,
                  {what, ": beats in order with their data"});
            check(u_sample.overflows + u_symbol.overflows + u_symbol_four.overflows == 0,
                  {what, ": no lane overflows"});
            check(u_sample.unbuilt_sent == u_sample.unbuilt_counted && u_symbol.unbuilt_sent == u_symbol.unbuilt_counted,
                  {what, ": unbuilt-lane beats taken and counted"});
            $display("     sample: %0d of %0d beats taken, %0d unbuilt; symbol: %0d of %0d, %0d unbuilt",
                     u_sample.taken_count, u_sample.offered_count, u_sample.unbuilt_sent,
                     u_symbol.taken_count, u_symbol.offered_count, u_symbol.unbuilt_sent);
        end
    endtask

    task clear_all;
        begin
            u_sample.clear;
            u_symbol.clear;
            u_symbol_four.clear;
        end
    endtask

    integer lane;
    integer other_taken;

    initial begin
        if ($test$plusargs("corrupt"))
            corrupt = 1'b1;
        configure(512, 16);
        clear_all;
        repeat (5) @(posedge clk);
        #1 rst_n = 1'b1;
        repeat (5) @(posedge clk);

        // Full ring space, fast drain and data beats only: ready stays up
        $display("step: free flow");
        u_sample.header_rate = 0;
        u_symbol.header_rate = 0;
        u_symbol_four.header_rate = 0;
        u_sample.offer_rate = 8;
        u_symbol.offer_rate = 8;
        u_symbol_four.offer_rate = 8;
        run(3000);
        check_delivery("free flow");
        check(u_sample.taken_count == u_sample.offered_count, "free flow: every sample beat offered is taken");

        // Small lanes, slow drain: the credits bind
        $display("step: small lanes, slow drain, many headers");
        clear_all;
        configure(6, 3);
        u_sample.header_rate = 6;
        u_symbol.header_rate = 6;
        u_symbol_four.header_rate = 6;
        run(20000);
        check_delivery("tight credits");

        // Senders that ignore ready, and beats for lane 3
        $display("step: beats offered against low ready bits, unbuilt lane");
        clear_all;
        configure(10, 4);
        u_sample.ignore_rate = 8;
        u_symbol.ignore_rate = 8;
        u_symbol_four.ignore_rate = 8;
        u_sample.unbuilt_rate = 3;
        u_symbol.unbuilt_rate = 3;
        run(20000);
        if (corrupt)
            u_sample.unbuilt_counted = u_sample.unbuilt_counted + 1;
        check_delivery("ignored ready");

        // One lane stalled: the others keep flowing
        $display("step: lane 1 full, others flowing");
        clear_all;
        configure(32, 16);
        u_sample.ignore_rate = 0;
        u_symbol.ignore_rate = 0;
        u_symbol_four.ignore_rate = 0;
        u_sample.unbuilt_rate = 0;
        u_symbol.unbuilt_rate = 0;
        u_sample.drain_rate[1] = 0;
        u_symbol.drain_rate[1] = 0;
        run(5000);
        check(u_sample.ready[1] == 1'b0 && u_symbol.ready[1] == 1'b0, "stalled lane's ready bit is low");
        other_taken = u_sample.received[0] + u_sample.received[2];
        check(other_taken > 4000, "other lanes take beats while lane 1 is full");
        check(u_sample.received[1] <= 32 && u_symbol.received[1] <= 32, "stalled lane took no more than its space");
        check_delivery("stalled lane");
        u_sample.drain_rate[1] = 16;
        u_symbol.drain_rate[1] = 16;

        // Reset in mid-traffic
        $display("step: reset in mid-traffic");
        u_sample.running = 1'b1;
        u_symbol.running = 1'b1;
        repeat (200) @(posedge clk);
        #2 rst_n = 1'b0;
        repeat (3) @(posedge clk);
        check(u_sample.ready == 0 && u_symbol.ready == 0, "ready bits low in reset");
        u_sample.running = 1'b0;
        u_symbol.running = 1'b0;
        repeat (3) @(posedge clk);
        clear_all;
        configure(512, 16);
        #1 rst_n = 1'b1;
        repeat (10) @(posedge clk);
        run(2000);
        check_delivery("after reset");
        check(u_sample.reset_ready_faults + u_symbol.reset_ready_faults == 0, "no ready bit while the router is in reset");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #5_000_000;
        $display("FAIL watchdog");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
