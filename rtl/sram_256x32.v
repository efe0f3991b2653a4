// Working and accumulator memory, 256 words of 32 bits
module sram_256x32 (
    input  wire        clk,
    input  wire        wr_en,
    input  wire [7:0]  wr_addr,
    input  wire [31:0] wr_data,
    input  wire        rd_en,
    input  wire [7:0]  rd_addr,
    output reg  [31:0] rd_data
);

    wire [31:0] macro_dout0;
    wire [31:0] macro_dout1;
    reg         rd_pending;

    // port 0 writes, port 1 reads
    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0   (clk),
        .csb0   (~wr_en),
        .web0   (1'b0),
        .wmask0 (4'hf),
        .addr0  (wr_addr),
        .din0   (wr_data),
        .dout0  (macro_dout0),
        .clk1   (clk),
        .csb1   (~rd_en),
        .addr1  (rd_addr),
        .dout1  (macro_dout1)
    );

    // The macro drives read data after the falling edge, so the data is
    // registered here on the next rising edge and only after a real read.
    always @(posedge clk) begin
        rd_pending <= rd_en;
        if (rd_pending)
            rd_data <= macro_dout1;
    end

endmodule
