// Integrate-and-dump of the derotated samples
//
// The sums restart on the first sample of each dump. One step after the last sample the dump
// register takes the sum, rounded to the symbol shift and saturated to 16 bits.

module integrate_dump (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               step,
    input  wire [4:0]         shift,
    input  wire               in_valid,
    input  wire               in_first,
    input  wire signed [15:0] rot_i,
    input  wire signed [15:0] rot_q,
    input  wire               sum_ready,
    output reg  signed [15:0] symbol_i,
    output reg  signed [15:0] symbol_q
);

    localparam signed [32:0] LIMIT = 33'sd32767;

    reg signed [31:0] sum_i;
    reg signed [31:0] sum_q;

    wire [31:0]        rounding = (shift == 5'd0) ? 32'd0 : (32'd1 << (shift - 5'd1));
    wire signed [32:0] rounded_i = {sum_i[31], sum_i} + $signed({1'b0, rounding});
    wire signed [32:0] rounded_q = {sum_q[31], sum_q} + $signed({1'b0, rounding});
    wire signed [32:0] scaled_i = rounded_i >>> shift;
    wire signed [32:0] scaled_q = rounded_q >>> shift;

    // Accumulate
    always @(posedge clk) begin
        if (step && in_valid) begin
            if (in_first) begin
                sum_i <= {{16{rot_i[15]}}, rot_i};
                sum_q <= {{16{rot_q[15]}}, rot_q};
            end else begin
                sum_i <= sum_i + {{16{rot_i[15]}}, rot_i};
                sum_q <= sum_q + {{16{rot_q[15]}}, rot_q};
            end
        end
    end

    // Dump register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            symbol_i <= 16'sd0;
            symbol_q <= 16'sd0;
        end else if (step && sum_ready) begin
            if (scaled_i > LIMIT)
                symbol_i <= 16'sd32767;
            else if (scaled_i < -LIMIT)
                symbol_i <= -16'sd32767;
            else
                symbol_i <= scaled_i[15:0];

            if (scaled_q > LIMIT)
                symbol_q <= 16'sd32767;
            else if (scaled_q < -LIMIT)
                symbol_q <= -16'sd32767;
            else
                symbol_q <= scaled_q[15:0];
        end
    end

endmodule
