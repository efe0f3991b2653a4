// Loop filter of the second-order FLL aiding the third-order PLL, with the NCO frequency and rate
//
// Cycles 4 and 5 multiply the two errors by the five gains and round the sums to the three
// integrator steps. Cycle 6 adds the acceleration step to the rate word, cycle 7 adds the velocity
// step to form the frequency step, both saturating at the signed 32-bit limits, cycle 8 holds the
// phase correction, and cycle 9 loads all three into the NCO. Between loads the frequency
// register advances by the rate word on every sample. The Doppler limits are kept here too,
// next to the frequency register that the second revision clamps to them.

module loop_filter (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               step,
    input  wire               clear,
    input  wire               handoff,
    input  wire [31:0]        handoff_freq,
    input  wire [31:0]        handoff_rate,
    input  wire               in_valid,
    input  wire signed [15:0] fll_error,
    input  wire signed [15:0] pll_error,
    input  wire signed [15:0] fll_gain_acc,
    input  wire signed [15:0] fll_gain_vel,
    input  wire signed [15:0] pll_gain_acc,
    input  wire signed [15:0] pll_gain_vel,
    input  wire signed [15:0] pll_gain_phase,
    input  wire               doppler_low_write,
    input  wire               doppler_high_write,
    input  wire [15:0]        doppler_data,
    output reg  [15:0]        doppler_low,
    output reg  [15:0]        doppler_high,
    output reg  [31:0]        freq,
    output reg  [31:0]        rate,
    output reg  [31:0]        correction,
    output wire               busy
);

    localparam signed [32:0] ACC_HALF = 33'sd2048;
    localparam signed [32:0] VEL_HALF = 33'sd8;
    localparam signed [31:0] PHASE_HALF = 32'sd8;
    localparam [15:0] RESET_DOPPLER_LOW = 16'h8000;
    localparam [15:0] RESET_DOPPLER_HIGH = 16'h7FFF;

    function [31:0] limit32;
        input [32:0] value;
        begin
            if (value[32] == value[31])
                limit32 = value[31:0];
            else if (value[32])
                limit32 = 32'h8000_0000;
            else
                limit32 = 32'h7FFF_FFFF;
        end
    endfunction

    // Cycle 4
    reg               c4_valid;
    reg signed [23:0] fll_acc_high;
    reg signed [24:0] fll_acc_low;
    reg signed [23:0] fll_vel_high;
    reg signed [24:0] fll_vel_low;
    reg signed [23:0] pll_acc_high;
    reg signed [24:0] pll_acc_low;
    reg signed [23:0] pll_vel_high;
    reg signed [24:0] pll_vel_low;
    reg signed [23:0] pll_phase_high;
    reg signed [24:0] pll_phase_low;

    // Cycle 5
    reg               c5_valid;
    reg signed [20:0] c5_acc_step;
    reg signed [28:0] c5_vel_step;
    reg signed [27:0] c5_phase_step;

    // Cycle 6
    reg               c6_valid;
    reg [31:0]        c6_rate_next;
    reg signed [28:0] c6_vel_step;
    reg signed [27:0] c6_phase_step;

    // Cycle 7
    reg               c7_valid;
    reg [31:0]        c7_rate_next;
    reg [31:0]        c7_freq_step;
    reg signed [27:0] c7_phase_step;

    // Cycle 8
    reg               c8_valid;
    reg [31:0]        c8_rate_next;
    reg [31:0]        c8_freq_step;
    reg [31:0]        c8_correction;

    // Local copies of the handoff words and gains
    // The handoff words and the gains come from registers about 2 mm away and
    // are steady long before they are used, so they are registered here to keep
    // the wire out of the paths into the frequency register and the multipliers.
    reg        [31:0] handoff_sum;
    reg        [31:0] handoff_rate_local;
    reg signed [15:0] fll_gain_acc_local;
    reg signed [15:0] fll_gain_vel_local;
    reg signed [15:0] pll_gain_acc_local;
    reg signed [15:0] pll_gain_vel_local;
    reg signed [15:0] pll_gain_phase_local;

    always @(posedge clk) begin
        handoff_sum <= handoff_freq + handoff_rate;
        handoff_rate_local <= handoff_rate;
        fll_gain_acc_local <= fll_gain_acc;
        fll_gain_vel_local <= fll_gain_vel;
        pll_gain_acc_local <= pll_gain_acc;
        pll_gain_vel_local <= pll_gain_vel;
        pll_gain_phase_local <= pll_gain_phase;
    end

    // Gain operands
    wire signed [7:0] fll_gain_acc_high = fll_gain_acc_local[15:8];
    wire signed [8:0] fll_gain_acc_low = {1'b0, fll_gain_acc_local[7:0]};
    wire signed [7:0] fll_gain_vel_high = fll_gain_vel_local[15:8];
    wire signed [8:0] fll_gain_vel_low = {1'b0, fll_gain_vel_local[7:0]};
    wire signed [7:0] pll_gain_acc_high = pll_gain_acc_local[15:8];
    wire signed [8:0] pll_gain_acc_low = {1'b0, pll_gain_acc_local[7:0]};
    wire signed [7:0] pll_gain_vel_high = pll_gain_vel_local[15:8];
    wire signed [8:0] pll_gain_vel_low = {1'b0, pll_gain_vel_local[7:0]};
    wire signed [7:0] pll_gain_phase_high = pll_gain_phase_local[15:8];
    wire signed [8:0] pll_gain_phase_low = {1'b0, pll_gain_phase_local[7:0]};

    // Full products
    wire signed [32:0] fll_acc = {{1{fll_acc_high[23]}}, fll_acc_high, 8'd0} + {{8{fll_acc_low[24]}}, fll_acc_low};
    wire signed [32:0] fll_vel = {{1{fll_vel_high[23]}}, fll_vel_high, 8'd0} + {{8{fll_vel_low[24]}}, fll_vel_low};
    wire signed [32:0] pll_acc = {{1{pll_acc_high[23]}}, pll_acc_high, 8'd0} + {{8{pll_acc_low[24]}}, pll_acc_low};
    wire signed [32:0] pll_vel = {{1{pll_vel_high[23]}}, pll_vel_high, 8'd0} + {{8{pll_vel_low[24]}}, pll_vel_low};
    wire signed [31:0] pll_phase = {pll_phase_high, 8'd0} + {{7{pll_phase_low[24]}}, pll_phase_low};

    // Rounded sums
    wire signed [32:0] acc_sum = fll_acc + pll_acc + ACC_HALF;
    wire signed [32:0] vel_sum = fll_vel + pll_vel + VEL_HALF;
    wire signed [31:0] phase_sum = pll_phase + PHASE_HALF;

    // Integrator sums, one bit wider than the words
    wire [32:0] rate_sum = {rate[31], rate} + {{12{c5_acc_step[20]}}, c5_acc_step};
    wire [32:0] step_sum = {c6_rate_next[31], c6_rate_next} + {{4{c6_vel_step[28]}}, c6_vel_step};

    // Frequency register writers
    wire [31:0] freq_advanced = freq + rate;
    wire [31:0] freq_loaded = freq + c8_freq_step;
    wire [31:0] freq_next = handoff ? handoff_sum : (c8_valid ? freq_loaded : freq_advanced);

    assign busy = c4_valid || c5_valid || c6_valid || c7_valid || c8_valid;

    // Valid chain
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            c4_valid <= 1'b0;
            c5_valid <= 1'b0;
            c6_valid <= 1'b0;
            c7_valid <= 1'b0;
            c8_valid <= 1'b0;
        end else if (clear) begin
            c4_valid <= 1'b0;
            c5_valid <= 1'b0;
            c6_valid <= 1'b0;
            c7_valid <= 1'b0;
            c8_valid <= 1'b0;
        end else if (step) begin
            c4_valid <= in_valid;
            c5_valid <= c4_valid;
            c6_valid <= c5_valid;
            c7_valid <= c6_valid;
            c8_valid <= c7_valid;
        end
    end

    // Cycle 4: gain partial products
    always @(posedge clk) begin
        if (step && in_valid) begin
            fll_acc_high <= fll_error * fll_gain_acc_high;
            fll_acc_low <= fll_error * fll_gain_acc_low;
            fll_vel_high <= fll_error * fll_gain_vel_high;
            fll_vel_low <= fll_error * fll_gain_vel_low;
            pll_acc_high <= pll_error * pll_gain_acc_high;
            pll_acc_low <= pll_error * pll_gain_acc_low;
            pll_vel_high <= pll_error * pll_gain_vel_high;
            pll_vel_low <= pll_error * pll_gain_vel_low;
            pll_phase_high <= pll_error * pll_gain_phase_high;
            pll_phase_low <= pll_error * pll_gain_phase_low;
        end
    end

    // Cycle 5: gain sums, rounded to the integrator steps
    always @(posedge clk) begin
        if (step && c4_valid) begin
            c5_acc_step <= acc_sum[32:12];
            c5_vel_step <= vel_sum[32:4];
            c5_phase_step <= phase_sum[31:4];
        end
    end

    // Cycle 6: acceleration into the rate word
    always @(posedge clk) begin
        if (step && c5_valid) begin
            c6_rate_next <= limit32(rate_sum);
            c6_vel_step <= c5_vel_step;
            c6_phase_step <= c5_phase_step;
        end
    end

    // Cycle 7: velocity into the frequency step
    always @(posedge clk) begin
        if (step && c6_valid) begin
            c7_rate_next <= c6_rate_next;
            c7_freq_step <= limit32(step_sum);
            c7_phase_step <= c6_phase_step;
        end
    end

    // Cycle 8: phase correction
    always @(posedge clk) begin
        if (step && c7_valid) begin
            c8_rate_next <= c7_rate_next;
            c8_freq_step <= c7_freq_step;
            c8_correction <= {{4{c7_phase_step[27]}}, c7_phase_step};
        end
    end

    // Cycle 9: NCO frequency, rate and correction
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            freq <= 32'd0;
            rate <= 32'd0;
            correction <= 32'd0;
        end else if (step) begin
            freq <= freq_next;
            if (handoff) begin
                rate <= handoff_rate_local;
                correction <= 32'd0;
            end else if (c8_valid) begin
                rate <= c8_rate_next;
                correction <= c8_correction;
            end
        end
    end

    // Doppler limits, bits 31:16 of DOPPLER_LOW and DOPPLER_HIGH
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            doppler_low <= RESET_DOPPLER_LOW;
            doppler_high <= RESET_DOPPLER_HIGH;
        end else begin
            if (doppler_low_write)
                doppler_low <= doppler_data;
            if (doppler_high_write)
                doppler_high <= doppler_data;
        end
    end

endmodule
