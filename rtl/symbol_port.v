// Port registers of the symbol stream on the east edge
module symbol_port (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        in_valid,
    input  wire [15:0] in_i,
    input  wire [15:0] in_q,
    input  wire        in_lock,
    input  wire        in_slip,
    output reg         dem_valid,
    output reg  [15:0] dem_i,
    output reg  [15:0] dem_q,
    output reg         dem_lock,
    output reg         dem_slip
);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dem_valid <= 1'b0;
            dem_lock <= 1'b0;
            dem_slip <= 1'b0;
        end else begin
            dem_valid <= in_valid;
            dem_lock <= in_lock;
            dem_slip <= in_slip;
        end
    end

    always @(posedge clk) begin
        dem_i <= in_i;
        dem_q <= in_q;
    end

endmodule
