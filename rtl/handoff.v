// NCO words of the winning bin and rate, with the time since the middle of segment 0.
// The rate is rebuilt as RATE_BASE + hypothesis * RATE_STEP and the correction
// rate word * (nL - n0 - 128) is formed one bit of the constant per cycle, so the unit
// needs one 32-bit adder and finishes 24 cycles after the start pulse.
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
    output reg         done,
    output reg  [31:0] freq,
    output reg  [31:0] rate
);

    localparam PASSES = (32 + LANES - 1) / LANES;
    localparam [15:0] ELAPSED = 2048 - 128 + 10752 + PASSES * 2048;

    localparam STEP_IDLE = 2'd0;
    localparam STEP_RATE = 2'd1;
    localparam STEP_TIME = 2'd2;
    localparam STEP_FREQ = 2'd3;

    reg [1:0]  step;
    reg [3:0]  count;
    reg [15:0] rate_q8;
    reg [31:0] correction;

    wire [31:0] rate_word = fourth_power ? {{10{rate_q8[15]}}, rate_q8, 6'd0} : {{8{rate_q8[15]}}, rate_q8, 8'd0};
    wire [31:0] bin_word = fourth_power ? {{2{bin[7]}}, bin, 22'd0} : {bin, 24'd0};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= STEP_IDLE;
            count <= 4'd0;
            done <= 1'b0;
        end else begin
            done <= 1'b0;
            case (step)
                STEP_IDLE: begin
                    if (start) begin
                        step <= STEP_RATE;
                        count <= 4'd4;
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
                    if (count == 4'd0)
                        step <= STEP_FREQ;
                end
                default: begin
                    step <= STEP_IDLE;
                    done <= 1'b1;
                end
            endcase
        end
    end

    // rate_q8 = base + hypothesis * step, hypothesis bits from the top
    // The count only reaches 4 here, but the index is 3 bits wide, so the
    // hypothesis is padded to keep every index inside the vector.
    wire [7:0] hypothesis_bits = {3'd0, hypothesis};

    // correction = rate word * ELAPSED, ELAPSED bits from the top
    always @(posedge clk) begin
        case (step)
            STEP_IDLE: begin
                rate_q8 <= 16'd0;
                correction <= 32'd0;
            end
            STEP_RATE: begin
                if (count == 4'd0)
                    rate_q8 <= {rate_q8[14:0], 1'b0} + (hypothesis[0] ? rate_step : 16'd0) + rate_base;
                else
                    rate_q8 <= {rate_q8[14:0], 1'b0} + (hypothesis_bits[count[2:0]] ? rate_step : 16'd0);
            end
            STEP_TIME: begin
                correction <= {correction[30:0], 1'b0} + (ELAPSED[count] ? rate_word : 32'd0);
            end
            default: begin
                freq <= bin_word + correction;
                rate <= rate_word;
            end
        endcase
    end

endmodule
