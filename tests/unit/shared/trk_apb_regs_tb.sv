// APB block and core register crossing testbench

`timescale 1ns/1ps

module trk_apb_regs_tb;

    localparam LANES        = 3;
    localparam CLK_PERIOD   = 8.138;
    localparam PCLK_PERIOD  = 20.0;
    localparam [31:0] ID    = 32'h4D54_0103;
    localparam [11:0] LOOP_GAIN = 12'h010;
    localparam [11:0] COUPLING  = 12'h014;

    reg clk = 1'b0;
    reg pclk = 1'b0;
    reg rst_n = 1'b0;
    reg presetn = 1'b0;
    real pclk_phase = 3.0;

    always #(CLK_PERIOD / 2.0) clk = ~clk;

    initial begin
        #(pclk_phase);
        forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
    end

    // APB master signals
    reg  [11:0] paddr = 12'd0;
    reg         psel = 1'b0;
    reg         penable = 1'b0;
    reg         pwrite = 1'b0;
    reg  [31:0] pwdata = 32'd0;
    reg  [3:0]  pstrb = 4'd0;
    wire [31:0] prdata;
    wire        pready;
    wire        pslverr;

    // Events into the core registers
    reg                    bad_lane_sample = 1'b0;
    reg                    bad_lane_symbol = 1'b0;
    reg                    bad_lane_descriptor = 1'b0;
    reg                    bad_descriptor = 1'b0;
    reg  [LANES-1:0]       seed_overflow = 0;
    reg  [6*LANES-1:0]     seeds_queued = 0;
    reg  [LANES-1:0]       packet_done = 0;
    reg  [LANES-1:0]       seed_discarded = 0;
    reg  [LANES-1:0]       window_discarded = 0;
    reg  [LANES-1:0]       run_discarded = 0;
    reg  [LANES-1:0]       stray_beat = 0;
    reg  [LANES-1:0]       stray_word = 0;
    reg  [LANES-1:0]       tracking = 0;
    reg  [LANES-1:0]       waiting = 0;
    reg  [8*LANES-1:0]     turnaround_max = 0;
    reg  [8*LANES-1:0]     period_last = 0;

    // Design under test, wired as in the top level
    wire core_rst_n;
    wire apb_rst_n;
    wire core_reset_seen_n;
    wire request;
    wire acknowledge;
    wire [9:0]  cross_address;
    wire        cross_write;
    wire [31:0] cross_write_data;
    wire [3:0]  cross_strobe;
    wire [31:0] cross_read_data;
    wire [3:0]  gain_delay;
    wire [3:0]  gain_frequency;
    wire [3:0]  gain_amplitude;
    wire [15:0] coupling;

    trk_reset_sync u_core_reset (.clk(clk), .rst_n(rst_n), .test_mode(1'b0), .rst_n_sync(core_rst_n));
    trk_reset_sync u_apb_reset (.clk(pclk), .rst_n(presetn), .test_mode(1'b0), .rst_n_sync(apb_rst_n));
    trk_reset_sync u_core_in_pclk (.clk(pclk), .rst_n(rst_n), .test_mode(1'b0), .rst_n_sync(core_reset_seen_n));

    trk_apb_regs #(.NUM_LANES(LANES)) u_apb (
        .pclk(pclk), .presetn(apb_rst_n), .core_reset_n(core_reset_seen_n),
        .paddr(paddr), .psel(psel), .penable(penable), .pwrite(pwrite), .pwdata(pwdata), .pstrb(pstrb),
        .prdata(prdata), .pready(pready), .pslverr(pslverr),
        .request(request), .acknowledge(acknowledge), .cross_address(cross_address), .cross_write(cross_write),
        .cross_write_data(cross_write_data), .cross_strobe(cross_strobe), .cross_read_data(cross_read_data)
    );

    trk_core_regs #(.NUM_LANES(LANES)) u_core (
        .clk(clk), .rst_n(core_rst_n),
        .request(request), .acknowledge(acknowledge), .cross_address(cross_address), .cross_write(cross_write),
        .cross_write_data(cross_write_data), .cross_strobe(cross_strobe), .cross_read_data(cross_read_data),
        .gain_delay(gain_delay), .gain_frequency(gain_frequency), .gain_amplitude(gain_amplitude), .coupling(coupling),
        .bad_lane_sample(bad_lane_sample), .bad_lane_symbol(bad_lane_symbol), .bad_lane_descriptor(bad_lane_descriptor),
        .bad_descriptor(bad_descriptor), .seed_overflow(seed_overflow), .seeds_queued(seeds_queued),
        .packet_done(packet_done), .seed_discarded(seed_discarded), .window_discarded(window_discarded),
        .run_discarded(run_discarded), .stray_beat(stray_beat), .stray_word(stray_word),
        .tracking(tracking), .waiting(waiting), .turnaround_max(turnaround_max), .period_last(period_last)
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

    // Watch the outputs while the APB block is held in reset
    integer reset_output_faults = 0;

    always @(posedge pclk) begin
        if (!apb_rst_n && (pready || pslverr))
            reset_output_faults = reset_output_faults + 1;
    end

    // One access; gives up only when presetn falls, as the master would
    reg [31:0] read_data;
    reg        error;
    integer    wait_states;
    reg        completed;
    time       completed_at;

    task access(input write, input [11:0] address, input [31:0] data, input [3:0] strobe);
        integer cycles;
        begin
            @(posedge pclk);
            #1;
            psel = 1'b1;
            penable = 1'b0;
            pwrite = write;
            paddr = address;
            pwdata = data;
            pstrb = strobe;
            @(posedge pclk);
            #1;
            penable = 1'b1;
            cycles = 0;
            completed = 1'b0;
            while (!completed && presetn && cycles < 200) begin
                @(posedge pclk);
                if (pready && presetn) begin
                    completed = 1'b1;
                    completed_at = $time;
                    read_data = prdata;
                    error = pslverr;
                end else begin
                    cycles = cycles + 1;
                end
            end
            wait_states = cycles;
            #1;
            psel = 1'b0;
            penable = 1'b0;
        end
    endtask

    task read_register(input [11:0] address);
        begin
            access(1'b0, address, 32'd0, 4'd0);
        end
    endtask

    task write_register(input [11:0] address, input [31:0] data, input [3:0] strobe);
        begin
            access(1'b1, address, data, strobe);
        end
    endtask

    task expect_read(input [11:0] address, input [31:0] expected, input [8*72-1:0] what);
        begin
            read_register(address);
            check(completed && !error && read_data === expected, what);
            if (!(completed && !error && read_data === expected))
                $display("     read 0x%03h: got 0x%08h error %0b, expected 0x%08h", address, read_data, error, expected);
        end
    endtask

    // Pulse shared events for one core cycle each: sample, symbol, descriptor lane, bad descriptor
    task pulse(input integer which);
        begin
            @(posedge clk);
            #1;
            bad_lane_sample = (which == 0);
            bad_lane_symbol = (which == 1);
            bad_lane_descriptor = (which == 2);
            bad_descriptor = (which == 3);
            @(posedge clk);
            #1;
            bad_lane_sample = 1'b0;
            bad_lane_symbol = 1'b0;
            bad_lane_descriptor = 1'b0;
            bad_descriptor = 1'b0;
        end
    endtask

    task core_reset(input real low_ns);
        begin
            rst_n = 1'b0;
            #(low_ns);
            rst_n = 1'b1;
        end
    endtask

    // Sweep state
    integer offset;
    integer edges_after_reset;
    time    reset_at;
    reg [11:0] gain_old;
    reg [11:0] gain_new;
    reg [31:0] final_value;
    integer i;
    integer worst_bound;
    integer sweep_faults;
    integer ended_in_error;
    integer landed_new;

    initial begin
        if ($test$plusargs("corrupt"))
            corrupt = 1'b1;
        #100;
        rst_n = 1'b1;
        presetn = 1'b1;
        #200;

        // Local answers
        $display("step: ID and unmapped addresses");
        read_register(12'h000);
        check(completed && !error && wait_states == 0 && read_data == (corrupt ? ID ^ 32'h1 : ID), "ID read with no wait state");
        read_register(12'h004);
        check(completed && error && wait_states == 0, "unmapped 0x004 ends at once with PSLVERR");
        read_register(12'h160);
        check(completed && error && wait_states == 0, "lane 3 register ends with PSLVERR for three lanes");
        read_register(12'h011);
        check(completed && error && wait_states == 0, "unaligned 0x011 ends with PSLVERR");
        read_register(12'h110);
        check(completed && error && wait_states == 0, "gap 0x110 ends with PSLVERR");
        write_register(12'h000, 32'hFFFF_FFFF, 4'hF);
        check(completed && !error && wait_states == 0, "write to ID ends without error");
        expect_read(12'h000, ID, "ID unchanged by a write");

        // Core registers through the handshake
        $display("step: loop gain, coupling and byte strobes");
        expect_read(LOOP_GAIN, 32'h0000_0342, "LOOP_GAIN reset value");
        check(wait_states <= 15, "core access ends within 16 pclk cycles");
        $display("     core read took %0d wait states", wait_states);
        write_register(LOOP_GAIN, 32'hFFFF_F9A7, 4'b0001);
        expect_read(LOOP_GAIN, 32'h0000_03A7, "LOOP_GAIN byte 0 write");
        write_register(LOOP_GAIN, 32'hFFFF_F5FF, 4'b0010);
        expect_read(LOOP_GAIN, 32'h0000_05A7, "LOOP_GAIN byte 1 write");
        check({gain_amplitude, gain_frequency, gain_delay} == 12'h5A7, "gains reach the lanes");
        write_register(COUPLING, 32'h1234_8765, 4'b1100);
        expect_read(COUPLING, 32'h0000_0000, "COUPLING ignores bytes 2 and 3");
        write_register(COUPLING, 32'h1234_8765, 4'b1111);
        expect_read(COUPLING, 32'h0000_8765, "COUPLING full write");
        check(coupling == 16'h8765, "coupling reaches the lanes");
        write_register(12'h020, 32'hFFFF_FFFF, 4'hF);
        check(completed && !error, "write to read-only BAD_LANE ends without error");
        expect_read(12'h020, 32'h0, "BAD_LANE unchanged by a write");

        // Counters and status
        $display("step: counters and lane status");
        for (i = 0; i < 3; i = i + 1)
            pulse(0);
        for (i = 0; i < 258; i = i + 1)
            pulse(1);
        pulse(2);
        for (i = 0; i < 5; i = i + 1)
            pulse(3);
        expect_read(12'h020, 32'h0001_0203, "BAD_LANE counts and 8-bit wrap");
        expect_read(12'h024, 32'h0000_0005, "BAD_DESCRIPTORS count");
        @(posedge clk);
        #1;
        packet_done = 3'b110;
        seed_discarded = 3'b100;
        window_discarded = 3'b010;
        run_discarded = 3'b001;
        seed_overflow = 3'b100;
        stray_beat = 3'b010;
        stray_word = 3'b100;
        @(posedge clk);
        #1;
        packet_done = 3'b100;
        seed_discarded = 0;
        window_discarded = 0;
        run_discarded = 0;
        seed_overflow = 0;
        stray_beat = 0;
        stray_word = 0;
        @(posedge clk);
        #1;
        packet_done = 0;
        tracking = 3'b101;
        waiting = 3'b010;
        seeds_queued = {6'd32, 6'd7, 6'd1};
        turnaround_max = {8'd28, 8'd27, 8'd26};
        period_last = {8'd157, 8'd255, 8'd156};
        expect_read(12'h100, 32'h0000_0000, "lane 0 PACKETS");
        expect_read(12'h104, 32'h0001_0000, "lane 0 DISCARDS");
        expect_read(12'h120, 32'h0000_0001, "lane 1 PACKETS");
        expect_read(12'h124, 32'h0000_0001, "lane 1 DISCARDS");
        expect_read(12'h128, 32'h0001_0000, "lane 1 ERRORS");
        expect_read(12'h140, 32'h0001_0002, "lane 2 PACKETS");
        expect_read(12'h148, 32'h0100_0001, "lane 2 ERRORS");
        expect_read(12'h10C, {8'd0, 8'd156, 8'd26, 6'd1, 1'b0, 1'b1}, "lane 0 LANE_STATUS");
        expect_read(12'h12C, {8'd0, 8'd255, 8'd27, 6'd7, 1'b1, 1'b0}, "lane 1 LANE_STATUS");
        expect_read(12'h14C, {8'd0, 8'd157, 8'd28, 6'd32, 1'b0, 1'b1}, "lane 2 LANE_STATUS");

        // Core held in reset: every core access ends at once with PSLVERR
        $display("step: long core reset");
        rst_n = 1'b0;
        #(4 * PCLK_PERIOD + 1);
        sweep_faults = 0;
        for (i = 0; i < 40; i = i + 1) begin
            access(i % 2, (i % 3 == 0) ? LOOP_GAIN : 12'h124, 32'h0000_0111, 4'hF);
            if (!(completed && error && wait_states == 0 && read_data == 32'd0))
                sweep_faults = sweep_faults + 1;
        end
        check(sweep_faults == 0, "accesses in core reset end at once with PSLVERR and data 0");
        read_register(12'h000);
        check(completed && !error && read_data == ID, "ID answered while the core is in reset");
        #(10000 * CLK_PERIOD);
        read_register(12'h10C);
        check(completed && error && wait_states == 0, "access after 10,000 reset cycles ends at once");
        rst_n = 1'b1;

        // Access right after the core reset ends: PSLVERR while the flag is set, then normal
        $display("step: access right after a core reset");
        read_register(LOOP_GAIN);
        check(completed && wait_states <= 15 && (error ? read_data == 0 : read_data == 32'h342),
              "first access after core reset: PSLVERR or reset value");
        #(6 * PCLK_PERIOD);
        expect_read(LOOP_GAIN, 32'h0000_0342, "LOOP_GAIN back to reset value after core reset");
        expect_read(12'h020, 32'h0, "counters cleared by core reset");

        // Core reset swept across a write handshake
        $display("step: core reset across a write, 1 ns steps");
        worst_bound = 0;
        sweep_faults = 0;
        ended_in_error = 0;
        landed_new = 0;
        for (offset = 0; offset < 260; offset = offset + 1) begin
            gain_old = 12'h1C5;
            gain_new = 12'h7B9 ^ offset[11:0];
            write_register(LOOP_GAIN, {20'd0, gain_old}, 4'hF);
            #(offset % 7);
            fork
                write_register(LOOP_GAIN, {20'd0, gain_new}, 4'hF);
                begin
                    #(offset);
                    reset_at = $time;
                    rst_n = 1'b0;
                    #(3 * PCLK_PERIOD + (offset % 11));
                    rst_n = 1'b1;
                end
            join
            if (completed && completed_at > reset_at) begin
                edges_after_reset = (completed_at - reset_at + 19) / 20;
                if (error)
                    ended_in_error = ended_in_error + 1;
                if (edges_after_reset > worst_bound)
                    worst_bound = edges_after_reset;
                if (edges_after_reset > 6)
                    sweep_faults = sweep_faults + 1;
            end
            if (!completed)
                sweep_faults = sweep_faults + 1;
            #(8 * PCLK_PERIOD);
            read_register(LOOP_GAIN);
            final_value = read_data;
            if (final_value == {20'd0, gain_new})
                landed_new = landed_new + 1;
            if (error || !(final_value == 32'h342 || final_value == {20'd0, gain_new})) begin
                sweep_faults = sweep_faults + 1;
                $display("     offset %0d: LOOP_GAIN 0x%08h error %0b", offset, final_value, error);
            end
        end
        $display("     %0d ended with PSLVERR, %0d landed the new value, longest end after reset %0d pclk cycles",
                 ended_in_error, landed_new, worst_bound);
        check(sweep_faults == 0, "core reset across a write: reset or new value, PSLVERR within 6 cycles");

        // Core reset swept across a read handshake
        $display("step: core reset across a read, 1 ns steps");
        sweep_faults = 0;
        ended_in_error = 0;
        for (offset = 0; offset < 260; offset = offset + 1) begin
            write_register(COUPLING, 32'h0000_4321, 4'hF);
            fork
                read_register(COUPLING);
                begin
                    #(offset);
                    reset_at = $time;
                    rst_n = 1'b0;
                    #(3 * PCLK_PERIOD + (offset % 5));
                    rst_n = 1'b1;
                end
            join
            if (!completed)
                sweep_faults = sweep_faults + 1;
            else if (error ? read_data != 0 : !(read_data == 32'h4321 || read_data == 32'h0))
                sweep_faults = sweep_faults + 1;
            if (completed && completed_at > reset_at && (completed_at - reset_at) > 6 * PCLK_PERIOD)
                sweep_faults = sweep_faults + 1;
            if (completed && error)
                ended_in_error = ended_in_error + 1;
            #(8 * PCLK_PERIOD);
        end
        $display("     %0d of 260 reads ended with PSLVERR", ended_in_error);
        check(sweep_faults == 0, "core reset across a read: old data, reset data or PSLVERR with 0");

        // APB reset swept across a write handshake
        $display("step: APB reset across a write, 1 ns steps");
        sweep_faults = 0;
        landed_new = 0;
        for (offset = 0; offset < 260; offset = offset + 1) begin
            gain_old = 12'h2D6;
            gain_new = 12'h4E8 ^ offset[11:0];
            write_register(LOOP_GAIN, {20'd0, gain_old}, 4'hF);
            fork
                write_register(LOOP_GAIN, {20'd0, gain_new}, 4'hF);
                begin
                    #(offset);
                    presetn = 1'b0;
                    #(PCLK_PERIOD + (offset % 13));
                    presetn = 1'b1;
                end
            join
            #(4 * PCLK_PERIOD);
            read_register(LOOP_GAIN);
            if (read_data == {20'd0, gain_new})
                landed_new = landed_new + 1;
            if (!completed || error || !(read_data == {20'd0, gain_old} || read_data == {20'd0, gain_new})) begin
                sweep_faults = sweep_faults + 1;
                $display("     offset %0d: LOOP_GAIN 0x%08h error %0b", offset, read_data, error);
            end
        end
        $display("     %0d of 260 writes landed the new value", landed_new);
        check(sweep_faults == 0, "APB reset across a write: old or new value, core returns to idle");
        check(reset_output_faults == 0, "pready and pslverr low while the APB block is in reset");

        // An access started while presetn is low completes after the reset
        $display("step: access started in APB reset");
        write_register(COUPLING, 32'h0000_0ABC, 4'hF);
        presetn = 1'b0;
        #(PCLK_PERIOD * 2 + 3);
        fork
            begin
                #(PCLK_PERIOD * 3);
                presetn = 1'b1;
            end
            begin
                @(posedge pclk);
                #1;
                psel = 1'b1;
                penable = 1'b0;
                pwrite = 1'b0;
                paddr = COUPLING;
                @(posedge pclk);
                #1;
                penable = 1'b1;
                completed = 1'b0;
                for (i = 0; i < 40 && !completed; i = i + 1) begin
                    @(posedge pclk);
                    if (pready) begin
                        completed = 1'b1;
                        read_data = prdata;
                        error = pslverr;
                    end
                end
                #1;
                psel = 1'b0;
                penable = 1'b0;
            end
        join
        check(completed && !error && read_data == 32'h0ABC, "access held over an APB reset completes with its data");

        // Access in the first cycle after an APB reset ends
        presetn = 1'b0;
        #(PCLK_PERIOD * 3);
        @(negedge pclk);
        presetn = 1'b1;
        expect_read(COUPLING, 32'h0000_0ABC, "access right after an APB reset; lanes kept their coupling");
        check(coupling == 16'h0ABC, "APB reset leaves the configuration");

        // Another clock phase, then a normal access
        write_register(LOOP_GAIN, 32'h0000_0123, 4'hF);
        expect_read(LOOP_GAIN, 32'h0000_0123, "normal access after the sweeps");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    // Watchdog
    initial begin
        #50_000_000;
        $display("FAIL watchdog");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
