// 256-point radix-2 DIF FFT over the segments in the capture buffer
//
// One butterfly is issued per cycle. The first stage reads a segment from the capture buffer, the
// middle stages work in place in two 256x32 banks, and the last stage squares its outputs
// and writes the power spectrum back over the segment. A stage shifts its inputs right by
// one when the previous stage wrote a value outside [-16384, 16383], and every segment
// counts its own shifts.
module fft_engine (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        fft_start,
    input  wire [3:0]  fft_segments,
    input  wire [7:0]  cap_large,
    output reg         fft_done,
    output reg  [31:0] fft_exponent,

    output reg         fft_pwr_valid,
    output reg  [7:0]  fft_pwr_bin,
    output reg  [31:0] fft_pwr_a,
    output reg  [31:0] fft_pwr_b,

    output reg         cb_rd_en,
    output reg  [9:0]  cb_rd_addr,
    input  wire [31:0] cb_rd_data0,
    input  wire [31:0] cb_rd_data1,
    output reg         cb_wr_en,
    output reg  [9:0]  cb_wr_addr,
    output reg  [31:0] cb_wr_data0,
    output reg  [31:0] cb_wr_data1
);

    localparam LAST_STAGE = 3'd7;
    localparam DRAIN_CYCLES = 3'd7;

    // start and clock enable
    reg       fft_enable;
    reg       start_seen;
    reg [2:0] last_segment;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fft_enable <= 1'b0;
            start_seen <= 1'b0;
            last_segment <= 3'd0;
        end else begin
            start_seen <= fft_start;
            if (fft_start) begin
                fft_enable <= 1'b1;
                last_segment <= fft_segments[2:0] - 3'd1;
            end else if (fft_done) begin
                fft_enable <= 1'b0;
            end
        end
    end

    wire fft_clk;

    clock_gate u_fft_gate (
        .clk       (clk),
        .enable    (fft_enable),
        .scan_en   (scan_en),
        .gated_clk (fft_clk)
    );

    // butterfly addressing
    // Stage st pairs point a with a + (128 >> st), where a has a zero at bit 7 - st. The last
    // stage pairs a = bitrev(b) with a + 1, so that its outputs are bins b and b + 128.
    function [7:0] upper_point;
        input [6:0] index;
        input [2:0] stage;
        begin
            case (stage)
                3'd0: upper_point = {1'b0, index};
                3'd1: upper_point = {index[6], 1'b0, index[5:0]};
                3'd2: upper_point = {index[6:5], 1'b0, index[4:0]};
                3'd3: upper_point = {index[6:4], 1'b0, index[3:0]};
                3'd4: upper_point = {index[6:3], 1'b0, index[2:0]};
                3'd5: upper_point = {index[6:2], 1'b0, index[1:0]};
                3'd6: upper_point = {index[6:1], 1'b0, index[0]};
                default: upper_point = {index[0], index[1], index[2], index[3], index[4], index[5], index[6], 1'b0};
            endcase
        end
    endfunction

    function [6:0] twiddle_exponent;
        input [6:0] index;
        input [2:0] stage;
        reg   [7:0] span;
        begin
            span = 8'd128 >> stage;
            twiddle_exponent = (index & (span[6:0] - 7'd1)) << stage;
        end
    endfunction

    function [7:0] lower_point;
        input [6:0] index;
        input [2:0] stage;
        begin
            lower_point = upper_point(index, stage) + (8'd128 >> stage);
        end
    endfunction

    // issue control
    reg       running;
    reg [2:0] segment;
    reg [2:0] stage;
    reg [6:0] index;
    reg [2:0] drain;
    reg       stage_scale;
    reg       large_flag;

    wire issue = running & (drain == 3'd0);
    wire stage_first = (index == 7'd0);
    wire scale_new = (stage == 3'd0) ? cap_large[segment] : large_flag;
    wire scale_issue = stage_first ? scale_new : stage_scale;
    wire stage_end = (index == 7'd127);
    wire segment_end = stage_end & (stage == LAST_STAGE);
    wire issue_end = segment_end & (segment == last_segment);

    integer field;

    always @(posedge fft_clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            segment <= 3'd0;
            stage <= 3'd0;
            index <= 7'd0;
            drain <= 3'd0;
            stage_scale <= 1'b0;
            fft_exponent <= 32'd0;
        end else if (start_seen) begin
            running <= 1'b1;
            segment <= 3'd0;
            stage <= 3'd0;
            index <= 7'd0;
            drain <= 3'd0;
            fft_exponent <= 32'd0;
        end else if (issue) begin
            index <= index + 7'd1;
            stage_scale <= scale_issue;
            // Each segment's field is decoded by a constant index, because Yosys
            // read the variable part-select on the left-hand side as a write to
            // segment 0 only, where Verilator wrote the intended field.
            for (field = 0; field < 8; field = field + 1)
                if (stage_first && (segment == field))
                    fft_exponent[4*field +: 4] <= fft_exponent[4*field +: 4] + {3'd0, scale_new};
            if (issue_end) begin
                running <= 1'b0;
            end else if (segment_end) begin
                segment <= segment + 3'd1;
                stage <= 3'd0;
            end else if (stage_end) begin
                stage <= stage + 3'd1;
                drain <= DRAIN_CYCLES;
            end
        end else if (drain != 3'd0) begin
            drain <= drain - 3'd1;
        end
    end

    // read requests
    wire [7:0] issue_upper = upper_point(index, stage);
    wire [7:0] issue_lower = lower_point(index, stage);
    wire       issue_parity = ^issue_upper;
    wire [7:0] issue_word_upper = {segment[0], issue_upper[7:1]};
    wire [7:0] issue_word_lower = {segment[0], issue_lower[7:1]};

    reg        bank_rd_en;
    reg  [7:0] bank0_rd_addr;
    reg  [7:0] bank1_rd_addr;

    always @(posedge fft_clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_rd_en <= 1'b0;
            cb_rd_en <= 1'b0;
        end else begin
            bank_rd_en <= issue & (stage != 3'd0);
            cb_rd_en <= issue & (stage == 3'd0);
        end
    end

    always @(posedge fft_clk) begin
        bank0_rd_addr <= issue_parity ? issue_word_lower : issue_word_upper;
        bank1_rd_addr <= issue_parity ? issue_word_upper : issue_word_lower;
        cb_rd_addr <= {segment, index};
    end

    // butterfly tags
    // A tag follows each butterfly through the pipeline: slot 1 is the read request cycle,
    // slot 3 has the read data and slot 7 computes the write.
    reg [7:1]  tag_valid;
    reg [13:0] tag [1:7];
    integer    slot;

    always @(posedge fft_clk or negedge rst_n) begin
        if (!rst_n)
            tag_valid <= 7'd0;
        else
            tag_valid <= {tag_valid[6:1], issue};
    end

    always @(posedge fft_clk) begin
        tag[1] <= {scale_issue, segment, stage, index};
        for (slot = 2; slot <= 7; slot = slot + 1)
            tag[slot] <= tag[slot-1];
    end

    // banks
    wire [31:0] bank0_rd_data;
    wire [31:0] bank1_rd_data;
    reg         bank0_wr_en;
    reg         bank1_wr_en;
    reg  [7:0]  bank0_wr_addr;
    reg  [7:0]  bank1_wr_addr;
    reg  [31:0] bank0_wr_data;
    reg  [31:0] bank1_wr_data;

    sram_256x32 u_bank0 (
        .clk     (fft_clk),
        .wr_en   (bank0_wr_en),
        .wr_addr (bank0_wr_addr),
        .wr_data (bank0_wr_data),
        .rd_en   (bank_rd_en),
        .rd_addr (bank0_rd_addr),
        .rd_data (bank0_rd_data)
    );

    sram_256x32 u_bank1 (
        .clk     (fft_clk),
        .wr_en   (bank1_wr_en),
        .wr_addr (bank1_wr_addr),
        .wr_data (bank1_wr_data),
        .rd_en   (bank_rd_en),
        .rd_addr (bank1_rd_addr),
        .rd_data (bank1_rd_data)
    );

    // operands and block scaling
    wire [13:0] data_tag = tag[3];
    wire        data_scale = data_tag[13];
    wire [2:0]  data_stage = data_tag[9:7];
    wire        data_parity = ^upper_point(data_tag[6:0], data_stage);
    wire        data_first = (data_stage == 3'd0);
    wire [31:0] bank_upper = data_parity ? bank1_rd_data : bank0_rd_data;
    wire [31:0] bank_lower = data_parity ? bank0_rd_data : bank1_rd_data;
    wire [31:0] word_upper = data_first ? cb_rd_data0 : bank_upper;
    wire [31:0] word_lower = data_first ? cb_rd_data1 : bank_lower;
    wire signed [15:0] upper_re = $signed(word_upper[31:16]) >>> data_scale;
    wire signed [15:0] upper_im = $signed(word_upper[15:0]) >>> data_scale;
    wire signed [15:0] lower_re = $signed(word_lower[31:16]) >>> data_scale;
    wire signed [15:0] lower_im = $signed(word_lower[15:0]) >>> data_scale;

    // sum and difference
    wire signed [16:0] sum_re_wide = upper_re + lower_re;
    wire signed [16:0] sum_im_wide = upper_im + lower_im;
    wire signed [16:0] diff_re_wide = upper_re - lower_re;
    wire signed [16:0] diff_im_wide = upper_im - lower_im;

    wire [16:0] rom_cosine;
    wire [16:0] rom_sine;

    fft_twiddle_rom u_twiddle_rom (
        .exponent (twiddle_exponent(data_tag[6:0], data_stage)),
        .cosine   (rom_cosine),
        .sine     (rom_sine)
    );

    reg signed [15:0] sum_re;
    reg signed [15:0] sum_im;
    reg signed [15:0] diff_re;
    reg signed [15:0] diff_im;
    reg signed [16:0] twiddle_cosine;
    reg signed [16:0] twiddle_sine;

    always @(posedge fft_clk) begin
        sum_re <= sum_re_wide[15:0];
        sum_im <= sum_im_wide[15:0];
        diff_re <= diff_re_wide[15:0];
        diff_im <= diff_im_wide[15:0];
        twiddle_cosine <= rom_cosine;
        twiddle_sine <= rom_sine;
    end

    // The scaling rule keeps every operand within [-16384, 16383], so these never fire.
    always @(posedge fft_clk) begin
        if (rst_n & tag_valid[3]) begin
            assert (sum_re_wide[16] == sum_re_wide[15] && sum_im_wide[16] == sum_im_wide[15])
                else $error("fft: butterfly sum overflow");
            assert (diff_re_wide[16] == diff_re_wide[15] && diff_im_wide[16] == diff_im_wide[15])
                else $error("fft: butterfly difference overflow");
        end
    end

    // multiplier operands
    // The middle stages rotate the difference by the twiddle. The last stage has no twiddle
    // and squares both outputs on the same multipliers instead.
    wire product_last = (tag[4][9:7] == LAST_STAGE);
    wire signed [15:0] factor_x0 = product_last ? sum_re : diff_re;
    wire signed [15:0] factor_x1 = product_last ? sum_im : diff_im;
    wire signed [15:0] factor_x2 = product_last ? diff_re : diff_im;
    wire signed [15:0] factor_x3 = product_last ? diff_im : diff_re;
    wire signed [16:0] factor_y0 = product_last ? {sum_re[15], sum_re} : twiddle_cosine;
    wire signed [16:0] factor_y1 = product_last ? {sum_im[15], sum_im} : twiddle_sine;
    wire signed [16:0] factor_y2 = product_last ? {diff_re[15], diff_re} : twiddle_cosine;
    wire signed [16:0] factor_y3 = product_last ? {diff_im[15], diff_im} : twiddle_sine;

    // partial products
    reg signed [24:0] partial_low0;
    reg signed [24:0] partial_low1;
    reg signed [24:0] partial_low2;
    reg signed [24:0] partial_low3;
    reg signed [24:0] partial_high0;
    reg signed [24:0] partial_high1;
    reg signed [24:0] partial_high2;
    reg signed [24:0] partial_high3;
    reg signed [15:0] keep_re5;
    reg signed [15:0] keep_im5;

    always @(posedge fft_clk) begin
        partial_low0 <= factor_x0 * $signed({1'b0, factor_y0[7:0]});
        partial_low1 <= factor_x1 * $signed({1'b0, factor_y1[7:0]});
        partial_low2 <= factor_x2 * $signed({1'b0, factor_y2[7:0]});
        partial_low3 <= factor_x3 * $signed({1'b0, factor_y3[7:0]});
        partial_high0 <= factor_x0 * $signed(factor_y0[16:8]);
        partial_high1 <= factor_x1 * $signed(factor_y1[16:8]);
        partial_high2 <= factor_x2 * $signed(factor_y2[16:8]);
        partial_high3 <= factor_x3 * $signed(factor_y3[16:8]);
        keep_re5 <= sum_re;
        keep_im5 <= sum_im;
    end

    // products
    reg signed [32:0] product0;
    reg signed [32:0] product1;
    reg signed [32:0] product2;
    reg signed [32:0] product3;
    reg signed [15:0] keep_re6;
    reg signed [15:0] keep_im6;

    always @(posedge fft_clk) begin
        product0 <= (partial_high0 <<< 8) + partial_low0;
        product1 <= (partial_high1 <<< 8) + partial_low1;
        product2 <= (partial_high2 <<< 8) + partial_low2;
        product3 <= (partial_high3 <<< 8) + partial_low3;
        keep_re6 <= keep_re5;
        keep_im6 <= keep_im5;
    end

    // rotation with its rounding constant, or power
    wire combine_last = (tag[6][9:7] == LAST_STAGE);
    wire signed [33:0] rounding = combine_last ? 34'sd0 : 34'sd16384;

    reg signed [33:0] result0;
    reg signed [33:0] result1;
    reg signed [15:0] keep_re7;
    reg signed [15:0] keep_im7;

    always @(posedge fft_clk) begin
        result0 <= product0 + product1 + rounding;
        if (combine_last)
            result1 <= product2 + product3;
        else
            result1 <= product2 - product3 + rounding;
        keep_re7 <= keep_re6;
        keep_im7 <= keep_im6;
    end

    // write back
    wire [13:0] write_tag = tag[7];
    wire [2:0]  write_segment = write_tag[12:10];
    wire [2:0]  write_stage = write_tag[9:7];
    wire [6:0]  write_index = write_tag[6:0];
    wire        write_last = (write_stage == LAST_STAGE);
    wire        write_bank = tag_valid[7] & ~write_last;
    wire        write_power = tag_valid[7] & write_last;
    wire        write_final = write_power & (write_segment == last_segment) & (write_index == 7'd127);
    wire [7:0]  write_upper = upper_point(write_index, write_stage);
    wire [7:0]  write_lower = lower_point(write_index, write_stage);
    wire        write_parity = ^write_upper;
    wire signed [15:0] rotated_re = saturate(result0 >>> 15);
    wire signed [15:0] rotated_im = saturate(result1 >>> 15);
    wire [31:0] upper_word = {keep_re7, keep_im7};
    wire [31:0] lower_word = {rotated_re, rotated_im};
    wire        write_large = is_large(keep_re7) | is_large(keep_im7) | is_large(rotated_re) | is_large(rotated_im);

    reg final_written;

    always @(posedge fft_clk or negedge rst_n) begin
        if (!rst_n) begin
            bank0_wr_en <= 1'b0;
            bank1_wr_en <= 1'b0;
            cb_wr_en <= 1'b0;
            fft_pwr_valid <= 1'b0;
            final_written <= 1'b0;
            fft_done <= 1'b0;
            large_flag <= 1'b0;
        end else begin
            bank0_wr_en <= write_bank;
            bank1_wr_en <= write_bank;
            cb_wr_en <= write_power;
            fft_pwr_valid <= write_power & (write_segment == last_segment);
            final_written <= write_final;
            fft_done <= final_written;
            if (start_seen | (issue & stage_first))
                large_flag <= 1'b0;
            else if (write_bank & write_large)
                large_flag <= 1'b1;
        end
    end

    always @(posedge fft_clk) begin
        bank0_wr_addr <= {write_segment[0], write_parity ? write_lower[7:1] : write_upper[7:1]};
        bank1_wr_addr <= {write_segment[0], write_parity ? write_upper[7:1] : write_lower[7:1]};
        bank0_wr_data <= write_parity ? lower_word : upper_word;
        bank1_wr_data <= write_parity ? upper_word : lower_word;
        cb_wr_addr <= {write_segment, write_index};
        cb_wr_data0 <= result0[31:0];
        cb_wr_data1 <= result1[31:0];
        fft_pwr_bin <= {1'b0, write_index};
        fft_pwr_a <= result0[31:0];
        fft_pwr_b <= result1[31:0];
    end

    // start rules
    always @(posedge clk) begin
        if (rst_n & fft_start) begin
            assert (!fft_enable) else $error("fft: start while busy");
            assert (fft_segments >= 4'd1 && fft_segments <= 4'd8) else $error("fft: %0d segments", fft_segments);
        end
    end

    // bank hazards
    always @(posedge fft_clk) begin
        if (rst_n) begin
            assert (!(bank_rd_en & bank0_wr_en & (bank0_rd_addr == bank0_wr_addr)))
                else $error("fft: bank 0 read and write of word %0d in one cycle", bank0_rd_addr);
            assert (!(bank_rd_en & bank1_wr_en & (bank1_rd_addr == bank1_wr_addr)))
                else $error("fft: bank 1 read and write of word %0d in one cycle", bank1_rd_addr);
            assert (!(issue & stage_first & write_bank))
                else $error("fft: stage started before the previous stage was written");
        end
    end

    function is_large;
        input [15:0] value;
        begin
            is_large = value[15] ^ value[14];
        end
    endfunction

    function signed [15:0] saturate;
        input signed [33:0] value;
        begin
            if (value > 34'sd32767)
                saturate = 16'sh7fff;
            else if (value < -34'sd32768)
                saturate = 16'sh8000;
            else
                saturate = value[15:0];
        end
    endfunction

endmodule
