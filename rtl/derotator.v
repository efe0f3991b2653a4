// Complex derotation of the sample stream by the NCO phase
//
// The sample waits two steps for its sine and cosine, then each 16 x 16 product is formed from
// two partial products (high byte signed, low byte unsigned), summed with the rounding constant
// in the next step, and shifted and saturated in the last. Every register advances on step only.

module derotator (
    input  wire               clk,
    input  wire               step,
    input  wire signed [15:0] sample_i,
    input  wire signed [15:0] sample_q,
    input  wire signed [15:0] sine,
    input  wire signed [15:0] cosine,
    output reg  signed [15:0] rot_i,
    output reg  signed [15:0] rot_q
);

    localparam signed [32:0] HALF = 33'sd16384;
    localparam signed [17:0] LIMIT = 18'sd32767;

    reg signed [15:0] delay_i;
    reg signed [15:0] delay_q;
    reg signed [15:0] aligned_i;
    reg signed [15:0] aligned_q;

    reg signed [23:0] i_cos_high;
    reg signed [24:0] i_cos_low;
    reg signed [23:0] q_sin_high;
    reg signed [24:0] q_sin_low;
    reg signed [23:0] q_cos_high;
    reg signed [24:0] q_cos_low;
    reg signed [23:0] i_sin_high;
    reg signed [24:0] i_sin_low;

    reg signed [17:0] real_sum;
    reg signed [17:0] imag_sum;

    wire signed [7:0] cos_high = cosine[15:8];
    wire signed [8:0] cos_low = {1'b0, cosine[7:0]};
    wire signed [7:0] sin_high = sine[15:8];
    wire signed [8:0] sin_low = {1'b0, sine[7:0]};

    wire signed [32:0] i_cos = {{1{i_cos_high[23]}}, i_cos_high, 8'd0} + {{8{i_cos_low[24]}}, i_cos_low};
    wire signed [32:0] q_sin = {{1{q_sin_high[23]}}, q_sin_high, 8'd0} + {{8{q_sin_low[24]}}, q_sin_low};
    wire signed [32:0] q_cos = {{1{q_cos_high[23]}}, q_cos_high, 8'd0} + {{8{q_cos_low[24]}}, q_cos_low};
    wire signed [32:0] i_sin = {{1{i_sin_high[23]}}, i_sin_high, 8'd0} + {{8{i_sin_low[24]}}, i_sin_low};

    wire signed [32:0] real_full = i_cos + q_sin + HALF;
    wire signed [32:0] imag_full = q_cos - i_sin + HALF;

    // Align sample with ROM output
    always @(posedge clk) begin
        if (step) begin
            delay_i <= sample_i;
            delay_q <= sample_q;
            aligned_i <= delay_i;
            aligned_q <= delay_q;
        end
    end

    // Partial products
    always @(posedge clk) begin
        if (step) begin
            i_cos_high <= aligned_i * cos_high;
            i_cos_low <= aligned_i * cos_low;
            q_sin_high <= aligned_q * sin_high;
            q_sin_low <= aligned_q * sin_low;
            q_cos_high <= aligned_q * cos_high;
            q_cos_low <= aligned_q * cos_low;
            i_sin_high <= aligned_i * sin_high;
            i_sin_low <= aligned_i * sin_low;
        end
    end

    // Rounded sums
    always @(posedge clk) begin
        if (step) begin
            real_sum <= real_full[32:15];
            imag_sum <= imag_full[32:15];
        end
    end

    // Shift and saturate
    always @(posedge clk) begin
        if (step) begin
            if (real_sum > LIMIT)
                rot_i <= 16'sd32767;
            else if (real_sum < -LIMIT)
                rot_i <= -16'sd32767;
            else
                rot_i <= real_sum[15:0];

            if (imag_sum > LIMIT)
                rot_q <= 16'sd32767;
            else if (imag_sum < -LIMIT)
                rot_q <= -16'sd32767;
            else
                rot_q <= imag_sum[15:0];
        end
    end

endmodule
