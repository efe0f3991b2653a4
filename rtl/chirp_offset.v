// Chirp offset of one rate hypothesis, rate * segment rounded to whole bins
module chirp_offset (
    input  wire        clk,
    input  wire        load,
    input  wire [15:0] rate_first,
    input  wire [15:0] rate_advance,
    input  wire        segment_next,
    input  wire        pass_next,
    output wire [7:0]  offset
);

    reg [15:0] rate;
    reg [15:0] position;

    // position holds rate * segment + 0.5 in Q8.8, so its integer byte is the
    // rounded offset modulo 256
    always @(posedge clk) begin
        if (load) begin
            rate <= rate_first;
            position <= 16'h0080;
        end else if (pass_next) begin
            rate <= rate + rate_advance;
            position <= 16'h0080;
        end else if (segment_next) begin
            position <= position + rate;
        end
    end

    assign offset = position[15:8];

endmodule
