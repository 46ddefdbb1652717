// Ring testbench

`timescale 1ns / 1ps

module trk_ring_tb;

    localparam real PERIOD_NS = 8.138;
    localparam int WORDS = 512;
    localparam int QUEUE_ENTRIES = 4;
    localparam int SLOTS = 132;
    localparam int SUBBLOCK_GAP = 25;
    localparam int ERROR_LIMIT = 10;
    localparam int WATCHDOG_CYCLES = 60000;

    // Lane timing figures of the compact derivative
    localparam int TURNAROUND_BASE = 28;
    localparam int PERIOD = 157;
    localparam int LANE_SUBBLOCKS = 6;

    reg clk = 1'b0;
    always #(PERIOD_NS / 2.0) clk = !clk;

    int    cycle = 0;
    int    errors = 0;
    string first_error = "";

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Count an error and keep the first message
    function automatic void fail(input string message);
        errors++;
        if (errors == 1) begin
            first_error = message;
        end
        if (errors <= ERROR_LIMIT) begin
            $display("ERROR [%0d] %s", cycle, message);
        end
    endfunction

    // Distinct contents for every beat of a window
    function automatic logic [63:0] beat_pattern(input int window, input int index);
        logic [31:0] mixed;
        mixed = 32'(index) * 32'h9E37_79B1 + 32'(window) * 32'h85EB_CA6B;
        beat_pattern = {8'(window), 24'(index), mixed};
    endfunction

    // Storage path of one lane: sample port, window headers and ring
    reg          ring_rst_n = 1'b0;
    reg          smp_valid = 1'b0;
    reg          smp_first = 1'b0;
    reg  [63:0]  smp_data = 64'd0;
    wire [0:0]   smp_ready;
    wire         lane_valid;
    wire         lane_first;
    wire [63:0]  lane_data;
    wire         bad_lane;
    wire [9:0]   free_beats;
    wire [2:0]   free_headers;
    wire         stray;
    wire         beat_write;
    wire [2:0]   queue_used;
    wire         head_valid;
    wire [15:0]  head_number;
    wire [21:0]  head_base;
    wire [21:0]  head_length;
    wire [21:0]  head_committed;
    reg          release_valid = 1'b0;
    reg  [21:0]  release_offset = 22'd0;
    reg          read_valid = 1'b0;
    reg  [8:0]   read_address = 9'd0;
    wire [31:0]  even_data;
    wire [31:0]  odd_data;

    trk_sample_router #(
        .NUM_LANES (1)
    ) u_router (
        .clk               (clk),
        .rst_n             (ring_rst_n),
        .smp_valid         (smp_valid),
        .smp_ready         (smp_ready),
        .smp_first         (smp_first),
        .smp_lane          (2'd0),
        .smp_data          (smp_data),
        .lane_valid        (lane_valid),
        .lane_first        (lane_first),
        .lane_data         (lane_data),
        .lane_free_beats   (free_beats),
        .lane_free_headers (free_headers),
        .bad_lane          (bad_lane)
    );

    trk_window_queue u_windows (
        .clk            (clk),
        .rst_n          (ring_rst_n),
        .smp_valid      (lane_valid),
        .smp_first      (lane_first),
        .smp_data       (lane_data),
        .beat_write     (beat_write),
        .queue_used     (queue_used),
        .free_beats     (free_beats),
        .free_headers   (free_headers),
        .stray          (stray),
        .head_valid     (head_valid),
        .head_number    (head_number),
        .head_base      (head_base),
        .head_length    (head_length),
        .head_committed (head_committed),
        .pop            (1'b0),
        .release_valid  (release_valid),
        .release_offset (release_offset)
    );

    trk_ring u_ring (
        .clk          (clk),
        .rst_n        (ring_rst_n),
        .beat_write   (beat_write),
        .beat_data    (lane_data),
        .read_valid   (read_valid),
        .read_odd     (1'b0),
        .read_address (read_address),
        .even_data    (even_data),
        .odd_data     (odd_data),
        .queue_used   (queue_used)
    );

    // Plain memory model, fed with the beats that the port took
    logic [63:0] model [0:WORDS-1];
    int          model_beat [0:WORDS-1];
    logic [63:0] sent [$];
    logic [63:0] waiting [$];
    int          write_word = 0;
    int          beats_written = 0;
    int          latest_word = -1;

    // Read data on its way to the capture register
    bit          pipe_valid [0:1];
    logic [63:0] pipe_word [0:1];
    int          pipe_address [0:1];
    bit          held_valid = 1'b0;
    logic [63:0] held_word;
    int          held_address;
    int          read_beat = -1;

    // Figures for the test sequence
    int  beats_taken = 0;
    int  take_cycles [$];
    int  reads_compared = 0;
    int  read_cycles = 0;
    int  writes_done = 0;
    int  queue_peak = 0;
    int  stray_count = 0;
    bit  port_taken = 1'b0;
    int  written_now = -1;

    // Sender requests. The storage path stays in reset until the first test
    // sets the length of its reset.
    int  reset_cycles = 1000;
    int  headers_requested = 0;
    int  headers_sent = 0;
    int  beats_requested = 0;
    int  beats_presented = 0;
    int  window_number = 0;
    int  window_length = 0;
    int  window_index = 0;

    // Reader requests: sub-blocks at the lane's cadence, single beats, a read in every cycle
    int  subblocks [$];
    bit  streaming = 1'b0;
    int  stream_first;
    int  stream_slot;
    int  stream_base;
    int  stream_gap = 0;
    int  subblocks_done = 0;
    int  single_reads [$];
    int  busy_reads = 0;
    int  busy_word = 0;
    int  reads_after_write = 0;
    int  direct_writes = 0;
    int  queued_writes = 0;
    int  first_cycle_word = -1;
    int  release_request = -1;

    // Figures of the first streamed sub-block
    bit  measure_next = 1'b0;
    int  measure_cycle;
    int  measure_taken;
    int  measure_writes;
    int  measure_reads;
    int  measured_cycles = 0;
    int  measured_taken = 0;
    int  measured_writes = 0;
    int  measured_reads = 0;

    always @(posedge clk) begin
        bit releasing;
        bit active;
        int sample;
        int beat;

        // Compare the capture register from two cycles after a read until the next read
        if (pipe_valid[1]) begin
            held_valid = 1'b1;
            held_word = pipe_word[1];
            held_address = pipe_address[1];
            reads_compared++;
        end
        if (held_valid && {odd_data, even_data} !== held_word) begin
            fail($sformatf("word %0d reads %016x at the ring's output, expected %016x",
                           held_address, {odd_data, even_data}, held_word));
            held_valid = 1'b0;
        end
        pipe_valid[1] = pipe_valid[0];
        pipe_word[1] = pipe_word[0];
        pipe_address[1] = pipe_address[0];
        pipe_valid[0] = 1'b0;
        if (read_valid) begin
            read_cycles++;
            if (read_beat >= 0 && model_beat[read_address] != read_beat) begin
                fail($sformatf("beat %0d is read from word %0d before it was written", read_beat, read_address));
            end
            pipe_valid[0] = 1'b1;
            pipe_word[0] = model[read_address];
            pipe_address[0] = int'(read_address);
        end

        // Follow every beat from the port through the write queue into the model
        port_taken = smp_valid && smp_ready[0];
        written_now = -1;
        if (!ring_rst_n) begin
            if (smp_ready[0] || free_beats != 10'd0 || free_headers != 3'd0 || queue_used != 3'd0 || beat_write) begin
                fail("the storage path offers room, holds beats or writes during reset");
            end
            sent.delete();
            waiting.delete();
            write_word = 0;
            beats_written = 0;
            for (int word = 0; word < WORDS; word++) begin
                model_beat[word] = -1;
            end
        end else begin
            if (queue_used > 3'(QUEUE_ENTRIES) || waiting.size() > QUEUE_ENTRIES) begin
                fail($sformatf("the write queue overflows: %0d beats, %0d in the model", queue_used, waiting.size()));
            end
            if (int'(queue_used) != waiting.size()) begin
                fail($sformatf("the write queue holds %0d beats, the model %0d", queue_used, waiting.size()));
            end
            if (stray) begin
                stray_count++;
            end
            if (beat_write) begin
                if (sent.size() == 0) begin
                    fail("the ring received a beat that the port did not take");
                end else begin
                    waiting.push_back(sent.pop_front());
                end
            end
            if (port_taken && !smp_first) begin
                sent.push_back(smp_data);
                beats_taken++;
                take_cycles.push_back(cycle);
            end

            // A beat is written in every cycle without a read
            if (!read_valid && waiting.size() != 0) begin
                model[write_word] = waiting.pop_front();
                model_beat[write_word] = beats_written;
                written_now = write_word;
                latest_word = write_word;
                write_word = (write_word + 1) % WORDS;
                beats_written++;
                writes_done++;
            end
            if (int'(queue_used) > queue_peak) begin
                queue_peak = int'(queue_used);
            end
        end

        // Release the reset as a synchronizer does, just after an edge
        releasing = 1'b0;
        if (!ring_rst_n) begin
            if (reset_cycles > 1) begin
                reset_cycles--;
            end else begin
                ring_rst_n <= 1'b1;
                releasing = 1'b1;
            end
        end
        active = ring_rst_n || releasing;

        // Present the next beat once the port has taken the last one
        if (!active) begin
            smp_valid <= 1'b0;
        end else if (port_taken || !smp_valid) begin
            smp_valid <= 1'b0;
            if (headers_sent < headers_requested) begin
                smp_valid <= 1'b1;
                smp_first <= 1'b1;
                smp_data <= {16'd0, 32'(window_length), 16'(window_number)};
                headers_sent++;
                window_index = 0;
            end else if (beats_presented < beats_requested) begin
                smp_valid <= 1'b1;
                smp_first <= 1'b0;
                smp_data <= beat_pattern(window_number, window_index);
                beats_presented++;
                window_index++;
            end
        end

        // Read as the lane control would, or as a test asks
        read_valid <= 1'b0;
        release_valid <= 1'b0;
        read_beat = -1;
        if (release_request >= 0 && active) begin
            release_valid <= 1'b1;
            release_offset <= 22'(release_request);
            release_request = -1;
        end
        if (!active) begin
            streaming = 1'b0;
            stream_gap = 0;
            subblocks.delete();
            single_reads.delete();
            busy_reads = 0;
            reads_after_write = 0;
        end else if (releasing) begin
            if (first_cycle_word >= 0) begin
                read_valid <= 1'b1;
                read_address <= 9'(first_cycle_word);
                first_cycle_word = -1;
            end
        end else if (reads_after_write > 0 && written_now >= 0) begin
            read_valid <= 1'b1;
            read_address <= 9'(written_now);
            read_beat = model_beat[written_now];
            reads_after_write--;
            if (queue_used == 3'd0) begin
                direct_writes++;
            end else begin
                queued_writes++;
            end
        end else if (busy_reads > 0) begin
            read_valid <= 1'b1;
            read_address <= 9'(busy_word);
            busy_reads--;
        end else begin
            if (!streaming && stream_gap == 0 && subblocks.size() != 0 && head_valid
                && int'(head_committed) > (subblocks[0] + SLOTS - 1) / 4) begin
                streaming = 1'b1;
                stream_first = subblocks.pop_front();
                stream_slot = 0;
                stream_base = int'(head_base);
                if (measure_next) begin
                    measure_cycle = cycle;
                    measure_taken = beats_taken;
                    measure_writes = writes_done;
                    measure_reads = read_cycles;
                end
            end
            if (streaming) begin
                sample = stream_first + stream_slot;
                if (stream_slot == 0 || sample % 4 == 0) begin
                    beat = stream_base + sample / 4;
                    read_valid <= 1'b1;
                    read_address <= 9'(beat % WORDS);
                    read_beat = beat;
                end
                if (stream_slot == 2) begin
                    release_valid <= 1'b1;
                    release_offset <= 22'(stream_first / 4);
                end
                stream_slot++;
                if (stream_slot == SLOTS) begin
                    streaming = 1'b0;
                    stream_gap = SUBBLOCK_GAP;
                    subblocks_done++;
                    if (measure_next) begin
                        measure_next = 1'b0;
                        measured_cycles = cycle - measure_cycle;
                        measured_taken = beats_taken - measure_taken;
                        measured_writes = writes_done - measure_writes;
                        measured_reads = read_cycles - measure_reads;
                    end
                end
            end else if (stream_gap > 0) begin
                stream_gap--;
            end else if (single_reads.size() != 0) begin
                beat = single_reads.pop_front();
                read_valid <= 1'b1;
                read_address <= 9'(beat % WORDS);
                read_beat = beat;
            end
        end
    end

    // Lane with the ring inside, for the turnaround and period
    reg          lane_rst_n = 1'b0;
    reg          lane_smp_valid = 1'b0;
    reg          lane_smp_first = 1'b0;
    reg  [63:0]  lane_smp_data = 64'd0;
    wire [9:0]   lane_free_beats;
    wire [2:0]   lane_free_windows;
    reg          lane_sym_valid = 1'b0;
    reg          lane_sym_first = 1'b0;
    reg  [31:0]  lane_sym_data = 32'd0;
    wire [8:0]   lane_free_words;
    wire [2:0]   lane_free_runs;
    reg          seed_valid = 1'b0;
    reg  [127:0] seed_data = 128'd0;
    wire         seed_ready;
    wire         rec_valid;
    wire [127:0] rec_data;
    wire [5:0]   lane_events;
    wire         status_tracking;
    wire         status_waiting;
    wire [7:0]   status_turnaround_max;
    wire [7:0]   status_period_last;
    wire         zero_hold;

    // The largest delay gain keeps the delay within one step of its seed, so
    // that every sub-block of a packet starts at the same place in its word
    trk_lane #(
        .LANE (0)
    ) u_lane (
        .clk                   (clk),
        .rst_n                 (lane_rst_n),
        .scan_en               (1'b0),
        .smp_valid             (lane_smp_valid),
        .smp_first             (lane_smp_first),
        .smp_data              (lane_smp_data),
        .smp_free_beats        (lane_free_beats),
        .smp_free_headers      (lane_free_windows),
        .sym_valid             (lane_sym_valid),
        .sym_first             (lane_sym_first),
        .sym_data              (lane_sym_data),
        .sym_free_words        (lane_free_words),
        .sym_free_headers      (lane_free_runs),
        .seed_valid            (seed_valid),
        .seed_data             (seed_data),
        .seed_ready            (seed_ready),
        .rec_valid             (rec_valid),
        .rec_data              (rec_data),
        .rec_ready             (1'b1),
        .gain_delay            (4'd15),
        .gain_frequency        (4'd4),
        .gain_amplitude        (4'd3),
        .coupling              (16'd0),
        .ev_packet_done        (lane_events[0]),
        .ev_seed_discarded     (lane_events[1]),
        .ev_window_discarded   (lane_events[2]),
        .ev_run_discarded      (lane_events[3]),
        .ev_stray_beat         (lane_events[4]),
        .ev_stray_word         (lane_events[5]),
        .status_tracking       (status_tracking),
        .status_waiting        (status_waiting),
        .status_turnaround_max (status_turnaround_max),
        .status_period_last    (status_period_last),
        .ev_zero_hold          (zero_hold)
    );

    // Lane traffic, sent with the router's credit rule
    logic [64:0] lane_beats [$];
    logic [32:0] lane_words [$];
    bit          lane_smp_before = 1'b0;
    bit          lane_sym_before = 1'b0;

    always @(posedge clk) begin
        lane_smp_before <= lane_smp_valid;
        lane_smp_valid <= 1'b0;
        if (lane_rst_n && lane_beats.size() != 0
            && int'(lane_free_beats) - int'(lane_smp_valid) - int'(lane_smp_before) >= 1
            && int'(lane_free_windows) - int'(lane_smp_valid) - int'(lane_smp_before) >= 1) begin
            {lane_smp_first, lane_smp_data} <= lane_beats.pop_front();
            lane_smp_valid <= 1'b1;
        end
        lane_sym_before <= lane_sym_valid;
        lane_sym_valid <= 1'b0;
        if (lane_rst_n && lane_words.size() != 0
            && int'(lane_free_words) - int'(lane_sym_valid) - int'(lane_sym_before) >= 1
            && int'(lane_free_runs) - int'(lane_sym_valid) - int'(lane_sym_before) >= 1) begin
            {lane_sym_first, lane_sym_data} <= lane_words.pop_front();
            lane_sym_valid <= 1'b1;
        end
        if (seed_valid && seed_ready) begin
            seed_valid <= 1'b0;
        end
    end

    // Watch the lane's ring reads, sub-block starts and records
    int  lane_delay = 0;
    int  lane_records = 0;
    int  lane_starts = 0;
    int  lane_reads = 0;
    int  last_read_cycle = 0;
    int  last_start_cycle = 0;
    int  expected_reads = 0;
    int  gap_min;
    int  gap_max;
    int  period_min;
    int  period_max;

    always @(posedge clk) begin
        int gap;
        int period;

        if (!lane_rst_n) begin
            lane_records = 0;
            lane_starts = 0;
            gap_min = 1000;
            gap_max = 0;
            period_min = 1000;
            period_max = 0;
        end else begin
            if (u_lane.subblock_start) begin
                if (lane_starts > 0) begin
                    if (lane_reads != expected_reads) begin
                        fail($sformatf("sub-block %0d read %0d words, expected %0d", lane_starts - 1, lane_reads, expected_reads));
                    end
                    gap = cycle - last_read_cycle;
                    period = cycle - last_start_cycle;
                    gap_min = (gap < gap_min) ? gap : gap_min;
                    gap_max = (gap > gap_max) ? gap : gap_max;
                    period_min = (period < period_min) ? period : period_min;
                    period_max = (period > period_max) ? period : period_max;
                end
                lane_starts++;
                last_start_cycle = cycle;
                lane_reads = 0;
            end
            if (u_lane.ring_read) begin
                lane_reads++;
                last_read_cycle = cycle;
            end
            if (rec_valid) begin
                if (rec_data[63:44] != 20'(lane_delay)) begin
                    fail($sformatf("record %0d carries delay %08x, not within sample %0d", lane_records, rec_data[63:32], lane_delay));
                end
                lane_records++;
            end
        end
    end

    // Run-time limit
    always @(posedge clk) begin
        if (cycle == WATCHDOG_CYCLES) begin
            fail($sformatf("time-out after %0d cycles", cycle));
            finish_run();
        end
    end

    task automatic finish_run();
        $display("ring bench: %0d read words compared, %0d beats written, %0d cycles", reads_compared, writes_done, cycle);
        if (errors == 0) begin
            $display("RING BENCH PASS");
        end else begin
            $display("ring bench: %0d errors", errors);

            // The error gives a non-zero exit status. It comes before the
            // last line because some simulators stop at it.
            $error("the ring bench failed");
            $display("RING BENCH FAIL %s", first_error);
        end
        $finish;
    endtask

    // Assert the reset between edges and drop the beats not yet presented
    task automatic assert_reset(input int cycles);
        ring_rst_n = 1'b0;
        reset_cycles = cycles;
        headers_requested = headers_sent;
        beats_requested = beats_presented;
    endtask

    task automatic reset_ring(input int cycles);
        @(negedge clk);
        assert_reset(cycles);
        while (!ring_rst_n) begin
            @(negedge clk);
        end
    endtask

    task automatic send_window(input int number, input int length, input int beats);
        window_number = number;
        window_length = length;
        headers_requested++;
        beats_requested = beats_presented + beats;
    endtask

    task automatic wait_cycles(input int count);
        repeat (count) @(negedge clk);
    endtask

    // Wait until the port has taken nothing for some cycles
    task automatic wait_port_quiet(input int quiet);
        int last;
        int still;
        last = beats_taken;
        still = 0;
        while (still < quiet) begin
            @(negedge clk);
            still = (beats_taken == last) ? still + 1 : 0;
            last = beats_taken;
        end
    endtask

    task automatic wait_reads_done();
        while (single_reads.size() != 0 || subblocks.size() != 0 || streaming || busy_reads != 0) begin
            @(negedge clk);
        end
        wait_cycles(4);
    endtask

    task automatic read_beats(input int first, input int count);
        for (int beat = first; beat < first + count; beat++) begin
            single_reads.push_back(beat);
        end
    endtask

    task automatic expect_equal(input int actual, input int expected, input string what);
        if (actual != expected) begin
            fail($sformatf("%s is %0d, expected %0d", what, actual, expected));
        end
    endtask

    // Ring full and its wrap, without reads while it fills
    task automatic test_full_and_wrap();
        int mark;
        int steady;
        $display("ring bench: fill the ring, beats offered in every cycle and no reads");
        reset_ring(3);
        take_cycles.delete();
        send_window(1, 4000, 600);
        wait_port_quiet(64);
        expect_equal(beats_taken, WORDS, "beats taken into an empty ring");
        expect_equal(int'(smp_ready[0]), 0, "the ready bit of a full ring");
        expect_equal(int'(free_beats), 0, "the free count of a full ring");
        steady = 0;
        while (steady + 1 < take_cycles.size() && take_cycles[steady + 1] == take_cycles[steady] + 1) begin
            steady++;
        end
        $display("ring bench:   %0d beats (%0d samples) taken, one a cycle for the first %0d, the last in cycle %0d after the first",
                 beats_taken, 4 * beats_taken, steady + 1, take_cycles[take_cycles.size() - 1] - take_cycles[0]);
        if (steady + 1 < WORDS - QUEUE_ENTRIES) begin
            fail($sformatf("the port took one beat a cycle for only %0d beats into an empty ring", steady + 1));
        end

        $display("ring bench: read the full ring, words 0 to 511");
        mark = reads_compared;
        read_beats(0, WORDS);
        wait_reads_done();
        expect_equal(reads_compared - mark, WORDS, "words compared in the full ring");

        $display("ring bench: free 64 beats, then read across the wrap (beats 508 to 575)");
        release_request = 64;
        wait_port_quiet(64);
        expect_equal(beats_taken, WORDS + 64, "beats taken after freeing 64");
        expect_equal(int'(smp_ready[0]), 0, "the ready bit of the full ring after its wrap");
        mark = reads_compared;
        read_beats(WORDS - 4, 68);
        wait_reads_done();
        expect_equal(reads_compared - mark, 68, "words compared across the wrap");
    endtask

    // Four waiting beats, the ready bit and the free count
    task automatic test_queue_full();
        int mark;
        $display("ring bench: read in every cycle while beats arrive, so that the write queue fills");
        queue_peak = 0;
        busy_word = 5;
        busy_reads = 40;
        wait_cycles(2);

        // Free the whole ring while the reads block it
        release_request = WORDS + 64;
        mark = beats_taken;
        wait_cycles(24);
        $display("ring bench:   %0d beats waiting, free count %0d, ready bit %0d, %0d beats taken while the reads block the ring",
                 queue_used, free_beats, smp_ready[0], beats_taken - mark);
        expect_equal(int'(queue_used), QUEUE_ENTRIES, "the write queue's fill while reads block it");
        expect_equal(int'(free_beats), 0, "the free count with the write queue full");
        expect_equal(int'(smp_ready[0]), 0, "the ready bit with the write queue full");
        expect_equal(beats_taken - mark, QUEUE_ENTRIES, "beats taken while reads block the ring");
        wait_reads_done();
        wait_port_quiet(16);
        expect_equal(queue_peak, QUEUE_ENTRIES, "the write queue's peak");
        expect_equal(beats_taken, 600, "beats taken after the reads stop");
        expect_equal(int'(smp_ready[0]), 1, "the ready bit after 16 cycles with room and no beat");
        expect_equal(int'(queue_used), 0, "beats left waiting");
        mark = reads_compared;
        read_beats(WORDS + 64, 600 - WORDS - 64);
        wait_reads_done();
        expect_equal(reads_compared - mark, 600 - WORDS - 64, "words compared after the queue drained");
    endtask

    // A read in the cycle after the write of its word
    task automatic test_read_after_write();
        $display("ring bench: read a word in the cycle after it is written, directly and from the queue");
        direct_writes = 0;
        queued_writes = 0;
        reads_after_write = 1;
        beats_requested = beats_requested + 1;
        wait_port_quiet(8);
        wait_cycles(4);
        expect_equal(direct_writes, 1, "reads after a direct write");

        busy_word = 7;
        busy_reads = 10;
        reads_after_write = 2;
        beats_requested = beats_requested + 3;
        wait_reads_done();
        wait_port_quiet(8);
        expect_equal(queued_writes, 2, "reads after a write from the queue");
        expect_equal(reads_after_write, 0, "reads after a write still due");
    endtask

    // Let the delay grow by a sample each sub-block, so that the start places take turns
    task automatic queue_subblocks(input int first, input int count);
        for (int n = first; n < first + count; n++) begin
            subblocks.push_back(129 * n);
        end
    endtask

    task automatic test_streaming();
        int mark;
        $display("ring bench: stream 40 sub-blocks at the lane's cadence while beats arrive, start places 0 to 3 in turn");
        reset_ring(3);
        mark = reads_compared;
        queue_peak = 0;
        measure_next = 1'b1;
        send_window(2, 4000, 2400);
        queue_subblocks(0, 40);
        while (subblocks_done < 40 && subblocks.size() != 0) begin
            @(negedge clk);
        end
        while (streaming) begin
            @(negedge clk);
        end
        wait_cycles(4);
        $display("ring bench:   first sub-block: %0d reads and %0d writes in its first %0d cycles, %0d beats taken",
                 measured_reads, measured_writes, measured_cycles, measured_taken);
        if (measured_writes != measured_cycles - measured_reads) begin
            fail($sformatf("the ring wrote %0d beats in the %0d cycles without a read of the first sub-block",
                           measured_writes, measured_cycles - measured_reads));
        end
        $display("ring bench:   %0d sub-blocks read, %0d words compared, %0d beats taken, write queue peak %0d",
                 subblocks_done, reads_compared - mark, beats_taken, queue_peak);
        expect_equal(stray_count, 0, "stray beats");
    endtask

    // Core reset in mid-burst, an access in its first cycle, then streaming again
    task automatic test_reset();
        int word;
        int mark;
        $display("ring bench: reset in mid-burst, with beats waiting and a sub-block being read");
        queue_subblocks(40, 8);
        while (!(streaming && queue_used != 0 && smp_valid)) begin
            @(negedge clk);
        end
        word = latest_word;
        $display("ring bench:   reset with %0d in the write queue, word %0d written last", queue_used, word);
        first_cycle_word = word;
        assert_reset(3);
        #1;
        if (smp_ready[0] || free_beats != 0 || queue_used != 0) begin
            fail("the storage path is not cleared at once by the reset");
        end
        send_window(3, 4000, 700);
        while (!ring_rst_n) begin
            @(negedge clk);
        end
        if (!read_valid || read_address != 9'(word) || !smp_valid || !smp_first) begin
            fail("the bench did not read or present a header in the first cycle after the reset");
        end
        $display("ring bench:   word %0d read and a window header presented in the first cycle after the reset", word);
        mark = reads_compared;
        subblocks_done = 0;
        queue_subblocks(0, 5);
        while (subblocks_done < 5) begin
            @(negedge clk);
        end
        wait_cycles(4);
        $display("ring bench:   after the reset: %0d sub-blocks read, %0d words compared, %0d beats taken",
                 subblocks_done, reads_compared - mark, beats_taken);
        expect_equal(stray_count, 0, "stray beats");
    endtask

    // One packet through the lane, every sub-block ending at place q of its word
    task automatic lane_case(input int q);
        int packet;
        int beats;
        reg [31:0] word0;
        reg [31:0] word2;
        reg [31:0] word3;

        // Place q for the last sample needs an integer delay of 3 + q
        lane_delay = 3 + q;
        packet = 256 + q;
        beats = (128 * LANE_SUBBLOCKS + lane_delay + 130) / 4 + 2;
        @(negedge clk);
        lane_rst_n = 1'b0;
        wait_cycles(4);
        lane_rst_n = 1'b1;

        // A sub-block that starts at place 0 spans 33 words, else 34
        expected_reads = (q == 3) ? 33 : 34;

        // Window, symbols, then the seed once both are stored
        lane_beats.push_back({1'b1, 16'd0, 32'(beats), 16'(packet)});
        for (int index = 0; index < beats; index++) begin
            lane_beats.push_back({1'b0, beat_pattern(packet, index)});
        end
        lane_words.push_back({1'b1, 3'd0, 13'(LANE_SUBBLOCKS), 16'(packet)});
        lane_words.push_back({1'b0, 32'h4B1D_93E6 ^ 32'(q)});
        while (lane_beats.size() != 0 || lane_words.size() != 0) begin
            @(negedge clk);
        end
        wait_cycles(16);

        // Seed with spreading factor 64 and the delay in the middle of its sample
        word0 = {3'd4, 13'(LANE_SUBBLOCKS), 16'(packet)};
        word2 = {8'd0, 2'd0, 10'(lane_delay), 12'h800};
        word3 = {16'h0400, 16'd0};
        seed_data = {word3, word2, 32'h1357_9BDF + 32'(q), word0};
        seed_valid = 1'b1;
        while (lane_records < LANE_SUBBLOCKS && cycle < WATCHDOG_CYCLES - 1) begin
            @(negedge clk);
        end
        wait_cycles(40);

        $display("ring bench:   q = %0d: start place %0d, %0d sub-blocks, read gap %0d to %0d and period %0d to %0d cycles, status turnaround %0d and period %0d",
                 q, (lane_delay - 2) % 4, lane_starts, gap_min, gap_max, period_min, period_max,
                 status_turnaround_max, status_period_last);
        expect_equal(lane_records, LANE_SUBBLOCKS, $sformatf("records for q = %0d", q));
        expect_equal(lane_starts, LANE_SUBBLOCKS, $sformatf("sub-block starts for q = %0d", q));
        expect_equal(int'(status_turnaround_max), TURNAROUND_BASE + q, $sformatf("the status turnaround for q = %0d", q));
        expect_equal(int'(status_period_last), PERIOD, $sformatf("the status period for q = %0d", q));
        expect_equal(gap_max + 2, TURNAROUND_BASE + q, $sformatf("the measured turnaround for q = %0d", q));
        expect_equal(gap_min, gap_max, $sformatf("the spread of read gaps for q = %0d", q));
        expect_equal(period_max, PERIOD, $sformatf("the longest measured period for q = %0d", q));
        expect_equal(period_min, PERIOD, $sformatf("the shortest measured period for q = %0d", q));
    endtask

    initial begin
        for (int word = 0; word < WORDS; word++) begin
            model_beat[word] = -1;
        end
        pipe_valid[0] = 1'b0;
        pipe_valid[1] = 1'b0;

        $display("ring bench: the compact ring behind the sample port and window headers, against a plain memory model");
        test_full_and_wrap();
        test_queue_full();
        test_read_after_write();
        test_streaming();
        test_reset();

        $display("ring bench: lane turnaround and period, every sub-block ending at place q of its word");
        for (int q = 0; q < 4; q++) begin
            lane_case(q);
        end

        finish_run();
    end

endmodule
