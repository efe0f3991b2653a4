// Loop errors of the tracking loop
//
// Cycle 1 forms the QPSK Costas error and the symbol magnitude. Cycle 2 scales the lock and
// slip thresholds by the magnitude and averages the magnitude over blocks of 64 symbols for
// DUMP_LEVEL. Cycle 3 scales the frequency detector's sum of the dump to the FLL error, two
// bits further once the PLL is on, limits both errors to 16 bits and applies the PLL enable.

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
    input  wire signed [39:0] fll_sum,
    input  wire [4:0]         fll_shift,
    input  wire               pll_enable,
    input  wire [16:0]        pll_from,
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

    localparam signed [17:0] LIMIT18 = 18'sd32767;
    localparam signed [39:0] LIMIT40 = 40'sd32767;

    // A dump before this one since the handoff
    reg               previous_valid;

    // Cycle 1
    reg               c1_valid;
    reg signed [17:0] c1_costas;
    reg [16:0]        c1_magnitude;
    reg               c1_fll_ok;

    // Cycle 2
    reg               c2_valid;
    reg [24:0]        lock_high;
    reg [24:0]        lock_low;
    reg [24:0]        slip_high;
    reg [24:0]        slip_low;
    reg signed [17:0] c2_costas;
    reg               c2_fll_ok;
    reg [16:0]        update_count;
    reg               pll_reached;
    reg [22:0]        level_sum;

    // Cycle 1 operands
    wire signed [16:0] wide_i = {symbol_i[15], symbol_i};
    wire signed [16:0] wide_q = {symbol_q[15], symbol_q};
    wire signed [16:0] costas_a = symbol_i[15] ? -wide_q : wide_q;
    wire signed [16:0] costas_b = symbol_q[15] ? -wide_i : wide_i;
    wire [16:0]        magnitude_i = symbol_i[15] ? -wide_i : wide_i;
    wire [16:0]        magnitude_q = symbol_q[15] ? -wide_q : wide_q;

    // Cycle 2 operands
    wire [8:0]         lock_threshold_high = {1'b0, lock_threshold[15:8]};
    wire [8:0]         lock_threshold_low = {1'b0, lock_threshold[7:0]};
    wire [8:0]         slip_threshold_high = {1'b0, slip_threshold[15:8]};
    wire [8:0]         slip_threshold_low = {1'b0, slip_threshold[7:0]};
    wire               pll_now = pll_enable && (pll_reached || update_count == pll_from);
    wire               block_first = update_count[5:0] == 6'd0;
    wire               block_last = update_count[5:0] == 6'd63;
    wire [22:0]        level_total = (block_first ? 23'd0 : level_sum) + {6'd0, c1_magnitude};

    // Cycle 3 operands
    wire [5:0]         fll_amount = {1'b0, fll_shift} + (pll_now ? 6'd2 : 6'd0);
    wire signed [39:0] fll_scaled = fll_sum >>> fll_amount;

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
            update_count <= 17'd0;
            dump_level <= 17'd0;
        end else if (clear) begin
            c2_valid <= 1'b0;
            pll_reached <= 1'b0;
            update_count <= 17'd0;
        end else if (step) begin
            c2_valid <= c1_valid;
            if (handoff) begin
                pll_reached <= 1'b0;
                update_count <= 17'd0;
                dump_level <= 17'd0;
            end else begin
                if (c2_valid) begin
                    pll_reached <= pll_reached || update_count == pll_from;
                    update_count <= update_count + 17'd1;
                end
                if (c1_valid && block_last)
                    dump_level <= level_total[22:6];
            end
        end
    end

    always @(posedge clk) begin
        if (step && c1_valid) begin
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
            else if (fll_scaled > LIMIT40)
                fll_error <= 16'sd32767;
            else if (fll_scaled < -LIMIT40)
                fll_error <= -16'sd32767;
            else
                fll_error <= fll_scaled[15:0];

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
