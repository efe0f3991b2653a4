// Capture, FFT, search, refinement and handoff from DDC samples, against the reference model
`timescale 1ns / 1ps

`ifndef SEARCH_LANES
`define SEARCH_LANES 4
`endif

module tb_acquisition;

    parameter LANES = `SEARCH_LANES;
    localparam MAX_SAMPLES = 50000;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #6.41 clk = ~clk;

    reg [31:0] samples [0:MAX_SAMPLES-1];
    integer errors;
    reg [31:0] param [0:19];
    reg [31:0] rotated [0:255];
    reg [1023:0] name;

    reg         ddc_valid = 1'b0;
    reg  [15:0] ddc_i = 16'd0;
    reg  [15:0] ddc_q = 16'd0;
    wire        ddc_ready;
    reg         cmd_start = 1'b0;

    wire        mark_arm;
    wire [31:0] mark_index;
    wire        smp_valid;
    wire [15:0] smp_i;
    wire [15:0] smp_q;
    wire [31:0] smp_index;
    wire        smp_mark;
    wire        cap_start;
    wire [1:0]  cap_source;
    wire [15:0] cap_dump;
    wire        cap_done;
    wire [31:0] cap_index;
    wire [7:0]  cap_large;
    wire        cap_wr_en;
    wire [10:0] cap_wr_addr;
    wire [31:0] cap_wr_data;
    wire        fft_start;
    wire [3:0]  fft_segments;
    wire        fft_done;
    wire [31:0] fft_exponent;
    wire        fft_pwr_valid;
    wire [7:0]  fft_pwr_bin;
    wire [31:0] fft_pwr_a;
    wire [31:0] fft_pwr_b;
    wire        cb_rd_en;
    wire [9:0]  cb_rd_addr;
    wire [31:0] cb_rd_data0;
    wire [31:0] cb_rd_data1;
    wire        cb_wr_en;
    wire [9:0]  cb_wr_addr;
    wire [31:0] cb_wr_data0;
    wire [31:0] cb_wr_data1;
    wire        srch_start;
    wire        srch_abort;
    wire        srch_done;
    wire        srch_rd_en;
    wire [10:0] srch_rd_addr;
    wire [31:0] srch_rd_data;
    wire [7:0]  best_bin;
    wire [4:0]  best_rate;
    wire [31:0] best_peak;
    wire [47:0] noise_sum;
    wire        detect;
    wire        trk_load;
    wire        trk_hold;
    wire [31:0] trk_freq;
    wire [31:0] trk_rate;
    wire        trk_stop;
    wire        trk_end;
    wire        trk_pll_en;
    wire [16:0] trk_pll_from;
    wire [3:0]  st_phase;
    wire        st_fll;
    wire        st_pll;
    wire        st_busy;
    wire        ev_acq_done;
    wire        ev_acq_fail;
    wire        ev_residual_fail;
    wire [7:0]  res_bin;
    wire [4:0]  res_rate;
    wire [31:0] res_peak;
    wire [47:0] res_noise;
    wire [31:0] res_handoff_freq;
    wire [31:0] res_handoff_rate;
    wire [31:0] res_handoff_index;
    wire [31:0] res_capture_index;
    wire [8:0]  res_residual;
    wire [7:0]  res_refine;

    integer     loads;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loads <= 0;
        end else if (smp_valid & smp_mark & trk_load) begin
            loads <= loads + 1;
            check(trk_freq == (trk_hold ? param[14] : param[9]), "trk_freq at a load");
            check(smp_index == (trk_hold ? param[15] : param[11]), "load sample");
        end
    end

`ifdef REAL_TRACKING
    // the tracking unit behind the sample pipeline, as in the top level
    wire        trk_loaded;
    wire        trk_ended;
    wire        rot_valid;
    wire [15:0] rot_i;
    wire [15:0] rot_q;
    wire        trk_smp_valid;
    wire        trk_smp_mark;
    wire [15:0] trk_smp_i;
    wire [15:0] trk_smp_q;

    sample_pipe #(
        .STAGES (4)
    ) u_sample_pipe (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (smp_valid),
        .in_mark   (smp_mark),
        .in_i      (smp_i),
        .in_q      (smp_q),
        .out_valid (trk_smp_valid),
        .out_mark  (trk_smp_mark),
        .out_i     (trk_smp_i),
        .out_q     (trk_smp_q)
    );

    tracking u_tracking (
        .clk                (clk),
        .rst_n              (rst_n),
        .smp_valid          (trk_smp_valid),
        .smp_i              (trk_smp_i),
        .smp_q              (trk_smp_q),
        .smp_mark           (trk_smp_mark),
        .trk_load           (trk_load),
        .trk_hold           (trk_hold),
        .trk_freq           (trk_freq),
        .trk_rate           (trk_rate),
        .trk_stop           (trk_stop),
        .trk_end            (trk_end),
        .trk_pll_en         (trk_pll_en),
        .trk_pll_from       (trk_pll_from),
        .cfg_dump_length    (16'd20),
        .cfg_symbol_shift   (5'd3),
        .cfg_fll_gain_acc   (16'h1600),
        .cfg_fll_gain_vel   (16'h1800),
        .cfg_pll_gain_acc   (16'h0400),
        .cfg_pll_gain_vel   (16'h01C0),
        .cfg_pll_gain_phase (16'h2400),
        .cfg_lock_threshold (16'h4000),
        .cfg_lock_count     (8'd16),
        .cfg_slip_threshold (16'h8000),
        .slip_write         (1'b0),
        .slip_value         (16'd0),
        .doppler_low_write  (1'b0),
        .doppler_high_write (1'b0),
        .doppler_data       (16'd0),
        .doppler_low        (),
        .doppler_high       (),
        .dump_level         (),
        .rot_valid          (rot_valid),
        .rot_i              (rot_i),
        .rot_q              (rot_q),
        .rot_dump_start     (),
        .rot_dump           (),
        .rot_hold           (),
        .trk_dump           (),
        .trk_loaded         (trk_loaded),
        .trk_ended          (trk_ended),
        .dem_valid          (),
        .dem_i              (),
        .dem_q              (),
        .dem_lock           (),
        .dem_slip           (),
        .nco_freq           (),
        .nco_rate           (),
        .symbol_count       (),
        .slip_count         (),
        .ev_lock_gained     (),
        .ev_lock_lost       (),
        .ev_slip            (),
        .st_lock            ()
    );
`else
    // the tracking unit reports a load or an end one cycle after its marked sample
    reg         trk_loaded;
    reg         trk_ended;

    always @(posedge clk) begin
        trk_loaded <= rst_n & smp_valid & smp_mark & trk_load;
        trk_ended <= rst_n & smp_valid & smp_mark & trk_end;
    end

    // Tracking stand-in: from the hold load on, the derotated samples of the reference
    // model, one per accepted sample, then zeros.
    reg         rot_valid;
    reg  [15:0] rot_i;
    reg  [15:0] rot_q;
    reg         holding;
    integer     rot_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rot_valid <= 1'b0;
            holding <= 1'b0;
            rot_count <= 0;
        end else begin
            rot_valid <= 1'b0;
            if (smp_valid & ((smp_mark & trk_load & trk_hold) | holding)) begin
                holding <= 1'b1;
                rot_valid <= 1'b1;
                rot_i <= (rot_count < 256) ? rotated[rot_count][31:16] : 16'd0;
                rot_q <= (rot_count < 256) ? rotated[rot_count][15:0] : 16'd0;
                rot_count <= rot_count + 1;
            end
        end
    end
`endif

    wire        fourth_power = param[1][0];
    wire [3:0]  power_gain = param[2][3:0];

    sample_input u_sample_input (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (1'b0),
        .ddc_valid        (ddc_valid),
        .ddc_ready        (ddc_ready),
        .ddc_i            (ddc_i),
        .ddc_q            (ddc_q),
        .mark_arm         (mark_arm),
        .mark_index       (mark_index),
        .smp_valid        (smp_valid),
        .smp_i            (smp_i),
        .smp_q            (smp_q),
        .smp_index        (smp_index),
        .smp_mark         (smp_mark),
        .cfg_fourth_power (fourth_power),
        .cfg_power_gain   (power_gain),
        .rot_valid        (rot_valid),
        .rot_i            (rot_i),
        .rot_q            (rot_q),
        .rot_dump_start   (1'b0),
        .rot_dump         (16'd0),
        .cap_start        (cap_start),
        .cap_source       (cap_source),
        .cap_dump         (cap_dump),
        .cap_done         (cap_done),
        .cap_index        (cap_index),
        .cap_large        (cap_large),
        .cap_wr_en        (cap_wr_en),
        .cap_wr_addr      (cap_wr_addr),
        .cap_wr_data      (cap_wr_data)
    );

    capture_buffer u_capture_buffer (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .cap_start    (cap_start),
        .cap_done     (cap_done),
        .fft_start    (fft_start),
        .fft_done     (fft_done),
        .srch_start   (srch_start),
        .srch_done    (srch_done),
        .cap_wr_en    (cap_wr_en),
        .cap_wr_addr  (cap_wr_addr),
        .cap_wr_data  (cap_wr_data),
        .fft_rd_en    (cb_rd_en),
        .fft_rd_addr  (cb_rd_addr),
        .fft_rd_data0 (cb_rd_data0),
        .fft_rd_data1 (cb_rd_data1),
        .fft_wr_en    (cb_wr_en),
        .fft_wr_addr  (cb_wr_addr),
        .fft_wr_data0 (cb_wr_data0),
        .fft_wr_data1 (cb_wr_data1),
        .srch_rd_en   (srch_rd_en),
        .srch_rd_addr (srch_rd_addr),
        .srch_rd_data (srch_rd_data)
    );

    fft_engine u_fft_engine (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .fft_start     (fft_start),
        .fft_segments  (fft_segments),
        .cap_large     (cap_large),
        .fft_done      (fft_done),
        .fft_exponent  (fft_exponent),
        .fft_pwr_valid (fft_pwr_valid),
        .fft_pwr_bin   (fft_pwr_bin),
        .fft_pwr_a     (fft_pwr_a),
        .fft_pwr_b     (fft_pwr_b),
        .cb_rd_en      (cb_rd_en),
        .cb_rd_addr    (cb_rd_addr),
        .cb_rd_data0   (cb_rd_data0),
        .cb_rd_data1   (cb_rd_data1),
        .cb_wr_en      (cb_wr_en),
        .cb_wr_addr    (cb_wr_addr),
        .cb_wr_data0   (cb_wr_data0),
        .cb_wr_data1   (cb_wr_data1)
    );

    rate_search #(.LANES(LANES)) u_rate_search (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (1'b0),
        .srch_start       (srch_start),
        .srch_abort       (srch_abort),
        .srch_done        (srch_done),
        .srch_rd_en       (srch_rd_en),
        .srch_rd_addr     (srch_rd_addr),
        .srch_rd_data     (srch_rd_data),
        .fft_exponent     (fft_exponent),
        .cfg_fourth_power (fourth_power),
        .cfg_doppler_low  (param[12][15:0]),
        .cfg_doppler_high (param[13][15:0]),
        .cfg_rate_base    (16'hF000),
        .cfg_rate_step    (16'h0100),
        .cfg_threshold    (16'h0C00),
        .best_bin         (best_bin),
        .best_rate        (best_rate),
        .best_peak        (best_peak),
        .noise_sum        (noise_sum),
        .detect           (detect)
    );

    acq_control #(.LANES(LANES)) u_acq_control (
        .clk               (clk),
        .rst_n             (rst_n),
        .cmd_start         (cmd_start),
        .cmd_abort         (1'b0),
        .cfg_auto_restart  (1'b0),
        .cfg_fourth_power  (fourth_power),
        .cfg_doppler_low   (param[12][15:0]),
        .cfg_doppler_high  (param[13][15:0]),
        .cfg_rate_base     (16'hF000),
        .cfg_rate_step     (16'h0100),
        .cfg_residual_bins (8'd2),
        .cfg_dump_length   (16'd20),
        .cfg_fll_settle    (16'd64),
        .smp_valid         (smp_valid),
        .smp_index         (smp_index),
        .smp_mark          (smp_mark),
        .mark_arm          (mark_arm),
        .mark_index        (mark_index),
        .cap_start         (cap_start),
        .cap_source        (cap_source),
        .cap_dump          (cap_dump),
        .cap_done          (cap_done),
        .cap_index         (cap_index),
        .fft_start         (fft_start),
        .fft_segments      (fft_segments),
        .fft_done          (fft_done),
        .fft_pwr_valid     (fft_pwr_valid),
        .fft_pwr_bin       (fft_pwr_bin),
        .fft_pwr_a         (fft_pwr_a),
        .fft_pwr_b         (fft_pwr_b),
        .srch_start        (srch_start),
        .srch_abort        (srch_abort),
        .srch_done         (srch_done),
        .best_bin          (best_bin),
        .best_rate         (best_rate),
        .best_peak         (best_peak),
        .noise_sum         (noise_sum),
        .detect            (detect),
        .trk_load          (trk_load),
        .trk_hold          (trk_hold),
        .trk_loaded        (trk_loaded),
        .trk_freq          (trk_freq),
        .trk_rate          (trk_rate),
        .trk_stop          (trk_stop),
        .trk_end           (trk_end),
        .trk_pll_en        (trk_pll_en),
        .trk_pll_from      (trk_pll_from),
        .trk_ended         (trk_ended),
        .rot_valid         (rot_valid),
        .rot_dump_start    (1'b0),
        .rot_dump          (16'd0),
        .st_phase          (st_phase),
        .st_fll            (st_fll),
        .st_pll            (st_pll),
        .st_busy           (st_busy),
        .ev_acq_done       (ev_acq_done),
        .ev_acq_fail       (ev_acq_fail),
        .ev_residual_fail  (ev_residual_fail),
        .res_bin           (res_bin),
        .res_rate          (res_rate),
        .res_peak          (res_peak),
        .res_noise         (res_noise),
        .res_handoff_freq  (res_handoff_freq),
        .res_handoff_rate  (res_handoff_rate),
        .res_handoff_index (res_handoff_index),
        .res_capture_index (res_capture_index),
        .res_residual      (res_residual),
        .res_refine        (res_refine)
    );

    // samples and timing
    integer    position;
    integer    last_window_cycle;
    integer    cycle;
    integer    done_cycle;
    integer    refine_mark_cycle;
    integer    refine_end_cycle;
    integer    load_cycle;
    reg [31:0] last_mark;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (smp_valid & smp_mark)
            last_mark <= smp_index;
        if (ddc_valid & ddc_ready & (position == 2047))
            last_window_cycle <= cycle;
        if (srch_done & (done_cycle == 0))
            done_cycle <= cycle;
        if (mark_arm & (mark_index == param[15]) & (refine_mark_cycle == 0))
            refine_mark_cycle <= cycle;
        if (mark_arm & (mark_index == param[11]) & (refine_end_cycle == 0))
            refine_end_cycle <= cycle;
        if (smp_valid & smp_mark & (smp_index == param[11]))
            load_cycle <= cycle;
    end

    always @(negedge clk) begin
        if (ddc_valid & ddc_ready)
            position = position + 1;
        ddc_valid = rst_n & ~cmd_start & (position >= 0) & (position < param[0]);
        if (ddc_valid) begin
            ddc_i = samples[position][31:16];
            ddc_q = samples[position][15:0];
        end
    end

    task check;
        input condition;
        input [8*24-1:0] what;
        begin
            if (!condition) begin
                $display("FAIL %0s", what);
                errors = errors + 1;
            end
        end
    endtask

    initial begin
        errors = 0;
        cycle = 0;
        done_cycle = 0;
        refine_mark_cycle = 0;
        refine_end_cycle = 0;
        load_cycle = 0;
        position = -1;
        if (!$value$plusargs("case=%s", name)) begin
            $display("FAIL no +case");
            $finish;
        end
        $readmemh({name, ".samples"}, samples);
        $readmemh({name, ".param"}, param);
        $readmemh({name, ".rotated"}, rotated);

        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (5) @(negedge clk);
        cmd_start = 1'b1;
        @(negedge clk);
        cmd_start = 1'b0;
        repeat (3) @(negedge clk);
        position = 0;

        // A stream that ends just before or at the end of the refinement, where the
        // sequencer must stop in the phase, REFINE_RESULT and HANDOFF_FREQ of the model.
        if ($test$plusargs("stream_end")) begin
            wait (position == param[0]);
            repeat (3000) @(negedge clk);
            check(st_phase == param[17][3:0], "phase at the end");
            check(res_refine == param[18][7:0], "REFINE_RESULT at the end");
            check(res_handoff_freq == param[19], "HANDOFF_FREQ at the end");
            check(loads == 1, "NCO loads");
            $display("RESULT lanes %0d samples up to nC + %0d, phase %0d, refine %0d", LANES,
                     param[0] - 1 - param[15], st_phase, $signed(res_refine));
            if (errors == 0)
                $display("PASS");
            else
                $display("FAIL %0d errors", errors);
            $finish;
        end

        wait (ev_acq_done | ev_acq_fail);
        @(negedge clk);
        check(ev_acq_done == param[8][0] || ev_acq_fail == !param[8][0], "detection");
        check(res_capture_index == 32'd0, "CAPTURE_INDEX");
        check(res_bin == param[3][7:0], "RESULT_BIN");
        check(res_rate == param[4][4:0], "RESULT_RATE");
        check(res_peak == param[5], "RESULT_PEAK");
        check(res_noise == {param[7][15:0], param[6]}, "RESULT_NOISE");
        check(res_handoff_freq == param[9], "HANDOFF_FREQ");
        check(res_handoff_rate == param[10], "HANDOFF_RATE");
        check(res_handoff_index == param[11], "HANDOFF_INDEX");
        check(last_mark == param[11], "handoff epoch");
        check(res_refine == param[16][7:0], "REFINE_RESULT");
        check(loads == (param[8][0] ? 2 : 0), "NCO loads");
        check(st_phase == (param[8][0] ? 4'd6 : 4'd10), "phase after the epoch");

        $display("RESULT lanes %0d bin %0d rate %0d refine %0d search done %0d, nC armed %0d, refinement end %0d, load %0d, event %0d cycles",
                 LANES, $signed(res_bin), res_rate, $signed(res_refine), done_cycle - last_window_cycle,
                 refine_mark_cycle - last_window_cycle,
                 refine_end_cycle - last_window_cycle, load_cycle - last_window_cycle, cycle - last_window_cycle);
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL %0d errors", errors);
        $finish;
    end

    initial begin
        #(13.0 * 60000);
        $display("FAIL timeout in phase %0d", st_phase);
        $finish;
    end

endmodule
