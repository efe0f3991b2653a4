// NCO words of the winning bin and rate, for the refinement load at nC and the load at nL.
// The rate is rebuilt as RATE_BASE + hypothesis * RATE_STEP, and every 32-bit step (the
// product rate word * (nC - n0 - 128) one bit per cycle, the fourth-power fold of the bin
// into the Doppler window, and the advance to nL) goes through one shared adder. A refine
// pulse later adds the refinement bin to the nL word in one cycle.
module handoff #(
    parameter LANES = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire [7:0]  bin,
    input  wire [4:0]  hypothesis,
    input  wire [15:0] rate_base,
    input  wire [15:0] rate_step,
    input  wire        fourth_power,
    input  wire [15:0] doppler_low,
    input  wire [15:0] doppler_high,
    input  wire        refine,
    input  wire [7:0]  refine_bin,
    output reg         done,
    output reg         refine_done,
    output reg  [31:0] coarse,
    output reg  [31:0] freq,
    output reg  [31:0] rate
);

    localparam PASSES = (32 + LANES - 1) / LANES;
    localparam [15:0] ELAPSED_COARSE = 2048 - 128 + 10752 + PASSES * 2048 - 1536;

    localparam [2:0] STEP_IDLE = 3'd0;
    localparam [2:0] STEP_RATE = 3'd1;
    localparam [2:0] STEP_TIME = 3'd2;
    localparam [2:0] STEP_FOLD = 3'd3;
    localparam [2:0] STEP_SUM  = 3'd4;

    reg [2:0]  step;
    reg [3:0]  count;
    reg [15:0] rate_q8;
    reg [31:0] correction;
    reg [31:0] work;

    wire [31:0] rate_word = fourth_power ? {{10{rate_q8[15]}}, rate_q8, 6'd0} : {{8{rate_q8[15]}}, rate_q8, 8'd0};
    wire [31:0] bin_quarter = {2'b00, bin, 22'd0};
    wire [31:0] bin_word = {bin, 24'd0};
    wire [31:0] low_word = {doppler_low, 16'd0};
    wire [31:0] high_word = {doppler_high, 16'd0};
    wire [31:0] refine_word = fourth_power ? {{2{refine_bin[7]}}, refine_bin, 22'd0} : {refine_bin, 24'd0};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= STEP_IDLE;
            count <= 4'd0;
            done <= 1'b0;
            refine_done <= 1'b0;
        end else begin
            done <= 1'b0;
            refine_done <= 1'b0;
            case (step)
                STEP_IDLE: begin
                    if (start) begin
                        step <= STEP_RATE;
                        count <= 4'd4;
                    end else if (refine) begin
                        refine_done <= 1'b1;
                    end
                end
                STEP_RATE: begin
                    count <= count - 4'd1;
                    if (count == 4'd0) begin
                        step <= STEP_TIME;
                        count <= 4'd15;
                    end
                end
                STEP_TIME: begin
                    count <= count - 4'd1;
                    if (count == 4'd0) begin
                        step <= STEP_FOLD;
                        count <= 4'd4;
                    end
                end
                STEP_FOLD: begin
                    count <= count - 4'd1;
                    if (count == 4'd0) begin
                        step <= STEP_SUM;
                        count <= 4'd2;
                    end
                end
                default: begin
                    count <= count - 4'd1;
                    if (count == 4'd0) begin
                        step <= STEP_IDLE;
                        done <= 1'b1;
                    end
                end
            endcase
        end
    end

    // rate_q8 = base + hypothesis * step, hypothesis bits from the top
    // The count only reaches 4 here, but the index is 3 bits wide, so the
    // hypothesis is padded to keep every index inside the vector.
    wire [7:0] hypothesis_bits = {3'd0, hypothesis};

    always @(posedge clk) begin
        if (step == STEP_IDLE)
            rate_q8 <= 16'd0;
        else if (step == STEP_RATE) begin
            if (count == 4'd0)
                rate_q8 <= {rate_q8[14:0], 1'b0} + (hypothesis[0] ? rate_step : 16'd0) + rate_base;
            else
                rate_q8 <= {rate_q8[14:0], 1'b0} + (hypothesis_bits[count[2:0]] ? rate_step : 16'd0);
        end
    end

    // shared adder operands
    reg  [31:0] add_a;
    reg  [31:0] add_b;
    reg         add_carry;
    wire [31:0] add_sum = add_a + add_b + {31'd0, add_carry};

    always @(*) begin
        add_a = freq;
        add_b = refine_word;
        add_carry = 1'b0;
        case (step)
            STEP_TIME: begin
                add_a = {correction[30:0], 1'b0};
                add_b = ELAPSED_COARSE[count] ? rate_word : 32'd0;
            end
            STEP_FOLD: begin
                case (count)
                    4'd4: begin
                        add_a = high_word;
                        add_b = ~low_word;
                        add_carry = 1'b1;
                    end
                    4'd3: begin
                        add_a = low_word;
                        add_b = {1'b0, work[31:1]};
                    end
                    4'd2: begin
                        add_a = work;
                        add_b = 32'hE000_0000;
                    end
                    4'd1: begin
                        add_a = bin_quarter;
                        add_b = ~work;
                        add_carry = 1'b1;
                    end
                    default: begin
                        add_a = work;
                        add_b = {2'b00, freq[29:0]};
                    end
                endcase
            end
            STEP_SUM: begin
                case (count)
                    4'd2: begin
                        add_a = work;
                        add_b = correction;
                    end
                    4'd1: begin
                        add_a = coarse;
                        add_b = {rate_word[21:0], 10'd0};
                    end
                    default: begin
                        add_a = freq;
                        add_b = {rate_word[22:0], 9'd0};
                    end
                endcase
            end
            default: begin
            end
        endcase
    end

    // The fold keeps the window centre less 2^29 in work and the bin's distance from it,
    // modulo 2^30, in freq. Without the fourth-power stage the bin word is taken as it is.
    always @(posedge clk) begin
        case (step)
            STEP_IDLE: begin
                correction <= 32'd0;
                if (refine)
                    freq <= add_sum;
            end
            STEP_TIME: begin
                correction <= add_sum;
            end
            STEP_FOLD: begin
                if (count == 4'd1)
                    freq <= add_sum;
                else if (count == 4'd0)
                    work <= fourth_power ? add_sum : bin_word;
                else
                    work <= add_sum;
            end
            STEP_SUM: begin
                if (count == 4'd2)
                    coarse <= add_sum;
                else
                    freq <= add_sum;
                rate <= rate_word;
            end
            default: begin
            end
        endcase
    end

endmodule
