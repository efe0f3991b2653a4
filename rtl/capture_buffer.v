// Capture buffer: four 512x32 macros shared by the capture writer, the FFT and the search
//
// Only one unit uses a port at a time, so each port takes its address and data from
// whichever unit is asserting its enable. The macros run on a gated clock that is open
// while any of the three units is between its start and its done.
module capture_buffer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        cap_start,
    input  wire        cap_done,
    input  wire        fft_start,
    input  wire        fft_done,
    input  wire        srch_start,
    input  wire        srch_done,

    input  wire        cap_wr_en,
    input  wire [10:0] cap_wr_addr,
    input  wire [31:0] cap_wr_data,

    input  wire        fft_rd_en,
    input  wire [9:0]  fft_rd_addr,
    output wire [31:0] fft_rd_data0,
    output wire [31:0] fft_rd_data1,
    input  wire        fft_wr_en,
    input  wire [9:0]  fft_wr_addr,
    input  wire [31:0] fft_wr_data0,
    input  wire [31:0] fft_wr_data1,

    input  wire        srch_rd_en,
    input  wire [10:0] srch_rd_addr,
    output wire [31:0] srch_rd_data
);

    // clock enable
    reg capture_active;
    reg fft_active;
    reg search_active;
    reg buffer_enable;

    wire capture_next = cap_start | (capture_active & ~cap_done);
    wire fft_next = fft_start | (fft_active & ~fft_done);
    wire search_next = srch_start | (search_active & ~srch_done);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_active <= 1'b0;
            fft_active <= 1'b0;
            search_active <= 1'b0;
            buffer_enable <= 1'b0;
        end else begin
            capture_active <= capture_next;
            fft_active <= fft_next;
            search_active <= search_next;
            buffer_enable <= capture_next | fft_next | search_next;
        end
    end

    wire buffer_clk;

    clock_gate u_buffer_gate (
        .clk       (clk),
        .enable    (buffer_enable),
        .scan_en   (scan_en),
        .gated_clk (buffer_clk)
    );

    // macros
    wire [31:0] macro_rd_data [0:3];
    wire [3:0]  macro_wr_en;
    wire [3:0]  macro_rd_en;

    genvar m;
    generate
        for (m = 0; m < 4; m = m + 1) begin : g_macro
            localparam [1:0] MACRO = m;

            wire       cap_hit = cap_wr_en & (cap_wr_addr[10:9] == MACRO);
            wire       fft_write_hit = fft_wr_en & (fft_wr_addr[9] == MACRO[1]);
            wire       fft_read_hit = fft_rd_en & (fft_rd_addr[9] == MACRO[1]);
            wire       srch_hit = srch_rd_en & (srch_rd_addr[10:9] == MACRO);
            wire [8:0] wr_addr = cap_wr_en ? cap_wr_addr[8:0] : fft_wr_addr[8:0];
            wire [31:0] fft_data = MACRO[0] ? fft_wr_data1 : fft_wr_data0;
            wire [31:0] wr_data = cap_wr_en ? cap_wr_data : fft_data;
            wire [8:0] rd_addr = fft_rd_en ? fft_rd_addr[8:0] : srch_rd_addr[8:0];

            assign macro_wr_en[m] = cap_hit | fft_write_hit;
            assign macro_rd_en[m] = fft_read_hit | srch_hit;

            sram_512x32 u_sram (
                .clk     (buffer_clk),
                .wr_en   (macro_wr_en[m]),
                .wr_addr (wr_addr),
                .wr_data (wr_data),
                .rd_en   (macro_rd_en[m]),
                .rd_addr (rd_addr),
                .rd_data (macro_rd_data[m])
            );

            always @(posedge clk) begin
                if (rst_n & macro_wr_en[m] & macro_rd_en[m])
                    assert (wr_addr != rd_addr) else $error("capture buffer macro %0d: read and write of word %0d in one cycle", m, rd_addr);
            end
        end
    endgenerate

    // read data select, two cycles after the request
    reg [1:0] fft_half;
    reg [3:0] search_macro;

    always @(posedge buffer_clk) begin
        fft_half <= {fft_half[0], fft_rd_addr[9]};
        search_macro <= {search_macro[1:0], srch_rd_addr[10:9]};
    end

    assign fft_rd_data0 = fft_half[1] ? macro_rd_data[2] : macro_rd_data[0];
    assign fft_rd_data1 = fft_half[1] ? macro_rd_data[3] : macro_rd_data[1];
    assign srch_rd_data = macro_rd_data[search_macro[3:2]];

    // one user per port, and only while the clock runs
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(cap_wr_en & fft_wr_en)) else $error("capture buffer: capture and FFT write in one cycle");
            assert (!(fft_rd_en & srch_rd_en)) else $error("capture buffer: FFT and search read in one cycle");
            assert (buffer_enable | ~(|macro_wr_en) & ~(|macro_rd_en)) else $error("capture buffer: access while the clock is stopped");
        end
    end

endmodule
