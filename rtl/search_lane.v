// One rate hypothesis: its accumulator memory, read-modify-write pipeline and peak scan.
// Each broadcast value is added into word (point - offset), and segment 0 writes instead
// of adding. The read leaves in stage 0, its data returns in stage 2 and the sum is
// written from stage 3, so up to three writes can be pending when a read is issued. The
// peak scan follows segment 7's write data, and rate_search delays the value and the
// segment flags once for all lanes.
module search_lane (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        active,
    input  wire        in_valid,
    input  wire [7:0]  in_point,
    input  wire [7:0]  offset,
    input  wire        first0,
    input  wire        first2,
    input  wire [28:0] value2,
    input  wire        last3,
    input  wire        scan_first3,
    input  wire [7:0]  window_low,
    input  wire [7:0]  window_span,
    input  wire        window_empty,
    output reg         peak_found,
    output reg  [31:0] peak_value,
    output reg  [7:0]  peak_word
);

    reg        valid0;
    reg        valid1;
    reg        valid2;
    reg        valid3;
    reg [7:0]  word0;
    reg [7:0]  word1;
    reg [7:0]  word2;
    reg [7:0]  word3;
    reg        in_window2;
    reg        in_window3;
    reg [31:0] sum3;

    wire        read_enable;
    wire [31:0] read_data;
    wire [7:0]  distance1;
    wire        in_window1;
    wire [31:0] sum2;
    wire        take;

    // pipeline valids
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid0 <= 1'b0;
            valid1 <= 1'b0;
            valid2 <= 1'b0;
            valid3 <= 1'b0;
        end else begin
            valid0 <= in_valid & active;
            valid1 <= valid0;
            valid2 <= valid1;
            valid3 <= valid2;
        end
    end

    // stage 0: word address, read unless segment 0
    always @(posedge clk) begin
        word0 <= in_point - offset;
    end

    assign read_enable = valid0 & ~first0;

    // stage 1: read in flight, window check modulo 256 words
    assign distance1 = word1 - window_low;
    assign in_window1 = ~window_empty & (distance1 <= window_span);

    always @(posedge clk) begin
        word1 <= word0;
        word2 <= word1;
        in_window2 <= in_window1;
    end

    // stage 2: read data, add
    assign sum2 = first2 ? {3'b000, value2} : read_data + {3'b000, value2};

    // stage 3: write
    always @(posedge clk) begin
        word3 <= word2;
        in_window3 <= in_window2;
        sum3 <= sum2;
    end

    sram_256x32 u_accumulator (
        .clk     (clk),
        .wr_en   (valid3),
        .wr_addr (word3),
        .wr_data (sum3),
        .rd_en   (read_enable),
        .rd_addr (word0),
        .rd_data (read_data)
    );

    // A read may not meet a write of the same word that is still in the pipeline,
    // because the memory returns old data or fails on it. The idle beats at each
    // segment and pass boundary must keep this from happening.
    always @(posedge clk) begin
        if (rst_n & read_enable) begin
            assert (!(valid1 & (word1 == word0)) & !(valid2 & (word2 == word0)) & !(valid3 & (word3 == word0)));
        end
    end

    // peak scan on segment 7 writes
    assign take = valid3 & last3 & in_window3 & (scan_first3 | ~peak_found | (sum3 > peak_value));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            peak_found <= 1'b0;
        else if (take)
            peak_found <= 1'b1;
        else if (valid3 & scan_first3)
            peak_found <= 1'b0;
    end

    always @(posedge clk) begin
        if (take) begin
            peak_value <= sum3;
            peak_word <= word3;
        end
    end

endmodule
