// APB access time at the core clock ratio

`timescale 1ns/1ps

module moresca_trk_apb_rate_tb;

    // Bench timing
    localparam real PCLK_PERIOD = 20.0;
    localparam real PCLK_START = 6.283;
    localparam real APB_DRIVE = 5.0;
    localparam int WAIT_LIMIT = 200;
    localparam int ERROR_LIMIT = 20;

    // Reset rules from the specification
    localparam int CORE_RESET_CYCLES = 2;
    localparam int APB_RESET_CYCLES = 2;
    localparam int SERVED_EDGE = 5;

    // Register map
    localparam int LANES = 2;
    localparam int REGISTERS = 5 + 4 * LANES;
    localparam logic [11:0] ADDR_ID = 12'h000;
    localparam logic [11:0] ADDR_LOOP_GAIN = 12'h010;
    localparam logic [11:0] ADDR_COUPLING = 12'h014;
    localparam logic [11:0] ADDR_BAD_LANE = 12'h020;
    localparam logic [11:0] ADDR_BAD_DESCRIPTORS = 12'h024;
    localparam logic [11:0] ADDR_LANE = 12'h100;
    localparam logic [11:0] LANE_STRIDE = 12'h020;
    localparam logic [31:0] ID_VALUE = 32'h4D54_0200 + LANES;
    localparam logic [31:0] LOOP_GAIN_RESET = 32'h0000_0342;
    localparam logic [31:0] LOOP_GAIN_MASK = 32'h0000_0FFF;
    localparam logic [31:0] COUPLING_MASK = 32'h0000_FFFF;

    // Access kinds
    localparam int KINDS = 4;
    localparam int ID_READ = 0;
    localparam int ID_WRITE = 1;
    localparam int CORE_READ = 2;
    localparam int CORE_WRITE = 3;

    // Run options
    real period_ns = 7.233;
    int max_cycles = 16;
    int rounds = 8;
    int accesses = 250;
    int run_seed = 1;

    // Design ports
    logic clk = 1'b0;
    logic pclk = 1'b0;
    logic rst_n = 1'b1;
    logic presetn = 1'b1;
    logic [11:0] paddr = 12'd0;
    logic psel = 1'b0;
    logic penable = 1'b0;
    logic pwrite = 1'b0;
    logic [31:0] pwdata = 32'd0;
    logic [3:0] pstrb = 4'd0;
    wire [LANES-1:0] smp_ready;
    wire [LANES-1:0] dsc_ready;
    wire [LANES-1:0] sym_ready;
    wire est_valid;
    wire est_last;
    wire [63:0] est_data;
    wire [31:0] prdata;
    wire pready;
    wire pslverr;
    wire [15:0] scan_out;

    // Streams idle, functional mode
    moresca_trk dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .pclk      (pclk),
        .presetn   (presetn),
        .smp_valid (1'b0),
        .smp_ready (smp_ready),
        .smp_first (1'b0),
        .smp_lane  (2'd0),
        .smp_data  (64'd0),
        .dsc_valid (1'b0),
        .dsc_ready (dsc_ready),
        .dsc_last  (1'b0),
        .dsc_lane  (2'd0),
        .dsc_data  (32'd0),
        .sym_valid (1'b0),
        .sym_ready (sym_ready),
        .sym_first (1'b0),
        .sym_lane  (2'd0),
        .sym_data  (32'd0),
        .est_valid (est_valid),
        .est_ready (1'b1),
        .est_last  (est_last),
        .est_data  (est_data),
        .paddr     (paddr),
        .psel      (psel),
        .penable   (penable),
        .pwrite    (pwrite),
        .pwdata    (pwdata),
        .pstrb     (pstrb),
        .prdata    (prdata),
        .pready    (pready),
        .pslverr   (pslverr),
        .test_mode (1'b0),
        .scan_en   (1'b0),
        .scan_in   (16'd0),
        .scan_out  (scan_out)
    );

    // Failure bookkeeping
    int errors = 0;
    string first_error = "";
    bit abort_run = 1'b0;

    function automatic void fail(string message);
        errors++;
        if (errors == 1)
            first_error = message;
        if (errors <= ERROR_LIMIT)
            $error("%0.3f ns: %s", $realtime, message);
        if (errors == ERROR_LIMIT)
            abort_run = 1'b1;
    endfunction

    // Core cycles since the end of a core reset
    int core_edges = 0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            core_edges = 0;
        else if (core_edges < 1000000)
            core_edges++;
    end

    // Core clock
    // Split the period into whole picoseconds, so that the rounding of each half does not
    // lengthen it. A phase move only stretches a low phase, so no pulse is ever short.
    real high_time = 0.0;
    real clock_offset = 0.0;
    bit align_clock = 1'b0;

    task automatic run_core_clock();
        high_time = $floor(period_ns * 500.0) / 1000.0;
        forever begin
            clk = 1'b1;
            #(high_time);
            clk = 1'b0;
            #(period_ns - high_time);
            if (align_clock) begin
                @(posedge pclk);
                #(clock_offset);
                align_clock = 1'b0;
            end
        end
    endtask

    // Register list
    logic [11:0] addresses [REGISTERS];

    function automatic void list_registers();
        addresses[0] = ADDR_ID;
        addresses[1] = ADDR_LOOP_GAIN;
        addresses[2] = ADDR_COUPLING;
        addresses[3] = ADDR_BAD_LANE;
        addresses[4] = ADDR_BAD_DESCRIPTORS;
        for (int lane = 0; lane < LANES; lane++)
            for (int offset = 0; offset < 4; offset++)
                addresses[5 + 4 * lane + offset] = 12'(ADDR_LANE + LANE_STRIDE * lane + 4 * offset);
    endfunction

    // Expected register contents
    // Without stream traffic every counter and status register keeps its reset value of 0.
    logic [31:0] loop_gain = LOOP_GAIN_RESET;
    logic [31:0] coupling = 32'd0;

    function automatic logic [31:0] expected_value(logic [11:0] address);
        if (address == ADDR_ID)
            return ID_VALUE;
        if (address == ADDR_LOOP_GAIN)
            return loop_gain & LOOP_GAIN_MASK;
        if (address == ADDR_COUPLING)
            return coupling & COUPLING_MASK;
        return 32'd0;
    endfunction

    function automatic logic [31:0] merge_bytes(logic [31:0] old, logic [31:0] data, logic [3:0] strobe);
        logic [31:0] merged = old;
        for (int byte_index = 0; byte_index < 4; byte_index++)
            if (strobe[byte_index])
                merged[8 * byte_index +: 8] = data[8 * byte_index +: 8];
        return merged;
    endfunction

    // Largest access time of each kind
    string kind_names [KINDS] = '{"ID read", "ID write", "core read", "core write"};
    int kind_count [KINDS];
    int kind_largest [KINDS];
    int kind_largest_round [KINDS];
    int kind_histogram [KINDS][WAIT_LIMIT + 2];
    int register_reads [REGISTERS];
    int register_writes [REGISTERS];

    // APB master
    // The task is entered and left just after the drive time of a pclk cycle, so that an
    // access with no gap takes the cycle after the previous transfer as its setup phase.
    task automatic apb_access(input int gap, input bit write, input logic [11:0] address,
                              input logic [31:0] data, input logic [3:0] strobe,
                              output int cycles, output bit ended, output logic [31:0] rdata,
                              output logic error);

        // Idle cycles ahead of the setup phase
        if (gap > 0) begin
            psel = 1'b0;
            penable = 1'b0;
            paddr = 12'($urandom);
            pwrite = 1'($urandom);
            pwdata = $urandom;
            pstrb = 4'($urandom);
            repeat (gap) @(posedge pclk);
            #(APB_DRIVE);
        end

        // Setup phase
        psel = 1'b1;
        penable = 1'b0;
        pwrite = write;
        paddr = address;
        pwdata = write ? data : $urandom;
        pstrb = write ? strobe : 4'h0;
        @(posedge pclk);
        #(APB_DRIVE);

        // Count access cycles at the falling edges, wait states plus one
        penable = 1'b1;
        cycles = 0;
        do begin
            @(negedge pclk);
            cycles++;
        end while (pready !== 1'b1 && cycles <= WAIT_LIMIT);
        ended = pready === 1'b1;
        rdata = prdata;
        error = pslverr;

        // Transfer edge
        @(posedge pclk);
        #(APB_DRIVE);
        penable = 1'b0;
    endtask

    // Assert both resets, move the core clock, then release the APB reset ahead of the core's
    task automatic bring_up(real offset, real rise_delay);
        int edges;

        @(negedge pclk);
        psel = 1'b0;
        penable = 1'b0;
        rst_n = 1'b0;
        presetn = 1'b0;

        // Move the core clock while the core is in reset
        clock_offset = offset;
        align_clock = 1'b1;
        wait (!align_clock);
        repeat (CORE_RESET_CYCLES + 2) @(posedge clk);
        repeat (2) @(posedge pclk);

        // Leave the APB block out of its own reset for two cycles or more before rst_n rises
        #(PCLK_PERIOD * 0.15);
        presetn = 1'b1;
        repeat (APB_RESET_CYCLES + 3) @(posedge pclk);
        #(rise_delay);
        rst_n = 1'b1;

        // Start at the first served edge, one later for the synchronizer's uncertainty, once
        // the core has left its reset
        edges = 0;
        while (edges < SERVED_EDGE || core_edges <= CORE_RESET_CYCLES) begin
            @(posedge pclk);
            edges++;
        end
        #(APB_DRIVE);
    endtask

    // One round of accesses at one phase of the core clock
    task automatic run_round(int round, real offset);
        int index;
        int gap;
        int kind;
        int cycles;
        int round_largest;
        int made;
        bit write;
        bit ended;
        logic [11:0] address;
        logic [31:0] data;
        logic [3:0] strobe;
        logic [31:0] rdata;
        logic error;
        string what;

        loop_gain = LOOP_GAIN_RESET;
        coupling = 32'd0;
        round_largest = 0;
        made = 0;
        for (int access = 0; access < accesses && !abort_run; access++) begin

            // Pick the access, the first one a read of LOOP_GAIN in the first served cycle
            if (access == 0) begin
                index = 1;
                write = 1'b0;
                gap = 0;
            end else begin
                index = $urandom_range(REGISTERS - 1);
                write = $urandom_range(99) < 40;
                gap = $urandom_range(99);
                gap = gap < 40 ? 0 : gap < 70 ? 1 : $urandom_range(6, 2);
            end
            address = addresses[index];
            data = $urandom;
            strobe = 4'($urandom);
            kind = address == ADDR_ID ? (write ? ID_WRITE : ID_READ) : (write ? CORE_WRITE : CORE_READ);
            what = $sformatf("APB %s of 0x%03h", write ? string'("write") : string'("read"), address);

            apb_access(gap, write, address, data, strobe, cycles, ended, rdata, error);

            // Access time
            made++;
            if (write)
                register_writes[index]++;
            else
                register_reads[index]++;
            kind_count[kind]++;
            kind_histogram[kind][cycles]++;
            if (cycles > kind_largest[kind]) begin
                kind_largest[kind] = cycles;
                kind_largest_round[kind] = round;
            end
            if (cycles > round_largest)
                round_largest = cycles;
            if (!ended) begin
                fail($sformatf("%s did not end within %0d access cycles, above the bound of %0d", what, WAIT_LIMIT, max_cycles));
                abort_run = 1'b1;
                break;
            end
            if (cycles > max_cycles)
                fail($sformatf("%s took %0d access cycles, above the bound of %0d", what, cycles, max_cycles));

            // Reply
            if (error !== 1'b0)
                fail($sformatf("%s ended with pslverr %b", what, error));
            else if (!write && rdata !== expected_value(address))
                fail($sformatf("%s returned 0x%08h, expected 0x%08h", what, rdata, expected_value(address)));
            if (write && address == ADDR_LOOP_GAIN)
                loop_gain = merge_bytes(loop_gain, data, strobe);
            if (write && address == ADDR_COUPLING)
                coupling = merge_bytes(coupling, data, strobe);
        end

        psel = 1'b0;
        penable = 1'b0;
        $display("round %0d: clk rises %0.3f ns after pclk, %0d accesses, largest %0d access cycles",
                 round, offset, made, round_largest);
    endtask

    // Summary and verdict
    task automatic finish_run();
        string counts;

        // Fail a run too short to reach every register both ways
        if (!abort_run)
            for (int index = 0; index < REGISTERS; index++)
                if (register_reads[index] == 0 || register_writes[index] == 0)
                    fail($sformatf("register 0x%03h had %0d reads and %0d writes, too few accesses for the check",
                                   addresses[index], register_reads[index], register_writes[index]));

        for (int kind = 0; kind < KINDS; kind++) begin
            counts = "";
            for (int cycles = 1; cycles <= WAIT_LIMIT + 1; cycles++)
                if (kind_histogram[kind][cycles] != 0)
                    counts = {counts, $sformatf(" %0d:%0d", cycles, kind_histogram[kind][cycles])};
            $display("%s: largest %0d access cycles (round %0d) in %0d accesses, cycles:count%s",
                     kind_names[kind], kind_largest[kind], kind_largest_round[kind], kind_count[kind], counts);
        end
        if (errors == 0 && !abort_run) begin
            $display("BENCH PASS");
        end else begin
            $display("run: %0d errors", errors);
            $display("BENCH FAIL %s", first_error);
        end
        $finish;
    endtask

    initial begin : abort_watch
        wait (abort_run);
        #1;
        finish_run();
    end

    // Test sequence
    initial begin : run_sequence
        real offset;
        real watchdog_ns;

        void'($value$plusargs("period_ns=%f", period_ns));
        void'($value$plusargs("max_cycles=%d", max_cycles));
        void'($value$plusargs("rounds=%d", rounds));
        void'($value$plusargs("accesses=%d", accesses));
        void'($value$plusargs("seed=%d", run_seed));
        void'($urandom(run_seed));
        list_registers();
        $display("APB rate run: clk %0.3f ns, pclk %0.1f ns, bound %0d access cycles, %0d rounds of %0d accesses, seed %0d",
                 period_ns, PCLK_PERIOD, max_cycles, rounds, accesses, run_seed);
        if (period_ns <= 0.0 || rounds < 1 || accesses < 1 || max_cycles < 1 || max_cycles > WAIT_LIMIT) begin
            fail("bad run options");
            abort_run = 1'b1;
        end

        // Allow each access four times the bound, so that only a hang reaches the watchdog
        watchdog_ns = rounds * (accesses * (4.0 * max_cycles + 10.0) + 40.0) * PCLK_PERIOD + rounds * 40.0 * period_ns;
        fork
            run_core_clock();
            begin
                #(PCLK_START);
                forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
            end
            begin
                #(watchdog_ns);
                fail($sformatf("watchdog: the run passed %0.1f us", watchdog_ns / 1000.0));
                abort_run = 1'b1;
            end
        join_none

        // Sweep the core clock's phase over one period, at a random point within each step
        for (int round = 0; round < rounds && !abort_run; round++) begin
            offset = period_ns * (round + $urandom_range(999, 1) / 1000.0) / rounds;
            bring_up(offset, $urandom_range(1950, 50) / 100.0);
            run_round(round, offset);
        end
        finish_run();
    end

endmodule
