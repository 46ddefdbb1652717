// Loop update engine

module trk_loop_engine (
    input  wire               clk,
    input  wire               rst_n,

    // Packet start
    input  wire               load,
    input  wire        [21:0] seed_delay,
    input  wire        [15:0] seed_frequency,
    input  wire        [15:0] seed_amplitude,

    // Sub-block start and the gains that it latches
    input  wire               start,
    input  wire        [3:0]  gain_delay,
    input  wire        [3:0]  gain_frequency,
    input  wire        [3:0]  gain_amplitude,
    input  wire        [15:0] coupling,

    // Last slot one cycle after its read, and the sub-block phase
    input  wire               slot_valid,
    input  wire               slot_last,
    input  wire        [23:0] theta,

    // Discriminator inputs
    input  wire signed [10:0] prompt_i,
    input  wire signed [10:0] prompt_q,
    input  wire        [20:0] power_sum,
    input  wire signed [21:0] power_difference,

    // Turnaround cycle, loop state and next position
    output reg         [4:0]  turn,
    output reg         [23:0] frequency,
    output reg         [4:0]  mu,
    output reg                position_valid,
    output reg         [22:0] position_first,
    output reg         [22:0] position_last,

    // Record fields
    output wire               record_done,
    output wire        [31:0] record_delay,
    output wire        [15:0] record_phase,
    output wire        [15:0] record_amplitude
);

    localparam [4:0] CORDIC_START = 5'd9;
    localparam [4:0] ERROR_SCALE = 5'd21;
    localparam [4:0] ERROR_SUM = 5'd22;
    localparam [4:0] LOOP_UPDATE = 5'd22;
    localparam [4:0] DELAY_UPDATE = 5'd23;
    localparam [4:0] POSITION_TURN = 5'd24;
    localparam [4:0] RECORD_TURN = 5'd25;
    localparam [4:0] TURN_END = 5'd31;
    localparam signed [24:0] DELTA_LIMIT = 25'sd131071;

    reg  signed [31:0] delay;
    reg         [15:0] amplitude;
    reg         [15:0] angle_previous;
    reg         [15:0] psi_base;
    reg                first_subblock;
    reg  signed [22:0] position_base;
    reg                position_pending;

    // Gains latched at the sub-block start
    reg         [3:0]  delay_gain;
    reg         [3:0]  frequency_gain;
    reg         [3:0]  amplitude_gain;

    // Count the turnaround from the last slot
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            turn <= 5'd0;
        end else if (load) begin
            turn <= 5'd0;
        end else if (slot_valid && slot_last) begin
            turn <= 5'd2;
        end else if (turn != 5'd0 && turn != TURN_END) begin
            turn <= turn + 5'd1;
        end
    end

    // Coupling term g = (f kappa) >>> 16, one bit of kappa a cycle from the
    // lowest. The last bit is the sign of kappa and subtracts.
    reg  signed [24:0] steer;
    reg         [15:0] coupling_bits;
    reg         [4:0]  coupling_steps;

    wire signed [24:0] steer_frequency = {frequency[23], frequency};
    wire               steer_sign_bit = (coupling_steps == 5'd1);
    wire signed [24:0] steer_addend = !coupling_bits[0] ? 25'sd0 : steer_sign_bit ? -steer_frequency : steer_frequency;
    wire signed [24:0] steer_next = steer + steer_addend;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            steer <= 25'sd0;
            coupling_bits <= 16'd0;
            coupling_steps <= 5'd0;
            delay_gain <= 4'd0;
            frequency_gain <= 4'd0;
            amplitude_gain <= 4'd0;
        end else if (start) begin
            steer <= 25'sd0;
            coupling_bits <= coupling;
            coupling_steps <= 5'd16;
            delay_gain <= gain_delay;
            frequency_gain <= gain_frequency;
            amplitude_gain <= gain_amplitude;
        end else if (coupling_steps != 5'd0) begin
            steer <= steer_next >>> 1;
            coupling_bits <= coupling_bits >> 1;
            coupling_steps <= coupling_steps - 5'd1;
        end
    end

    // Angle and magnitude of the prompt
    wire        [15:0] angle_change;
    wire signed [15:0] cordic_magnitude;

    trk_cordic u_cordic (
        .clk          (clk),
        .rst_n        (rst_n),
        .start        (turn == CORDIC_START),
        .prompt_i     (prompt_i),
        .prompt_q     (prompt_q),
        .angle_offset (angle_previous),
        .angle        (angle_change),
        .magnitude    (cordic_magnitude)
    );

    // Shift the delay error by q + kd, with q = floor(log2(l + e))
    reg  [4:0]  log_sum;
    reg  [5:0]  error_shift;
    integer     bit_index;

    always @(*) begin
        log_sum = 5'd0;
        for (bit_index = 0; bit_index < 21; bit_index = bit_index + 1) begin
            if (power_sum[bit_index]) begin
                log_sum = bit_index[4:0];
            end
        end
    end

    wire signed [32:0] error_scaled = {power_difference, 11'd0};
    wire signed [32:0] error_shifted = error_scaled >>> error_shift;
    reg  signed [24:0] delay_step;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_shift <= 6'd0;
            delay_step <= 25'sd0;
        end else begin
            if (turn == ERROR_SCALE) begin
                error_shift <= {1'b0, log_sum} + {2'd0, delay_gain};
            end
            if (turn == ERROR_SUM) begin
                delay_step <= error_shifted[24:0] + steer;
            end
        end
    end

    // Limit the delay step to just under 32 samples
    wire signed [24:0] delay_step_limited = (delay_step > DELTA_LIMIT) ? DELTA_LIMIT :
                                            (delay_step < -DELTA_LIMIT) ? -DELTA_LIMIT : delay_step;

    // Frequency, phase and amplitude from the CORDIC result
    wire signed [16:0] angle_double = {angle_change, 1'b0};
    wire signed [16:0] frequency_step = angle_double >>> frequency_gain;
    wire signed [12:0] magnitude_scaled = cordic_magnitude[15:3];
    wire signed [17:0] amplitude_error = {{5{magnitude_scaled[12]}}, magnitude_scaled} - {2'b00, amplitude};
    wire signed [17:0] amplitude_step = amplitude_error >>> amplitude_gain;

    // First and last sample of the next sub-block, P - 2 and P + 129,
    // with P = 128 n + (d >>> 12)
    wire signed [22:0] delay_samples = {{3{delay[31]}}, delay[31:12]};
    wire signed [22:0] first_sample = position_base + delay_samples;
    wire signed [22:0] last_sample = position_base + delay_samples + 23'sd131;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delay <= 32'sd0;
            frequency <= 24'd0;
            amplitude <= 16'd0;
            angle_previous <= 16'd0;
            psi_base <= 16'd0;
            first_subblock <= 1'b0;
            position_base <= 23'sd0;
            position_pending <= 1'b0;
            position_valid <= 1'b0;
            position_first <= 23'd0;
            position_last <= 23'd0;
            mu <= 5'd0;
        end else if (load) begin
            delay <= {10'd0, seed_delay};
            frequency <= {{8{seed_frequency[15]}}, seed_frequency};
            amplitude <= seed_amplitude;
            angle_previous <= 16'd0;
            first_subblock <= 1'b1;
            position_base <= -23'sd2;
            position_pending <= 1'b1;
            position_valid <= 1'b0;
        end else begin
            if (start) begin
                psi_base <= theta[23:8];
                position_valid <= 1'b0;
            end
            if (turn == DELAY_UPDATE) begin
                delay <= delay + {{7{delay_step_limited[24]}}, delay_step_limited};
            end
            if (turn == LOOP_UPDATE) begin
                if (!first_subblock) begin
                    frequency <= frequency + {{7{frequency_step[16]}}, frequency_step};
                end
                angle_previous <= angle_change + angle_previous;
                amplitude <= amplitude + amplitude_step[15:0];
                first_subblock <= 1'b0;
            end
            position_pending <= 1'b0;
            if (position_pending || turn == POSITION_TURN) begin
                position_first <= first_sample;
                position_last <= last_sample;
                mu <= delay[11:7];
                position_base <= position_base + 23'sd128;
                position_valid <= 1'b1;
            end
        end
    end

    // Record the loop state, and the carrier phase psi = (theta >>> 8) + phi
    assign record_done = (turn == RECORD_TURN);
    assign record_delay = delay;
    assign record_phase = psi_base + angle_previous;
    assign record_amplitude = amplitude;

endmodule
