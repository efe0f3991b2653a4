// Acquisition sequencer: capture, FFT, rate search, refinement, handoff to tracking and
// residual check. Every step that decides which samples are used is tied to a sample index:
// after a detection the NCO is loaded and held at nC = nL - 1536, the 256 derotated samples
// from nC refine the frequency, and the NCO is loaded again at nL = n0 + 2048 + EPOCH, where
// the FLL starts. The PLL is enabled or the acquisition restarted at the first sample of
// dump P, and after a failed residual check the tracking unit stops right after that sample.
// The units only have to finish before those samples arrive, which the assertions below
// check.
module acq_control #(
    parameter LANES = 4
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        cmd_start,
    input  wire        cmd_abort,
    input  wire        cfg_auto_restart,
    input  wire        cfg_fourth_power,
    input  wire [15:0] cfg_doppler_low,
    input  wire [15:0] cfg_doppler_high,
    input  wire [15:0] cfg_rate_base,
    input  wire [15:0] cfg_rate_step,
    input  wire [7:0]  cfg_residual_bins,
    input  wire [15:0] cfg_dump_length,
    input  wire [15:0] cfg_fll_settle,

    input  wire        smp_valid,
    input  wire [31:0] smp_index,
    input  wire        smp_mark,
    output reg         mark_arm,
    output reg  [31:0] mark_index,

    output reg         cap_start,
    output reg  [1:0]  cap_source,
    output reg  [15:0] cap_dump,
    input  wire        cap_done,
    input  wire [31:0] cap_index,

    output reg         fft_start,
    output reg  [3:0]  fft_segments,
    input  wire        fft_done,
    input  wire        fft_pwr_valid,
    input  wire [7:0]  fft_pwr_bin,
    input  wire [31:0] fft_pwr_a,
    input  wire [31:0] fft_pwr_b,

    output reg         srch_start,
    output reg         srch_abort,
    input  wire        srch_done,
    input  wire [7:0]  best_bin,
    input  wire [4:0]  best_rate,
    input  wire [31:0] best_peak,
    input  wire [47:0] noise_sum,
    input  wire        detect,

    output reg         trk_load,
    output reg         trk_hold,
    output wire [31:0] trk_freq,
    output wire [31:0] trk_rate,
    output reg         trk_stop,
    output reg         trk_end,
    output reg         trk_pll_en,
    output reg  [16:0] trk_pll_from,
    input  wire        trk_loaded,
    input  wire        trk_ended,
    input  wire        rot_valid,
    input  wire        rot_dump_start,
    input  wire [15:0] rot_dump,

    output reg  [3:0]  st_phase,
    output wire        st_fll,
    output wire        st_pll,
    output wire        st_busy,
    output reg         ev_acq_done,
    output reg         ev_acq_fail,
    output reg         ev_residual_fail,

    output reg  [7:0]  res_bin,
    output reg  [4:0]  res_rate,
    output reg  [31:0] res_peak,
    output reg  [47:0] res_noise,
    output reg  [31:0] res_handoff_freq,
    output reg  [31:0] res_handoff_rate,
    output reg  [31:0] res_handoff_index,
    output reg  [31:0] res_capture_index,
    output reg  [8:0]  res_residual,
    output reg  [7:0]  res_refine
);

    localparam PASSES = (32 + LANES - 1) / LANES;
    localparam [31:0] EPOCH = 10752 + PASSES * 2048;
    localparam [31:0] WINDOW = 2048;
    localparam [16:0] RESIDUAL_SPAN = 256 + 2048;
    localparam [31:0] REFINE_LEAD = 1536;

    localparam [3:0] PHASE_IDLE             = 4'd0;
    localparam [3:0] PHASE_CAPTURE          = 4'd1;
    localparam [3:0] PHASE_FFT              = 4'd2;
    localparam [3:0] PHASE_SEARCH           = 4'd3;
    localparam [3:0] PHASE_DECIDE           = 4'd4;
    localparam [3:0] PHASE_HANDOFF          = 4'd5;
    localparam [3:0] PHASE_FLL              = 4'd6;
    localparam [3:0] PHASE_RESIDUAL_CAPTURE = 4'd7;
    localparam [3:0] PHASE_RESIDUAL_FFT     = 4'd8;
    localparam [3:0] PHASE_PLL              = 4'd9;
    localparam [3:0] PHASE_FAILED           = 4'd10;
    localparam [3:0] PHASE_REFINE           = 4'd11;

    localparam [1:0] SOURCE_NEXT = 2'd0;
    localparam [1:0] SOURCE_MARK = 2'd1;
    localparam [1:0] SOURCE_DUMP = 2'd2;
    localparam [1:0] SOURCE_ROTATED = 2'd3;

    reg detected;

    // The NCO runs held from nC, so phase 5 after a detection counts as tracking.
    wire marked = smp_valid & smp_mark;
    wire tracking = (st_phase == PHASE_FLL) | (st_phase == PHASE_RESIDUAL_CAPTURE) | (st_phase == PHASE_RESIDUAL_FFT) | (st_phase == PHASE_PLL) | (st_phase == PHASE_REFINE) | ((st_phase == PHASE_HANDOFF) & detected);

    assign st_fll = (st_phase == PHASE_FLL) | (st_phase == PHASE_RESIDUAL_CAPTURE) | (st_phase == PHASE_RESIDUAL_FFT);
    assign st_pll = (st_phase == PHASE_PLL);
    assign st_busy = (st_phase != PHASE_IDLE) & (st_phase != PHASE_FAILED);

    // handoff arithmetic
    reg         handoff_start;
    reg         handoff_refine;
    wire        handoff_done;
    wire        handoff_refine_done;
    wire [31:0] handoff_coarse;
    wire [31:0] handoff_freq;
    wire [31:0] handoff_rate;

    // the hold load takes f_C, the load at nL the word reported in HANDOFF_FREQ
    assign trk_freq = trk_hold ? handoff_coarse : res_handoff_freq;
    assign trk_rate = res_handoff_rate;

    // First sample of dump P, nL + S * D + ceil(2304 / D) * D. The second term is built
    // one bit of S per cycle and the third by adding D until it covers 2304 samples.
    reg  [31:0] epoch_index;
    reg  [31:0] refine_index;
    reg  [31:0] restart_index;
    reg  [15:0] dump_length;
    reg  [15:0] settle;
    reg  [31:0] settle_span;
    reg  [16:0] residual_span;
    reg  [15:0] residual_dumps;
    reg  [4:0]  settle_count;
    reg         span_busy;
    reg         restart_pending;

    wire settle_busy = (settle_count != 5'd0);
    wire [3:0] settle_bit = settle_count[3:0] - 4'd1;
    wire span_short = (residual_span < RESIDUAL_SPAN);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settle_count <= 5'd0;
            span_busy <= 1'b0;
            restart_pending <= 1'b0;
        end else if (st_phase == PHASE_CAPTURE && cap_done) begin
            settle_count <= 5'd16;
            span_busy <= 1'b1;
            restart_pending <= 1'b1;
        end else begin
            if (settle_busy)
                settle_count <= settle_count - 5'd1;
            if (!span_short)
                span_busy <= 1'b0;
            if (restart_pending & ~settle_busy & ~span_busy)
                restart_pending <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (st_phase == PHASE_CAPTURE && cap_done) begin
            dump_length <= (cfg_dump_length < 16'd10) ? 16'd10 : cfg_dump_length;
            settle <= cfg_fll_settle;
            settle_span <= 32'd0;
            residual_span <= 17'd0;
            residual_dumps <= 16'd0;
        end else begin
            if (settle_busy)
                settle_span <= {settle_span[30:0], 1'b0} + (settle[settle_bit] ? {16'd0, dump_length} : 32'd0);
            if (span_busy & span_short) begin
                residual_span <= residual_span + {1'b0, dump_length};
                residual_dumps <= residual_dumps + 16'd1;
            end
            if (restart_pending & ~settle_busy & ~span_busy) begin
                restart_index <= epoch_index + settle_span + {15'd0, residual_span};
                trk_pll_from <= {1'b0, settle} + {1'b0, residual_dumps};
            end
        end
    end

    // residual and refinement peak, a tie goes to the lower natural bin
    reg         pair_valid;
    reg  [31:0] pair_value;
    reg  [7:0]  pair_bin;
    reg         residual_found;
    reg  [31:0] residual_value;
    reg  [7:0]  residual_bin;
    reg  [2:0]  residual_wait;
    reg         residual_known;

    wire scanning = ((st_phase == PHASE_RESIDUAL_FFT) | (st_phase == PHASE_REFINE)) & ~residual_known;
    wire pair_high = (fft_pwr_b > fft_pwr_a);
    wire pair_take = pair_valid & (~residual_found | (pair_value > residual_value) | ((pair_value == residual_value) & (pair_bin < residual_bin)));
    wire [7:0] residual_magnitude = residual_bin[7] ? (~residual_bin + 8'd1) : residual_bin;
    wire residual_pass = (residual_magnitude <= cfg_residual_bins);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_valid <= 1'b0;
            residual_found <= 1'b0;
        end else begin
            pair_valid <= scanning & fft_pwr_valid;
            if (fft_start)
                residual_found <= 1'b0;
            else if (pair_take)
                residual_found <= 1'b1;
        end
    end

    always @(posedge clk) begin
        pair_value <= pair_high ? fft_pwr_b : fft_pwr_a;
        pair_bin <= {pair_high, fft_pwr_bin[6:0]};
        if (fft_start) begin
            residual_value <= 32'd0;
            residual_bin <= 8'd0;
        end else if (pair_take) begin
            residual_value <= pair_value;
            residual_bin <= pair_bin;
        end
    end

    handoff #(.LANES(LANES)) u_handoff (
        .clk          (clk),
        .rst_n        (rst_n),
        .start        (handoff_start),
        .bin          (res_bin),
        .hypothesis   (res_rate),
        .rate_base    (cfg_rate_base),
        .rate_step    (cfg_rate_step),
        .fourth_power (cfg_fourth_power),
        .doppler_low  (cfg_doppler_low),
        .doppler_high (cfg_doppler_high),
        .refine       (handoff_refine),
        .refine_bin   (residual_bin),
        .done         (handoff_done),
        .refine_done  (handoff_refine_done),
        .coarse       (handoff_coarse),
        .freq         (handoff_freq),
        .rate         (handoff_rate)
    );

    // sequencer
    reg fft_running;
    reg start_pending;
    reg restart_armed;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fft_running <= 1'b0;
        end else if (fft_start) begin
            fft_running <= 1'b1;
        end else if (fft_done) begin
            fft_running <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            st_phase <= PHASE_IDLE;
            start_pending <= 1'b0;
            detected <= 1'b0;
            restart_armed <= 1'b0;
            residual_wait <= 3'd0;
            residual_known <= 1'b0;
            mark_arm <= 1'b0;
            mark_index <= 32'd0;
            cap_start <= 1'b0;
            cap_source <= SOURCE_NEXT;
            cap_dump <= 16'd0;
            fft_start <= 1'b0;
            fft_segments <= 4'd8;
            srch_start <= 1'b0;
            srch_abort <= 1'b0;
            handoff_start <= 1'b0;
            handoff_refine <= 1'b0;
            trk_load <= 1'b0;
            trk_hold <= 1'b0;
            trk_stop <= 1'b0;
            trk_end <= 1'b0;
            trk_pll_en <= 1'b0;
            ev_acq_done <= 1'b0;
            ev_acq_fail <= 1'b0;
            ev_residual_fail <= 1'b0;
            epoch_index <= 32'd0;
            refine_index <= 32'd0;
            res_bin <= 8'd0;
            res_rate <= 5'd0;
            res_peak <= 32'd0;
            res_noise <= 48'd0;
            res_handoff_freq <= 32'd0;
            res_handoff_rate <= 32'd0;
            res_handoff_index <= 32'd0;
            res_capture_index <= 32'd0;
            res_residual <= 9'd0;
            res_refine <= 8'd0;
        end else begin
            cap_start <= 1'b0;
            fft_start <= 1'b0;
            srch_start <= 1'b0;
            srch_abort <= 1'b0;
            handoff_start <= 1'b0;
            handoff_refine <= 1'b0;
            trk_stop <= 1'b0;
            ev_acq_done <= 1'b0;
            ev_acq_fail <= 1'b0;
            ev_residual_fail <= 1'b0;

            // The marked sample reaches the tracking unit through the sample
            // pipeline, so the load request stays up until the unit reports it.
            if (trk_loaded)
                trk_load <= 1'b0;

            // The end request likewise waits for the marked sample of dump P to reach the
            // tracking unit, which steps it and then stops.
            if (trk_ended)
                trk_end <= 1'b0;

            if (cmd_abort) begin
                st_phase <= PHASE_IDLE;
                start_pending <= 1'b0;
                mark_arm <= 1'b0;
                trk_load <= 1'b0;
                trk_hold <= 1'b0;
                trk_pll_en <= 1'b0;
                trk_stop <= tracking;
                if (tracking)
                    trk_end <= 1'b0;
                srch_abort <= (st_phase == PHASE_SEARCH);
            end else begin
                case (st_phase)
                    PHASE_IDLE, PHASE_FAILED: begin
                        // An FFT left running by an abort must finish before a new
                        // capture overwrites the buffer, so the start waits for it.
                        if (cmd_start | start_pending) begin
                            if (fft_running) begin
                                start_pending <= 1'b1;
                            end else begin
                                start_pending <= 1'b0;
                                cap_start <= 1'b1;
                                cap_source <= SOURCE_NEXT;
                                st_phase <= PHASE_CAPTURE;
                            end
                        end
                    end

                    PHASE_CAPTURE: begin
                        if (cap_done) begin
                            res_capture_index <= cap_index;
                            epoch_index <= cap_index + WINDOW + EPOCH;
                            refine_index <= cap_index + (WINDOW + EPOCH - REFINE_LEAD);
                            fft_start <= 1'b1;
                            fft_segments <= 4'd8;
                            st_phase <= PHASE_FFT;
                        end
                    end

                    PHASE_FFT: begin
                        if (fft_done) begin
                            srch_start <= 1'b1;
                            st_phase <= PHASE_SEARCH;
                        end
                    end

                    PHASE_SEARCH: begin
                        if (srch_done) begin
                            res_bin <= best_bin;
                            res_rate <= best_rate;
                            res_peak <= best_peak;
                            res_noise <= noise_sum;
                            detected <= detect;
                            handoff_start <= 1'b1;
                            st_phase <= PHASE_DECIDE;
                        end
                    end

                    PHASE_DECIDE: begin
                        if (handoff_done) begin
                            res_handoff_freq <= handoff_freq;
                            res_handoff_rate <= handoff_rate;
                            res_handoff_index <= epoch_index;
                            mark_arm <= 1'b1;
                            restart_armed <= ~detected & cfg_auto_restart;

                            // After a detection the NCO is loaded and held at nC, and the
                            // capture waits for its first derotated sample.
                            if (detected) begin
                                trk_load <= 1'b1;
                                trk_hold <= 1'b1;
                                mark_index <= refine_index;
                                cap_start <= 1'b1;
                                cap_source <= SOURCE_ROTATED;
                                residual_known <= 1'b0;
                                residual_wait <= 3'd0;
                                st_phase <= PHASE_REFINE;
                            end else begin
                                mark_index <= epoch_index;
                                if (cfg_auto_restart) begin
                                    cap_start <= 1'b1;
                                    cap_source <= SOURCE_MARK;
                                end
                                st_phase <= PHASE_HANDOFF;
                            end
                        end
                    end

                    PHASE_REFINE: begin
                        if (marked)
                            mark_arm <= 1'b0;

                        if (cap_done) begin
                            fft_start <= 1'b1;
                            fft_segments <= 4'd1;
                        end

                        // the peak pipeline needs two cycles after the last power pair
                        if (fft_done)
                            residual_wait <= 3'd3;
                        else if (residual_wait != 3'd0)
                            residual_wait <= residual_wait - 3'd1;

                        if (residual_wait == 3'd1) begin
                            residual_known <= 1'b1;
                            res_refine <= residual_bin;
                            handoff_refine <= 1'b1;
                        end

                        // The residual capture is armed now, because with S = 0 the first
                        // derotated dump can start right after the load.
                        if (handoff_refine_done) begin
                            res_handoff_freq <= handoff_freq;
                            trk_load <= 1'b1;
                            trk_hold <= 1'b0;
                            mark_index <= epoch_index;
                            mark_arm <= 1'b1;
                            cap_start <= 1'b1;
                            cap_source <= SOURCE_DUMP;
                            cap_dump <= settle;
                            st_phase <= PHASE_HANDOFF;
                        end
                    end

                    PHASE_HANDOFF: begin
                        if (marked) begin
                            mark_arm <= 1'b0;
                            if (detected) begin
                                ev_acq_done <= 1'b1;
                                st_phase <= PHASE_FLL;
                            end else begin
                                ev_acq_fail <= 1'b1;
                                st_phase <= restart_armed ? PHASE_CAPTURE : PHASE_FAILED;
                            end
                        end
                    end

                    PHASE_FLL: begin
                        if (rot_valid & rot_dump_start & (rot_dump == cap_dump))
                            st_phase <= PHASE_RESIDUAL_CAPTURE;
                    end

                    PHASE_RESIDUAL_CAPTURE: begin
                        if (cap_done) begin
                            fft_start <= 1'b1;
                            fft_segments <= 4'd1;
                            residual_known <= 1'b0;
                            residual_wait <= 3'd0;
                            st_phase <= PHASE_RESIDUAL_FFT;
                        end
                    end

                    PHASE_RESIDUAL_FFT: begin
                        // the peak pipeline needs two cycles after the last power pair
                        if (fft_done)
                            residual_wait <= 3'd3;
                        else if (residual_wait != 3'd0)
                            residual_wait <= residual_wait - 3'd1;

                        if (residual_wait == 3'd1) begin
                            residual_known <= 1'b1;
                            res_residual <= {residual_pass, residual_bin};
                            trk_pll_en <= residual_pass;
                            trk_end <= ~residual_pass;
                            mark_index <= restart_index;
                            mark_arm <= 1'b1;
                            restart_armed <= ~residual_pass & cfg_auto_restart;
                            if (~residual_pass & cfg_auto_restart) begin
                                cap_start <= 1'b1;
                                cap_source <= SOURCE_MARK;
                            end
                        end

                        if (residual_known & marked) begin
                            mark_arm <= 1'b0;
                            if (trk_pll_en) begin
                                st_phase <= PHASE_PLL;
                            end else begin
                                ev_residual_fail <= 1'b1;
                                st_phase <= restart_armed ? PHASE_CAPTURE : PHASE_FAILED;
                            end
                        end
                    end

                    PHASE_PLL: begin
                    end

                    default: begin
                        st_phase <= PHASE_IDLE;
                    end
                endcase
            end
        end
    end

    // The mark must be armed before sample nC, nL or the first sample of dump P is
    // accepted, which is before its predecessor leaves on the sample stream. The decision
    // is held to nC even without a detection.
    always @(posedge clk) begin
        if (rst_n & smp_valid) begin
            if ((st_phase == PHASE_FFT) | (st_phase == PHASE_SEARCH) | (st_phase == PHASE_DECIDE))
                assert (smp_index != refine_index - 32'd1);
            if (st_phase == PHASE_REFINE)
                assert (smp_index != epoch_index - 32'd1);
            if (((st_phase == PHASE_FLL) | (st_phase == PHASE_RESIDUAL_CAPTURE) | (st_phase == PHASE_RESIDUAL_FFT)) & ~mark_arm)
                assert (smp_index != restart_index - 32'd1);
        end
    end

endmodule
