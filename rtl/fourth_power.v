// Fourth power of a complex sample, z^4 renormalized to 16 bits
//
// The sample is squared twice in Q15, the first time scaled up by 2^gain so that weak
// signals keep their resolution. Each squaring forms re = (i + q)(i - q) and im = 2iq over
// three register stages: partial products, products, then rounding and saturation.
module fourth_power (
    input  wire               clk,
    input  wire signed [15:0] in_i,
    input  wire signed [15:0] in_q,
    input  wire        [3:0]  gain,
    output reg  signed [15:0] out_i,
    output reg  signed [15:0] out_q
);

    // first squaring, partial products
    wire signed [16:0] in_sum = in_i + in_q;
    wire signed [16:0] in_diff = in_i - in_q;

    reg signed [25:0] first_re_low;
    reg signed [25:0] first_re_high;
    reg signed [24:0] first_im_low;
    reg signed [24:0] first_im_high;

    always @(posedge clk) begin
        first_re_low <= in_sum * $signed({1'b0, in_diff[7:0]});
        first_re_high <= in_sum * $signed(in_diff[16:8]);
        first_im_low <= in_i * $signed({1'b0, in_q[7:0]});
        first_im_high <= in_i * $signed(in_q[15:8]);
    end

    // first squaring, products
    reg signed [32:0] first_re;
    reg signed [32:0] first_im;

    always @(posedge clk) begin
        first_re <= (first_re_high <<< 8) + first_re_low;
        first_im <= ((first_im_high <<< 8) + first_im_low) <<< 1;
    end

    // Rounding with a variable shift: the doubled value is shifted by 15 - gain, then one is
    // added and the last bit dropped, which adds half an output LSB before the shift.
    wire [3:0] shift = 4'd15 - gain;
    wire signed [33:0] doubled_re = {first_re, 1'b0};
    wire signed [33:0] doubled_im = {first_im, 1'b0};
    wire signed [33:0] shifted_re = doubled_re >>> shift;
    wire signed [33:0] shifted_im = doubled_im >>> shift;
    wire signed [33:0] rounded_re = (shifted_re + 34'sd1) >>> 1;
    wire signed [33:0] rounded_im = (shifted_im + 34'sd1) >>> 1;

    reg signed [15:0] square_re;
    reg signed [15:0] square_im;

    always @(posedge clk) begin
        square_re <= saturate(rounded_re);
        square_im <= saturate(rounded_im);
    end

    // second squaring, partial products
    wire signed [16:0] square_sum = square_re + square_im;
    wire signed [16:0] square_diff = square_re - square_im;

    reg signed [25:0] second_re_low;
    reg signed [25:0] second_re_high;
    reg signed [24:0] second_im_low;
    reg signed [24:0] second_im_high;

    always @(posedge clk) begin
        second_re_low <= square_sum * $signed({1'b0, square_diff[7:0]});
        second_re_high <= square_sum * $signed(square_diff[16:8]);
        second_im_low <= square_re * $signed({1'b0, square_im[7:0]});
        second_im_high <= square_re * $signed(square_im[15:8]);
    end

    // second squaring, products with the rounding constant
    reg signed [33:0] second_re;
    reg signed [33:0] second_im;

    always @(posedge clk) begin
        second_re <= (second_re_high <<< 8) + second_re_low + 34'sd16384;
        second_im <= (((second_im_high <<< 8) + second_im_low) <<< 1) + 34'sd16384;
    end

    always @(posedge clk) begin
        out_i <= saturate(second_re >>> 15);
        out_q <= saturate(second_im >>> 15);
    end

    function signed [15:0] saturate;
        input signed [33:0] value;
        begin
            if (value > 34'sd32767)
                saturate = 16'sh7fff;
            else if (value < -34'sd32768)
                saturate = 16'sh8000;
            else
                saturate = value[15:0];
        end
    endfunction

endmodule
