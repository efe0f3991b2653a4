// Frequency and phase discriminators of the tracking loop
//
// Cycle 1 forms the partial products of the cross and dot products of this dump and the
// previous one, the QPSK Costas error and the symbol magnitude. Cycle 2 sums the products and
// scales the lock and slip thresholds by the magnitude. Cycle 3 picks the FLL error from the
// quadrant of the dot and cross products, limits both errors to 16 bits and applies the PLL
// enable. Cycle 2 also averages the magnitude over blocks of 64 symbols for DUMP_LEVEL.

module loop_discriminator (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               step,
    input  wire               clear,
    input  wire               handoff,
    input  wire               in_valid,
    input  wire signed [15:0] symbol_i,
    input  wire signed [15:0] symbol_q,
    input  wire [15:0]        lock_threshold,
    input  wire [15:0]        slip_threshold,
    input  wire               pll_enable,
    input  wire [15:0]        pll_from,
    output reg                out_valid,
    output reg  signed [15:0] fll_error,
    output reg  signed [15:0] pll_error,
    output reg                pll_on,
    output reg  signed [17:0] costas,
    output reg  [33:0]        lock_limit,
    output reg  [33:0]        slip_limit,
    output reg  [16:0]        dump_level,
    output wire               busy
);

    localparam signed [16:0] LIMIT17 = 17'sd32767;
    localparam signed [17:0] LIMIT18 = 18'sd32767;

    // Previous dump
    reg               previous_valid;
    reg signed [15:0] previous_i;
    reg signed [15:0] previous_q;

    // Cycle 1
    reg               c1_valid;
    reg signed [23:0] cross_a_high;
    reg signed [24:0] cross_a_low;
    reg signed [23:0] cross_b_high;
    reg signed [24:0] cross_b_low;
    reg signed [23:0] dot_a_high;
    reg signed [24:0] dot_a_low;
    reg signed [23:0] dot_b_high;
    reg signed [24:0] dot_b_low;
    reg signed [17:0] c1_costas;
    reg [16:0]        c1_magnitude;
    reg               c1_fll_ok;

    // Cycle 2
    reg               c2_valid;
    reg signed [31:0] cross_product;
    reg signed [31:0] dot_product;
    reg [24:0]        lock_high;
    reg [24:0]        lock_low;
    reg [24:0]        slip_high;
    reg [24:0]        slip_low;
    reg signed [17:0] c2_costas;
    reg               c2_fll_ok;
    reg [15:0]        update_count;
    reg               pll_reached;
    reg [22:0]        level_sum;

    // Cycle 1 operands
    wire signed [7:0]  symbol_i_high = symbol_i[15:8];
    wire signed [8:0]  symbol_i_low = {1'b0, symbol_i[7:0]};
    wire signed [7:0]  symbol_q_high = symbol_q[15:8];
    wire signed [8:0]  symbol_q_low = {1'b0, symbol_q[7:0]};
    wire signed [7:0]  previous_q_high = previous_q[15:8];
    wire signed [8:0]  previous_q_low = {1'b0, previous_q[7:0]};
    wire signed [16:0] wide_i = {symbol_i[15], symbol_i};
    wire signed [16:0] wide_q = {symbol_q[15], symbol_q};
    wire signed [16:0] costas_a = symbol_i[15] ? -wide_q : wide_q;
    wire signed [16:0] costas_b = symbol_q[15] ? -wide_i : wide_i;
    wire [16:0]        magnitude_i = symbol_i[15] ? -wide_i : wide_i;
    wire [16:0]        magnitude_q = symbol_q[15] ? -wide_q : wide_q;

    // Cycle 2 operands
    wire signed [31:0] cross_a = {cross_a_high, 8'd0} + {{7{cross_a_low[24]}}, cross_a_low};
    wire signed [31:0] cross_b = {cross_b_high, 8'd0} + {{7{cross_b_low[24]}}, cross_b_low};
    wire signed [31:0] dot_a = {dot_a_high, 8'd0} + {{7{dot_a_low[24]}}, dot_a_low};
    wire signed [31:0] dot_b = {dot_b_high, 8'd0} + {{7{dot_b_low[24]}}, dot_b_low};
    wire [8:0]         lock_threshold_high = {1'b0, lock_threshold[15:8]};
    wire [8:0]         lock_threshold_low = {1'b0, lock_threshold[7:0]};
    wire [8:0]         slip_threshold_high = {1'b0, slip_threshold[15:8]};
    wire [8:0]         slip_threshold_low = {1'b0, slip_threshold[7:0]};
    wire               pll_now = pll_enable && (pll_reached || update_count == pll_from);
    wire               block_first = update_count[5:0] == 6'd0;
    wire               block_last = update_count[5:0] == 6'd63;
    wire [22:0]        level_total = (block_first ? 23'd0 : level_sum) + {6'd0, c1_magnitude};

    // Cycle 3 operands. |dot| >= |cross| is decided from the signs of dot - cross and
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
    wire signed [16:0] selected_scaled = selected[31:15];

    assign busy = c1_valid || c2_valid || out_valid;

    // Cycle 1
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            c1_valid <= 1'b0;
            previous_valid <= 1'b0;
        end else if (clear) begin
            c1_valid <= 1'b0;
            previous_valid <= 1'b0;
        end else if (step) begin
            c1_valid <= in_valid;
            if (handoff)
                previous_valid <= 1'b0;
            else if (in_valid)
                previous_valid <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (step && in_valid) begin
            previous_i <= symbol_i;
            previous_q <= symbol_q;
            cross_a_high <= previous_i * symbol_q_high;
            cross_a_low <= previous_i * symbol_q_low;
            cross_b_high <= symbol_i * previous_q_high;
            cross_b_low <= symbol_i * previous_q_low;
            dot_a_high <= previous_i * symbol_i_high;
            dot_a_low <= previous_i * symbol_i_low;
            dot_b_high <= previous_q * symbol_q_high;
            dot_b_low <= previous_q * symbol_q_low;
            c1_costas <= costas_a - costas_b;
            c1_magnitude <= magnitude_i + magnitude_q;
            c1_fll_ok <= previous_valid;
        end
    end

    // Cycle 2
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            c2_valid <= 1'b0;
            pll_reached <= 1'b0;
            update_count <= 16'd0;
            dump_level <= 17'd0;
        end else if (clear) begin
            c2_valid <= 1'b0;
            pll_reached <= 1'b0;
            update_count <= 16'd0;
        end else if (step) begin
            c2_valid <= c1_valid;
            if (handoff) begin
                pll_reached <= 1'b0;
                update_count <= 16'd0;
                dump_level <= 17'd0;
            end else begin
                if (c2_valid) begin
                    pll_reached <= pll_reached || update_count == pll_from;
                    update_count <= update_count + 16'd1;
                end
                if (c1_valid && block_last)
                    dump_level <= level_total[22:6];
            end
        end
    end

    always @(posedge clk) begin
        if (step && c1_valid) begin
            cross_product <= cross_a - cross_b;
            dot_product <= dot_a + dot_b;
            lock_high <= c1_magnitude * lock_threshold_high;
            lock_low <= c1_magnitude * lock_threshold_low;
            slip_high <= c1_magnitude * slip_threshold_high;
            slip_low <= c1_magnitude * slip_threshold_low;
            c2_costas <= c1_costas;
            c2_fll_ok <= c1_fll_ok;
            level_sum <= level_total;
        end
    end

    // Cycle 3
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            out_valid <= 1'b0;
        else if (clear)
            out_valid <= 1'b0;
        else if (step)
            out_valid <= c2_valid;
    end

    always @(posedge clk) begin
        if (step && c2_valid) begin
            if (!c2_fll_ok)
                fll_error <= 16'sd0;
            else if (selected_scaled > LIMIT17)
                fll_error <= 16'sd32767;
            else if (selected_scaled < -LIMIT17)
                fll_error <= -16'sd32767;
            else
                fll_error <= selected_scaled[15:0];

            if (!pll_now)
                pll_error <= 16'sd0;
            else if (c2_costas > LIMIT18)
                pll_error <= 16'sd32767;
            else if (c2_costas < -LIMIT18)
                pll_error <= -16'sd32767;
            else
                pll_error <= c2_costas[15:0];

            pll_on <= pll_now;
            costas <= c2_costas;
            lock_limit <= {1'b0, lock_high, 8'd0} + {9'd0, lock_low};
            slip_limit <= {1'b0, slip_high, 8'd0} + {9'd0, slip_low};
        end
    end

endmodule
