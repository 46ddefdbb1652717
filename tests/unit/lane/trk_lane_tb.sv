// Lane testbench

`timescale 1ns / 1ps

module trk_lane_tb;

    localparam real PERIOD_NS = 8.138;
    localparam int SMP_LINES = 16384;
    localparam int WORD_LINES = 4096;
    localparam int REC_LINES = 4096;
    localparam int APB_LINES = 256;
    localparam int REGION_SEEDS = 32;
    localparam int TRIGGER_DELAY = 20;
    localparam int WATCHDOG_CYCLES = 600000;
    localparam int DRAIN_CYCLES = 2000;

    // Run options
    string case_dir;
    int    lane;
    int    stall_percent;
    int    seed;

    // Case files
    reg [79:0]  smp_mem [0:SMP_LINES-1];
    reg [47:0]  dsc_mem [0:WORD_LINES-1];
    reg [47:0]  sym_mem [0:WORD_LINES-1];
    reg [143:0] rec_mem [0:REC_LINES-1];
    reg [63:0]  apb_mem [0:APB_LINES-1];

    // Clock and reset
    reg clk = 1'b0;
    reg rst_n = 1'b0;
    always #(PERIOD_NS / 2.0) clk = !clk;

    // Lane under test, built as lane 1
    reg          smp_valid = 1'b0;
    reg          smp_first = 1'b0;
    reg  [63:0]  smp_data = 64'd0;
    wire [9:0]   smp_free_beats;
    wire [2:0]   smp_free_headers;
    reg          sym_valid = 1'b0;
    reg          sym_first = 1'b0;
    reg  [31:0]  sym_data = 32'd0;
    wire [8:0]   sym_free_words;
    wire [2:0]   sym_free_headers;
    wire         seed_valid;
    wire [127:0] seed_data;
    wire         seed_ready;
    wire         rec_valid;
    wire [127:0] rec_data;
    reg          rec_ready = 1'b1;
    reg  [11:0]  loop_gain = 12'h342;
    reg  [15:0]  coupling = 16'd0;
    wire         ev_packet_done;
    wire         ev_seed_discarded;
    wire         ev_window_discarded;
    wire         ev_run_discarded;
    wire         ev_stray_beat;
    wire         ev_stray_word;
    wire         status_tracking;
    wire         status_waiting;
    wire [7:0]   status_turnaround_max;
    wire [7:0]   status_period_last;

    trk_lane #(
        .LANE (1)
    ) dut (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .scan_en               (1'b0),
        .smp_valid             (smp_valid),
        .smp_first             (smp_first),
        .smp_data              (smp_data),
        .smp_free_beats        (smp_free_beats),
        .smp_free_headers      (smp_free_headers),
        .sym_valid             (sym_valid),
        .sym_first             (sym_first),
        .sym_data              (sym_data),
        .sym_free_words        (sym_free_words),
        .sym_free_headers      (sym_free_headers),
        .seed_valid            (seed_valid),
        .seed_data             (seed_data),
        .seed_ready            (seed_ready),
        .rec_valid             (rec_valid),
        .rec_data              (rec_data),
        .rec_ready             (rec_ready),
        .gain_delay            (loop_gain[3:0]),
        .gain_frequency        (loop_gain[7:4]),
        .gain_amplitude        (loop_gain[11:8]),
        .coupling              (coupling),
        .ev_packet_done        (ev_packet_done),
        .ev_seed_discarded     (ev_seed_discarded),
        .ev_window_discarded   (ev_window_discarded),
        .ev_run_discarded      (ev_run_discarded),
        .ev_stray_beat         (ev_stray_beat),
        .ev_stray_word         (ev_stray_word),
        .status_tracking       (status_tracking),
        .status_waiting        (status_waiting),
        .status_turnaround_max (status_turnaround_max),
        .status_period_last    (status_period_last)
    );

    // Phase 0, then phase 1 after the reset marker
    int  phase = 0;
    bit  two_phases = 0;
    bit  senders_on = 0;
    int  cycle = 0;
    int  failures = 0;

    int  smp_start [0:1];
    int  dsc_start [0:1];
    int  sym_start [0:1];
    int  rec_start [0:1];

    // Find the line after each stream's reset marker
    function automatic int after_marker(input int port, input int lines);
        int i;
        bit marker;
        bit finished;
        after_marker = -1;
        for (i = 0; i < lines; i++) begin
            case (port)
                0: begin
                    marker = smp_mem[i][68];
                    finished = smp_mem[i][67];
                end
                1: begin
                    marker = dsc_mem[i][36];
                    finished = dsc_mem[i][35];
                end
                2: begin
                    marker = sym_mem[i][36];
                    finished = sym_mem[i][35];
                end
                default: begin
                    marker = rec_mem[i][130];
                    finished = rec_mem[i][143];
                end
            endcase
            if (finished) begin
                return -1;
            end
            if (marker) begin
                return i + 1;
            end
        end
    endfunction

    // Sample sender with the router's credit rule
    int  smp_index;
    int  smp_wait;
    bit  smp_done;
    bit  smp_sent_before;

    always @(posedge clk) begin
        smp_sent_before <= smp_valid;
        smp_valid <= 1'b0;
        if (!senders_on) begin
            smp_sent_before <= 1'b0;
        end else if (!smp_done) begin
            if (smp_mem[smp_index][67] || smp_mem[smp_index][68]) begin
                smp_done <= 1'b1;
            end else if (smp_wait > 0) begin
                smp_wait <= smp_wait - 1;
            end else if (smp_mem[smp_index][65:64] != lane[1:0]) begin
                smp_index <= smp_index + 1;
                smp_wait <= smp_mem[smp_index + 1][79:72];
            end else if (int'(smp_free_beats) - int'(smp_valid) - int'(smp_sent_before) >= 1
                         && int'(smp_free_headers) - int'(smp_valid) - int'(smp_sent_before) >= 1) begin
                smp_valid <= 1'b1;
                smp_first <= smp_mem[smp_index][66];
                smp_data <= smp_mem[smp_index][63:0];
                smp_index <= smp_index + 1;
                smp_wait <= smp_mem[smp_index + 1][79:72];
            end
        end
    end

    // Symbol sender with the router's credit rule
    int  sym_index;
    int  sym_wait;
    bit  sym_done;
    bit  sym_sent_before;

    always @(posedge clk) begin
        sym_sent_before <= sym_valid;
        sym_valid <= 1'b0;
        if (!senders_on) begin
            sym_sent_before <= 1'b0;
        end else if (!sym_done) begin
            if (sym_mem[sym_index][35] || sym_mem[sym_index][36]) begin
                sym_done <= 1'b1;
            end else if (sym_wait > 0) begin
                sym_wait <= sym_wait - 1;
            end else if (sym_mem[sym_index][33:32] != lane[1:0]) begin
                sym_index <= sym_index + 1;
                sym_wait <= sym_mem[sym_index + 1][47:40];
            end else if (int'(sym_free_words) - int'(sym_valid) - int'(sym_sent_before) >= 1
                         && int'(sym_free_headers) - int'(sym_valid) - int'(sym_sent_before) >= 1) begin
                sym_valid <= 1'b1;
                sym_first <= sym_mem[sym_index][34];
                sym_data <= sym_mem[sym_index][31:0];
                sym_index <= sym_index + 1;
                sym_wait <= sym_mem[sym_index + 1][47:40];
            end
        end
    end

    // Dispatch: collect descriptors, keep a region of 32 seeds, hand them over
    int  dsc_index;
    int  dsc_wait;
    bit  dsc_done;
    reg  [31:0]  collected [0:3];
    int  collected_count;
    bit  dsc_dropping;
    reg  [127:0] region [0:REGION_SEEDS-1];
    int  region_head;
    int  region_count;
    int  seed_overflows;
    int  bad_descriptors;

    assign seed_valid = (region_count != 0);
    assign seed_data = region[region_head];

    always @(posedge clk) begin
        int held;
        reg [31:0] word;
        bit last;
        held = seed_ready ? 0 : 1;
        if (seed_valid && seed_ready) begin
            region_head <= (region_head + 1) % REGION_SEEDS;
            region_count <= region_count - 1;
        end
        if (senders_on && !dsc_done) begin
            if (dsc_mem[dsc_index][35] || dsc_mem[dsc_index][36]) begin
                dsc_done <= 1'b1;
            end else if (dsc_wait > 0) begin
                dsc_wait <= dsc_wait - 1;
            end else begin
                dsc_index <= dsc_index + 1;
                dsc_wait <= dsc_mem[dsc_index + 1][47:40];
                word = dsc_mem[dsc_index][31:0];
                last = dsc_mem[dsc_index][34];
                if (dsc_mem[dsc_index][33:32] == lane[1:0]) begin
                    if (dsc_dropping) begin
                        if (last) begin
                            dsc_dropping <= 1'b0;
                        end
                    end else if (collected_count < 3) begin
                        if (last) begin
                            bad_descriptors <= bad_descriptors + 1;
                            collected_count <= 0;
                        end else begin
                            collected[collected_count] <= word;
                            collected_count <= collected_count + 1;
                        end
                    end else begin
                        collected_count <= 0;
                        if (!last) begin
                            bad_descriptors <= bad_descriptors + 1;
                            dsc_dropping <= 1'b1;
                        end else if (collected[0][31:29] == 3'd7) begin
                            bad_descriptors <= bad_descriptors + 1;
                        end else if (region_count + held >= REGION_SEEDS) begin
                            seed_overflows <= seed_overflows + 1;
                        end else begin
                            region[(region_head + region_count) % REGION_SEEDS] <= {word, collected[2], collected[1], collected[0]};
                            region_count <= region_count + 1 - ((seed_valid && seed_ready) ? 1 : 0);
                        end
                    end
                end
            end
        end
    end

    // Configuration, triggered writes after a record of this lane
    int  trigger_count;
    int  trigger_record [0:APB_LINES-1];
    int  trigger_address [0:APB_LINES-1];
    int  trigger_data [0:APB_LINES-1];
    int  pending_trigger [0:APB_LINES-1];

    task automatic apply_write(input int address, input int data);
        if (address == 'h010) begin
            loop_gain <= data[11:0];
        end else if (address == 'h014) begin
            coupling <= data[15:0];
        end
    endtask

    // Record checker
    int  expected_index;
    int  expected_end;
    int  lane_record;
    int  matched;
    int  mismatched;
    int  phase0_received;
    int  phase0_expected;
    int  record_cycle [0:REC_LINES-1];
    reg  [15:0] record_packet [0:REC_LINES-1];
    int  record_waited [0:REC_LINES-1];
    int  waiting_cycles;

    function automatic int next_expected(input int from);
        int i;
        for (i = from; i < REC_LINES; i++) begin
            if (rec_mem[i][143] || rec_mem[i][130]) begin
                return i;
            end
            if (rec_mem[i][129:128] == lane[1:0]) begin
                return i;
            end
        end
        return REC_LINES - 1;
    endfunction

    int  lane_records_received;

    always @(posedge clk) begin
        int i;
        if (status_waiting) begin
            waiting_cycles <= waiting_cycles + 1;
        end
        for (i = 0; i < trigger_count; i++) begin
            if (pending_trigger[i] > 0) begin
                if (pending_trigger[i] == 1) begin
                    apply_write(trigger_address[i], trigger_data[i]);
                    $display("[%0d] triggered write %03x = %08x", cycle, trigger_address[i], trigger_data[i]);
                end
                pending_trigger[i] <= pending_trigger[i] - 1;
            end
        end
        if (rst_n && rec_valid && rec_ready) begin
            if (rec_data[31:30] != 2'd1) begin
                $display("ERROR [%0d] record carries lane %0d", cycle, rec_data[31:30]);
                failures <= failures + 1;
            end
            if (rec_mem[expected_index][143] || rec_mem[expected_index][130]) begin
                $display("ERROR [%0d] unexpected record %032x", cycle, rec_data);
                failures <= failures + 1;
                mismatched <= mismatched + 1;
            end else begin
                if (rec_data[63:32] === rec_mem[expected_index][63:32] && rec_data[29:0] === rec_mem[expected_index][29:0]
                    && rec_data[127:64] === rec_mem[expected_index][127:64]) begin
                    matched <= matched + 1;
                end else begin
                    $display("ERROR [%0d] record %0d: expected %032x got %032x", cycle, lane_record,
                             {rec_mem[expected_index][127:64], rec_mem[expected_index][63:32], 2'd0, rec_mem[expected_index][29:0]},
                             {rec_data[127:32], 2'd0, rec_data[29:0]});
                    failures <= failures + 1;
                    mismatched <= mismatched + 1;
                end
                expected_index <= next_expected(expected_index + 1);
            end
            record_cycle[lane_records_received] <= cycle;
            record_packet[lane_records_received] <= rec_data[15:0];
            record_waited[lane_records_received] <= waiting_cycles;
            lane_records_received <= lane_records_received + 1;
            if (phase == 0) begin
                phase0_received <= phase0_received + 1;
            end
            for (i = 0; i < trigger_count; i++) begin
                if (trigger_record[i] == lane_record) begin
                    pending_trigger[i] <= TRIGGER_DELAY;
                end
            end
            lane_record <= lane_record + 1;
        end
    end

    // Occasional back-pressure on the record port
    always @(posedge clk) begin
        if (stall_percent > 0) begin
            rec_ready <= ($urandom % 100) >= stall_percent;
        end
    end

    // No port takes a transfer in reset, and no output is unknown after it
    int  reset_checks;
    reg  rst_n_before = 1'b0;

    always @(posedge clk) begin
        rst_n_before <= rst_n;
        if (!rst_n && !rst_n_before && cycle > 1) begin
            if (smp_free_beats != 0 || smp_free_headers != 0 || sym_free_words != 0 || sym_free_headers != 0
                || seed_ready || rec_valid) begin
                $display("ERROR [%0d] a port offers space or data during reset", cycle);
                failures <= failures + 1;
            end
        end
        if (rst_n && reset_checks < 8) begin
            reset_checks <= reset_checks + 1;
            if ((^{smp_free_beats, smp_free_headers, sym_free_words, sym_free_headers, seed_ready, rec_valid,
                   ev_packet_done, ev_seed_discarded, ev_window_discarded, ev_run_discarded, ev_stray_beat,
                   ev_stray_word, status_tracking, status_waiting, status_turnaround_max, status_period_last}) === 1'bx) begin
                $display("ERROR [%0d] an output is unknown after reset", cycle);
                failures <= failures + 1;
            end
        end
        if (!rst_n) begin
            reset_checks <= 0;
        end
    end

    // Event counters of this lane
    int  packets_done;
    int  seeds_discarded;
    int  windows_discarded;
    int  runs_discarded;
    int  stray_beats;
    int  stray_words;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (rst_n) begin
            packets_done <= packets_done + int'(ev_packet_done);
            seeds_discarded <= seeds_discarded + int'(ev_seed_discarded);
            windows_discarded <= windows_discarded + int'(ev_window_discarded);
            runs_discarded <= runs_discarded + int'(ev_run_discarded);
            stray_beats <= (stray_beats + int'(ev_stray_beat)) % 256;
            stray_words <= (stray_words + int'(ev_stray_word)) % 256;
        end
    end

    // Restart every stream at the given phase
    task automatic start_phase(input int which);
        smp_index = smp_start[which];
        smp_wait = smp_mem[smp_start[which]][79:72];
        smp_done = 0;
        dsc_index = dsc_start[which];
        dsc_wait = dsc_mem[dsc_start[which]][47:40];
        dsc_done = 0;
        sym_index = sym_start[which];
        sym_wait = sym_mem[sym_start[which]][47:40];
        sym_done = 0;
        collected_count = 0;
        dsc_dropping = 0;
        region_head = 0;
        region_count = 0;
        expected_index = next_expected(rec_start[which]);
    endtask

    task automatic clear_counters();
        packets_done = 0;
        seeds_discarded = 0;
        windows_discarded = 0;
        runs_discarded = 0;
        stray_beats = 0;
        stray_words = 0;
        seed_overflows = 0;
        bad_descriptors = 0;
    endtask

    function automatic int count_lane_records(input int from);
        int i;
        count_lane_records = 0;
        for (i = from; i < REC_LINES; i++) begin
            if (rec_mem[i][143] || rec_mem[i][130]) begin
                break;
            end
            if (rec_mem[i][129:128] == lane[1:0]) begin
                count_lane_records++;
            end
        end
    endfunction

    task automatic check_register(input int address, input int expected, input int actual, input string name);
        if (expected == actual) begin
            $display("  %-10s %03x = %08x, as expected", name, address, actual);
        end else begin
            $display("ERROR %-10s %03x = %08x, expected %08x", name, address, actual, expected);
            failures++;
        end
    endtask

    // Sub-block period from records of one packet that did not wait
    task automatic report_timing();
        int i;
        int intervals;
        int total;
        int shortest;
        int longest;
        int gap;
        intervals = 0;
        total = 0;
        shortest = 1000000;
        longest = 0;
        for (i = 1; i < lane_records_received; i++) begin
            if (record_packet[i] == record_packet[i - 1] && record_waited[i] == record_waited[i - 1]) begin
                gap = record_cycle[i] - record_cycle[i - 1];
                intervals++;
                total += gap;
                if (gap < shortest) shortest = gap;
                if (gap > longest) longest = gap;
            end
        end
        if (intervals > 0) begin
            $display("  sub-block period from records: mean %0.2f, min %0d, max %0d cycles over %0d intervals",
                     real'(total) / intervals, shortest, longest, intervals);
        end else begin
            $display("  sub-block period from records: no interval without waiting");
        end
        $display("  status: longest turnaround %0d cycles, last period %0d cycles",
                 status_turnaround_max, status_period_last);
    endtask

    initial begin
        int i;
        int reset_after;
        int ok;
        bit done;
        int final_start;
        int lane_expected;

        if (!$value$plusargs("case=%s", case_dir)) begin
            case_dir = "tests/cases/sustained";
        end
        if (!$value$plusargs("lane=%d", lane)) begin
            lane = 0;
        end
        if (!$value$plusargs("stall=%d", stall_percent)) begin
            stall_percent = 0;
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));

        for (i = 0; i < SMP_LINES; i++) smp_mem[i] = 80'd1 << 67;
        for (i = 0; i < WORD_LINES; i++) dsc_mem[i] = 48'd1 << 35;
        for (i = 0; i < WORD_LINES; i++) sym_mem[i] = 48'd1 << 35;
        for (i = 0; i < REC_LINES; i++) rec_mem[i] = 144'd1 << 143;
        for (i = 0; i < APB_LINES; i++) apb_mem[i] = 64'd1 << 46;
        $readmemh({case_dir, "/smp.hex"}, smp_mem);
        $readmemh({case_dir, "/dsc.hex"}, dsc_mem);
        $readmemh({case_dir, "/sym.hex"}, sym_mem);
        $readmemh({case_dir, "/rec.hex"}, rec_mem);
        $readmemh({case_dir, "/apb.hex"}, apb_mem);

        smp_start[0] = 0;
        dsc_start[0] = 0;
        sym_start[0] = 0;
        rec_start[0] = 0;
        smp_start[1] = after_marker(0, SMP_LINES);
        dsc_start[1] = after_marker(1, WORD_LINES);
        sym_start[1] = after_marker(2, WORD_LINES);
        rec_start[1] = after_marker(3, REC_LINES);
        two_phases = (rec_start[1] >= 0);
        if (two_phases && (smp_start[1] < 0 || dsc_start[1] < 0 || sym_start[1] < 0)) begin
            $display("ERROR a reset marker is missing from one of the streams");
            failures++;
        end

        // Writes before traffic, and triggered writes of this lane
        trigger_count = 0;
        for (i = 0; i < APB_LINES && !apb_mem[i][46]; i++) begin
            if (apb_mem[i][47]) begin
                if (apb_mem[i][44] && apb_mem[i][49:48] == lane[1:0]) begin
                    trigger_record[trigger_count] = apb_mem[i][63:50];
                    trigger_address[trigger_count] = apb_mem[i][43:32];
                    trigger_data[trigger_count] = apb_mem[i][31:0];
                    pending_trigger[trigger_count] = 0;
                    trigger_count++;
                end
            end else if (!apb_mem[i][45] && apb_mem[i][44]) begin
                if (apb_mem[i][43:32] == 12'h010) loop_gain = apb_mem[i][11:0];
                if (apb_mem[i][43:32] == 12'h014) coupling = apb_mem[i][15:0];
            end
        end

        lane_expected = count_lane_records(0);
        phase0_expected = lane_expected;
        $display("lane bench: case %s, lane %0d, %0d records expected, LOOP_GAIN %03x, COUPLING %04x",
                 case_dir, lane, lane_expected, loop_gain, coupling);
        if (two_phases) begin
            $display("lane bench: the case has a core reset, %0d phase-1 records expected", count_lane_records(rec_start[1]));
        end

        // Phase 0
        clear_counters();
        lane_record = 0;
        matched = 0;
        mismatched = 0;
        start_phase(0);
        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
        repeat (4) @(posedge clk);
        senders_on = 1;

        if (two_phases) begin
            // Reset once half of this lane's phase-0 records have arrived
            reset_after = (phase0_expected + 1) / 2;
            while (phase0_received < reset_after && cycle < WATCHDOG_CYCLES && !(smp_done && sym_done && dsc_done && phase0_expected == 0)) begin
                @(posedge clk);
            end
            if (phase0_expected == 0) begin
                repeat (400) @(posedge clk);
            end
            $display("[%0d] core reset after %0d of %0d phase-0 records of this lane", cycle, phase0_received, phase0_expected);
            senders_on = 0;
            rst_n <= 1'b0;
            repeat (6) @(posedge clk);
            if (mismatched != 0) begin
                $display("ERROR phase-0 records before the reset are not a prefix of the expected list");
            end
            phase = 1;
            loop_gain <= 12'h342;
            coupling <= 16'd0;
            clear_counters();
            lane_record = 0;
            matched = 0;
            mismatched = 0;
            start_phase(1);
            repeat (2) @(posedge clk);
            rst_n <= 1'b1;
            repeat (2) @(posedge clk);
            senders_on = 1;
            final_start = rec_start[1];
        end else begin
            final_start = 0;
        end

        lane_expected = count_lane_records(final_start);

        // Wait for every record and every stream line
        done = 0;
        while (!done) begin
            @(posedge clk);
            if (cycle >= WATCHDOG_CYCLES) begin
                $display("ERROR watchdog: %0d cycles, %0d of %0d records, streams done %0d %0d %0d",
                         cycle, matched + mismatched, lane_expected, smp_done, dsc_done, sym_done);
                failures++;
                done = 1;
            end
            if (smp_done && dsc_done && sym_done && (matched + mismatched) >= lane_expected) begin
                done = 1;
            end
        end
        repeat (DRAIN_CYCLES) @(posedge clk);

        // Counters at the end
        $display("lane bench: %0d of %0d records matched, %0d wrong, at cycle %0d", matched, lane_expected, mismatched, cycle);
        if (matched != lane_expected || mismatched != 0) begin
            failures++;
        end
        for (i = 0; i < APB_LINES && !apb_mem[i][46]; i++) begin
            if (apb_mem[i][45] && !apb_mem[i][44]) begin
                case (apb_mem[i][43:32])
                    12'h100 + 12'h020 * lane[1:0]: check_register(apb_mem[i][43:32], apb_mem[i][31:0],
                        (seeds_discarded << 16) | packets_done, "PACKETS");
                    12'h104 + 12'h020 * lane[1:0]: check_register(apb_mem[i][43:32], apb_mem[i][31:0],
                        (runs_discarded << 16) | windows_discarded, "DISCARDS");
                    12'h108 + 12'h020 * lane[1:0]: check_register(apb_mem[i][43:32], apb_mem[i][31:0],
                        (stray_words << 24) | (stray_beats << 16) | seed_overflows, "ERRORS");
                    default: ;
                endcase
            end
        end
        report_timing();
        if (failures == 0) begin
            $display("LANE BENCH PASS");
        end else begin
            $display("LANE BENCH FAIL (%0d problems)", failures);
        end
        $finish;
    end

endmodule
