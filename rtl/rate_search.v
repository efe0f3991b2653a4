// Rate search over 32 Doppler-rate hypotheses in ceil(32/LANES) passes of LANES lanes.
// Each pass reads the eight segment power spectra once from the capture buffer, aligns
// every value to the largest block exponent and broadcasts it to the lanes, which add it
// at their own chirp offset. After each pass the lane peaks are merged into the best
// bin and rate, and after the last pass the best peak is tested against the threshold.
module rate_search #(
    parameter LANES = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        srch_start,
    input  wire        srch_abort,
    output reg         srch_done,
    output wire        srch_rd_en,
    output wire [10:0] srch_rd_addr,
    input  wire [31:0] srch_rd_data,
    input  wire [31:0] fft_exponent,
    input  wire        cfg_fourth_power,
    input  wire [15:0] cfg_doppler_low,
    input  wire [15:0] cfg_doppler_high,
    input  wire [15:0] cfg_rate_base,
    input  wire [15:0] cfg_rate_step,
    input  wire [15:0] cfg_threshold,
    output reg  [7:0]  best_bin,
    output reg  [4:0]  best_rate,
    output reg  [31:0] best_peak,
    output reg  [47:0] noise_sum,
    output reg         detect
);

    localparam PASSES = (32 + LANES - 1) / LANES;
    localparam GAP = 3;
    localparam MERGE_DELAY = 4;
    localparam DRAIN = 8;

    // clock gate, enable on the free clock
    reg  gate_enable;
    reg  begin_search;
    wire gated_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gate_enable <= 1'b0;
            begin_search <= 1'b0;
        end else begin
            begin_search <= srch_start;
            if (srch_start)
                gate_enable <= 1'b1;
            else if (srch_done)
                gate_enable <= 1'b0;
        end
    end

    clock_gate u_gate (
        .clk       (clk),
        .enable    (gate_enable),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // reader counters
    reg        reading;
    reg        gapping;
    reg [1:0]  gap;
    reg [3:0]  pass;
    reg [2:0]  segment;
    reg [7:0]  point;
    reg        busy;
    reg        aborting;
    reg [3:0]  drain_count;
    reg        final_compare;

    // An abort only counts while a search runs, because the clock keeps running for
    // one edge after srch_done and an abort seen there would stop the next search.
    wire abort = srch_abort & busy;

    wire last_point = (point == 8'd255);
    wire last_gap = (gap == GAP - 1);
    wire last_segment = (segment == 3'd7);
    wire last_pass = (pass == PASSES - 1);

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            reading <= 1'b0;
            gapping <= 1'b0;
            gap <= 2'd0;
            pass <= 4'd0;
            segment <= 3'd0;
            point <= 8'd0;
            busy <= 1'b0;
            aborting <= 1'b0;
            drain_count <= 4'd0;
        end else if (abort) begin
            busy <= 1'b0;
            reading <= 1'b0;
            gapping <= 1'b0;
            aborting <= 1'b1;
            drain_count <= DRAIN;
        end else if (aborting) begin
            drain_count <= drain_count - 4'd1;
            if (drain_count == 4'd1)
                aborting <= 1'b0;
        end else if (begin_search) begin
            busy <= 1'b1;
            reading <= 1'b1;
            pass <= 4'd0;
            segment <= 3'd0;
            point <= 8'd0;
        end else if (final_compare) begin
            busy <= 1'b0;
        end else if (reading) begin
            point <= point + 8'd1;
            if (last_point) begin
                reading <= 1'b0;
                gapping <= 1'b1;
                gap <= 2'd0;
            end
        end else if (gapping) begin
            gap <= gap + 2'd1;
            if (last_gap) begin
                gapping <= 1'b0;
                if (!last_segment) begin
                    segment <= segment + 3'd1;
                    reading <= 1'b1;
                end else if (!last_pass) begin
                    pass <= pass + 4'd1;
                    segment <= 3'd0;
                    reading <= 1'b1;
                end
            end
        end
    end

    // bin b of segment s sits in macro {s[2], b[7]} at word {s[1:0], b[6:0]}
    assign srch_rd_en = reading;
    assign srch_rd_addr = {segment[2], point[7], segment[1:0], point[6:0]};

    // tags of each read, delayed to meet the read data
    reg        tag_valid1;
    reg        tag_valid2;
    reg        tag_boundary1;
    reg        tag_boundary2;
    reg        tag_pass_end1;
    reg        tag_pass_end2;
    reg [7:0]  tag_point1;
    reg [7:0]  tag_point2;
    reg [2:0]  tag_segment1;
    reg [2:0]  tag_segment2;
    reg        tag_noise1;
    reg        tag_noise2;
    reg [5:0]  tag_shift2;

    wire boundary = gapping & (gap == 2'd0);

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_valid1 <= 1'b0;
            tag_valid2 <= 1'b0;
            tag_boundary1 <= 1'b0;
            tag_boundary2 <= 1'b0;
            tag_pass_end1 <= 1'b0;
            tag_pass_end2 <= 1'b0;
        end else begin
            tag_valid1 <= reading;
            tag_valid2 <= tag_valid1;
            tag_boundary1 <= boundary;
            tag_boundary2 <= tag_boundary1;
            tag_pass_end1 <= boundary & last_segment;
            tag_pass_end2 <= tag_pass_end1;
        end
    end

    // exponent alignment, 2 * (largest - own) + 3 bits to the right
    reg  [3:0] exponent_max;
    reg  [3:0] exponent_pick;
    reg  [3:0] exponent_high;
    integer    index;

    always @(*) begin
        exponent_high = 4'd0;
        for (index = 0; index < 8; index = index + 1) begin
            if (fft_exponent[4*index +: 4] > exponent_high)
                exponent_high = fft_exponent[4*index +: 4];
        end
    end

    always @(*) begin
        exponent_pick = fft_exponent[4*tag_segment1 +: 4];
    end

    always @(posedge gated_clk) begin
        if (begin_search)
            exponent_max <= exponent_high;
    end

    always @(posedge gated_clk) begin
        tag_point1 <= point;
        tag_point2 <= tag_point1;
        tag_segment1 <= segment;
        tag_segment2 <= tag_segment1;
        tag_noise1 <= (pass == 4'd0);
        tag_noise2 <= tag_noise1;
        tag_shift2 <= {exponent_max - exponent_pick, 1'b0} + 6'd3;
    end

    // broadcast register
    reg        cast_valid;
    reg        cast_boundary;
    reg        cast_pass_end;
    reg [28:0] cast_value;
    reg [7:0]  cast_point;
    reg        cast_noise;
    reg [2:0]  cast_segment;

    wire [31:0] aligned = srch_rd_data >> tag_shift2;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            cast_valid <= 1'b0;
            cast_boundary <= 1'b0;
            cast_pass_end <= 1'b0;
        end else begin
            cast_valid <= tag_valid2;
            cast_boundary <= tag_boundary2;
            cast_pass_end <= tag_pass_end2;
        end
    end

    always @(posedge gated_clk) begin
        cast_value <= aligned[28:0];
        cast_point <= tag_point2;
        cast_segment <= tag_segment2;
        cast_noise <= tag_noise2;
    end

    wire cast_first = (cast_segment == 3'd0);
    wire cast_last = (cast_segment == 3'd7);

    // value and flags for the lane stages, shared by every lane
    reg        first0;
    reg        first1;
    reg        first2;
    reg        last0;
    reg        last1;
    reg        last2;
    reg        last3;
    reg        scan_first0;
    reg        scan_first1;
    reg        scan_first2;
    reg        scan_first3;
    reg [28:0] value0;
    reg [28:0] value1;
    reg [28:0] value2;

    always @(posedge gated_clk) begin
        first0 <= cast_first;
        first1 <= first0;
        first2 <= first1;
        last0 <= cast_last;
        last1 <= last0;
        last2 <= last1;
        last3 <= last2;
        scan_first0 <= cast_last & (cast_point == 8'd0);
        scan_first1 <= scan_first0;
        scan_first2 <= scan_first1;
        scan_first3 <= scan_first2;
        value0 <= cast_value;
        value1 <= value0;
        value2 <= value1;
    end

    // noise floor, first pass only
    always @(posedge gated_clk) begin
        if (begin_search)
            noise_sum <= 48'd0;
        else if (cast_valid & cast_noise)
            noise_sum <= noise_sum + {19'd0, cast_value};
    end

    // Doppler window in search bins, a bin is 2^24 of the frequency word or 2^22 with the
    // fourth-power stage. Only bits 31:16 of the limits exist. A word w is inside when
    // (w - low) mod 256 <= high - low, and a span of 255 or more takes every word.
    reg  [7:0]  window_low;
    reg  [7:0]  window_span;
    reg         window_empty;
    wire [16:0] low_round;
    wire signed [10:0] low_bins;
    wire signed [10:0] high_bins;
    wire signed [10:0] span_bins;

    assign low_round = {cfg_doppler_low[15], cfg_doppler_low} + (cfg_fourth_power ? 17'h0003F : 17'h000FF);
    assign low_bins = cfg_fourth_power ? low_round[16:6] : {{2{low_round[16]}}, low_round[16:8]};
    assign high_bins = cfg_fourth_power ? {cfg_doppler_high[15], cfg_doppler_high[15:6]} : {{3{cfg_doppler_high[15]}}, cfg_doppler_high[15:8]};
    assign span_bins = high_bins - low_bins;

    always @(posedge gated_clk) begin
        if (begin_search) begin
            window_low <= low_bins[7:0];
            window_span <= (span_bins > 11'sd255) ? 8'd255 : span_bins[7:0];
            window_empty <= span_bins[10];
        end
    end

    // hypotheses of the pass at the broadcast register
    reg  [5:0] cast_hypothesis;

    always @(posedge gated_clk) begin
        if (begin_search)
            cast_hypothesis <= 6'd0;
        else if (cast_pass_end)
            cast_hypothesis <= cast_hypothesis + LANES;
    end

    // lanes
    wire [LANES-1:0]    lane_found;
    wire [32*LANES-1:0] lane_peak;
    wire [8*LANES-1:0]  lane_word;
    wire [15:0]         rate_advance = cfg_rate_step * LANES;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            wire [7:0]  offset;
            wire [15:0] rate_first = cfg_rate_base + cfg_rate_step * lane;
            wire        active = (cast_hypothesis + lane) < 32;

            chirp_offset u_chirp (
                .clk          (gated_clk),
                .load         (begin_search),
                .rate_first   (rate_first),
                .rate_advance (rate_advance),
                .segment_next (cast_boundary),
                .pass_next    (cast_pass_end),
                .offset       (offset)
            );

            search_lane u_lane (
                .clk         (gated_clk),
                .rst_n       (rst_n),
                .active      (active),
                .in_valid    (cast_valid),
                .in_point    (cast_point),
                .offset      (offset),
                .first0      (first0),
                .first2      (first2),
                .value2      (value2),
                .last3       (last3),
                .scan_first3 (scan_first3),
                .window_low   (window_low),
                .window_span  (window_span),
                .window_empty (window_empty),
                .peak_found  (lane_found[lane]),
                .peak_value  (lane_peak[32*lane +: 32]),
                .peak_word   (lane_word[8*lane +: 8])
            );
        end
    endgenerate

    // merge lane peaks once a pass has written its last sum
    reg [MERGE_DELAY-1:0] merge_wait;
    reg                   merging;
    reg [1:0]             merge_lane;
    reg [5:0]             merge_hypothesis;
    reg                   best_found;
    reg [63:0]            product;
    reg [15:0]            multiplier;
    reg [4:0]             multiply_count;

    wire [5:0]  merge_index = merge_hypothesis + merge_lane;
    wire [31:0] merge_peak = lane_peak[32*merge_lane +: 32];
    wire        merge_take = (merge_index < 6'd32) & lane_found[merge_lane] & (~best_found | (merge_peak > best_peak));
    wire        merge_end = merging & (merge_lane == LANES - 1);

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            merge_wait <= {MERGE_DELAY{1'b0}};
            merging <= 1'b0;
            merge_lane <= 2'd0;
            final_compare <= 1'b0;
            srch_done <= 1'b0;
            best_found <= 1'b0;
            detect <= 1'b0;
        end else if (abort | aborting) begin
            merge_wait <= {MERGE_DELAY{1'b0}};
            merging <= 1'b0;
            final_compare <= 1'b0;
            srch_done <= aborting & (drain_count == 4'd1);
        end else begin
            merge_wait <= {merge_wait[MERGE_DELAY-2:0], cast_pass_end};
            srch_done <= final_compare;
            final_compare <= merge_end & (merge_hypothesis + LANES >= 32);
            if (begin_search) begin
                best_found <= 1'b0;
                detect <= 1'b0;
            end
            if (merge_wait[MERGE_DELAY-1]) begin
                merging <= 1'b1;
                merge_lane <= 2'd0;
            end else if (merging) begin
                merge_lane <= merge_lane + 2'd1;
                if (merge_end)
                    merging <= 1'b0;
            end
            if (merging & merge_take)
                best_found <= 1'b1;
            if (final_compare)
                detect <= best_found & ({best_peak, 16'd0} > product);
        end
    end

    always @(posedge gated_clk) begin
        if (begin_search) begin
            merge_hypothesis <= 6'd0;
            best_peak <= 32'd0;
            best_bin <= 8'd0;
            best_rate <= 5'd0;
        end else if (merging) begin
            if (merge_take) begin
                best_peak <= merge_peak;
                best_bin <= lane_word[8*merge_lane +: 8];
                best_rate <= merge_index[4:0];
            end
            if (merge_end)
                merge_hypothesis <= merge_hypothesis + LANES;
        end
    end

    // threshold * noise sum, one bit per cycle during the second pass
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n)
            multiply_count <= 5'd0;
        else if (abort | aborting)
            multiply_count <= 5'd0;
        else if (merge_end & (merge_hypothesis == 6'd0))
            multiply_count <= 5'd16;
        else if (multiply_count != 5'd0)
            multiply_count <= multiply_count - 5'd1;
    end

    always @(posedge gated_clk) begin
        if (merge_end & (merge_hypothesis == 6'd0)) begin
            product <= 64'd0;
            multiplier <= cfg_threshold;
        end else if (multiply_count != 5'd0) begin
            product <= {product[62:0], 1'b0} + (multiplier[15] ? {16'd0, noise_sum} : 64'd0);
            multiplier <= {multiplier[14:0], 1'b0};
        end
    end

endmodule
