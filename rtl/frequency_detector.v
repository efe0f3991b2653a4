// Frequency detector of the tracking loop
//
// Each derotated sample is compared with the one LAG samples earlier. Both lie inside one
// symbol each, so the symbol change between them is a multiple of 90 degrees, and folding the
// cross product by the quadrant of the dot product removes it exactly, at any symbol phase
// against the dumps. The folded terms are summed over the samples of each dump, and the sum of a
// dump is complete in loop cycle 2 of its update.

module frequency_detector #(
    parameter LAG = 8
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               step,
    input  wire               clear,
    input  wire               handoff,
    input  wire               in_valid,
    input  wire               in_first,
    input  wire signed [15:0] sample_i,
    input  wire signed [15:0] sample_q,
    output reg  signed [39:0] sum
);

    // Earlier samples, newest first
    reg signed [15:0] lag_i [0:LAG-1];
    reg signed [15:0] lag_q [0:LAG-1];

    // f1
    reg               f1_valid;
    reg               f1_first;
    reg signed [23:0] cross_a_high;
    reg signed [24:0] cross_a_low;
    reg signed [23:0] cross_b_high;
    reg signed [24:0] cross_b_low;
    reg signed [23:0] dot_a_high;
    reg signed [24:0] dot_a_low;
    reg signed [23:0] dot_b_high;
    reg signed [24:0] dot_b_low;

    // f2
    reg               f2_valid;
    reg               f2_first;
    reg signed [31:0] cross_product;
    reg signed [31:0] dot_product;

    // f3
    reg               f3_valid;
    reg               f3_first;
    reg signed [23:0] term;

    integer index;

    // f1 operands
    wire signed [15:0] early_i = lag_i[LAG-1];
    wire signed [15:0] early_q = lag_q[LAG-1];
    wire signed [7:0]  sample_i_high = sample_i[15:8];
    wire signed [8:0]  sample_i_low = {1'b0, sample_i[7:0]};
    wire signed [7:0]  sample_q_high = sample_q[15:8];
    wire signed [8:0]  sample_q_low = {1'b0, sample_q[7:0]};
    wire signed [7:0]  early_q_high = early_q[15:8];
    wire signed [8:0]  early_q_low = {1'b0, early_q[7:0]};

    // f2 operands
    wire signed [31:0] cross_a = {cross_a_high, 8'd0} + {{7{cross_a_low[24]}}, cross_a_low};
    wire signed [31:0] cross_b = {cross_b_high, 8'd0} + {{7{cross_b_low[24]}}, cross_b_low};
    wire signed [31:0] dot_a = {dot_a_high, 8'd0} + {{7{dot_a_low[24]}}, dot_a_low};
    wire signed [31:0] dot_b = {dot_b_high, 8'd0} + {{7{dot_b_low[24]}}, dot_b_low};

    // f3 operands. |dot| >= |cross| is decided from the signs of dot - cross and
    // dot + cross, which avoids a magnitude stage in front of the comparison.
    wire signed [31:0] cross_negated = -cross_product;
    wire signed [31:0] dot_negated = -dot_product;
    wire signed [32:0] difference = {dot_product[31], dot_product} - {cross_product[31], cross_product};
    wire signed [32:0] total = {dot_product[31], dot_product} + {cross_product[31], cross_product};
    wire               difference_positive = !difference[32] && difference != 33'd0;
    wire               total_positive = !total[32] && total != 33'd0;
    wire               dot_larger = dot_product[31] ? (cross_product[31] ? !difference_positive : !total_positive)
                                                    : (cross_product[31] ? !total[32] : !difference[32]);
    wire signed [31:0] selected = dot_larger ? (dot_product[31] ? cross_negated : cross_product)
                                             : (cross_product[31] ? dot_product : dot_negated);

    // Valid chain, cleared with the sample pipeline
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            f1_valid <= 1'b0;
            f2_valid <= 1'b0;
            f3_valid <= 1'b0;
        end else if (clear) begin
            f1_valid <= 1'b0;
            f2_valid <= 1'b0;
            f3_valid <= 1'b0;
        end else if (step) begin
            if (handoff) begin
                f1_valid <= 1'b0;
                f2_valid <= 1'b0;
                f3_valid <= 1'b0;
            end else begin
                f1_valid <= in_valid;
                f2_valid <= f1_valid;
                f3_valid <= f2_valid;
            end
        end
    end

    // f1 products with the sample LAG earlier
    always @(posedge clk) begin
        if (step && in_valid) begin
            lag_i[0] <= sample_i;
            lag_q[0] <= sample_q;
            for (index = 1; index < LAG; index = index + 1) begin
                lag_i[index] <= lag_i[index-1];
                lag_q[index] <= lag_q[index-1];
            end
            cross_a_high <= early_i * sample_q_high;
            cross_a_low <= early_i * sample_q_low;
            cross_b_high <= sample_i * early_q_high;
            cross_b_low <= sample_i * early_q_low;
            dot_a_high <= early_i * sample_i_high;
            dot_a_low <= early_i * sample_i_low;
            dot_b_high <= early_q * sample_q_high;
            dot_b_low <= early_q * sample_q_low;
            f1_first <= in_first;
        end
    end

    // f2 sums
    always @(posedge clk) begin
        if (step && f1_valid) begin
            cross_product <= cross_a - cross_b;
            dot_product <= dot_a + dot_b;
            f2_first <= f1_first;
        end
    end

    // f3 fold
    always @(posedge clk) begin
        if (step && f2_valid) begin
            term <= selected[31:8];
            f3_first <= f2_first;
        end
    end

    // f4 sum over the dump
    always @(posedge clk) begin
        if (step && f3_valid) begin
            if (f3_first)
                sum <= {{16{term[23]}}, term};
            else
                sum <= sum + {{16{term[23]}}, term};
        end
    end

endmodule
