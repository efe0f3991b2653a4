// Carrier NCO phase accumulator

module carrier_nco (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        step,
    input  wire        handoff,
    input  wire [31:0] handoff_freq,
    input  wire [31:0] freq,
    input  wire [31:0] correction,
    output reg  [9:0]  address
);

    reg [31:0] phase;

    // The handoff sample is derotated with phase 0, so the register starts one word ahead
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 32'd0;
            address <= 10'd0;
        end else if (step) begin
            if (handoff) begin
                phase <= handoff_freq;
                address <= 10'd0;
            end else begin
                phase <= phase + freq + correction;
                address <= phase[31:22];
            end
        end
    end

endmodule
