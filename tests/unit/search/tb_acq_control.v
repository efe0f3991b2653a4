// Acquisition sequencer with stand-ins for capture, FFT, search and tracking
`timescale 1ns / 1ps

`ifndef SEARCH_LANES
`define SEARCH_LANES 4
`endif

module tb_acq_control;

    parameter LANES = `SEARCH_LANES;
    localparam PASSES = (32 + LANES - 1) / LANES;
    localparam SEARCH_CYCLES = PASSES * 2072 + 14;
    localparam FFT_WINDOW_CYCLES = 8700;
    localparam FFT_RESIDUAL_CYCLES = 1100;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #6.41 clk = ~clk;

    localparam HEAD = 11;
    localparam STRIDE = 12;

    reg [31:0] param [0:HEAD+4*STRIDE-1];
    reg [1023:0] name;

    wire [31:0] window_to_load = param[0];
    wire [31:0] load_to_pll = param[1];
    wire [15:0] fll_settle = param[2][15:0];
    wire [15:0] dump_config = param[3][15:0];
    wire [15:0] dump_length = (dump_config < 16'd10) ? 16'd10 : dump_config;
    wire [16:0] pll_from = param[10][16:0];

    reg         cmd_start = 1'b0;
    reg         cmd_abort = 1'b0;

    wire        mark_arm;
    wire [31:0] mark_index;
    wire        cap_start;
    wire [1:0]  cap_source;
    wire [15:0] cap_dump;
    reg         cap_done;
    reg  [31:0] cap_index;
    wire        fft_start;
    wire [3:0]  fft_segments;
    reg         fft_done;
    reg         fft_pwr_valid;
    reg  [7:0]  fft_pwr_bin;
    reg  [31:0] fft_pwr_a;
    reg  [31:0] fft_pwr_b;
    wire        srch_start;
    wire        srch_abort;
    reg         srch_done;
    reg  [7:0]  best_bin;
    reg  [4:0]  best_rate;
    reg  [31:0] best_peak;
    reg  [47:0] noise_sum;
    reg         detect;
    wire        trk_load;
    wire        trk_hold;
    reg         trk_loaded;

    // the tracking unit reports a load one cycle after its marked sample
    always @(posedge clk)
        trk_loaded <= rst_n & smp_valid & smp_mark & trk_load;
    wire [31:0] trk_freq;
    wire [31:0] trk_rate;
    wire        trk_stop;
    wire        trk_end;
    wire        trk_ended;
    wire        trk_pll_en;
    wire [16:0] trk_pll_from;
    reg         rot_valid;
    reg         rot_dump_start;
    reg  [15:0] rot_dump;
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

    // sample stream
    reg         accept_next = 1'b1;
    reg         stall = 1'b0;
    reg  [31:0] sample_count;
    reg         smp_valid;
    reg  [31:0] smp_index;
    reg         smp_mark;

    reg  [31:0] hold_before = 32'hFFFF_FFFF;

    always @(negedge clk)
        accept_next = (sample_count == hold_before) ? 1'b0 : stall ? ($random % 5 != 0) : 1'b1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_count <= 32'd0;
            smp_valid <= 1'b0;
            smp_index <= 32'd0;
            smp_mark <= 1'b0;
        end else begin
            smp_valid <= accept_next;
            smp_mark <= accept_next & mark_arm & (sample_count == mark_index);
            if (accept_next) begin
                sample_count <= sample_count + 32'd1;
                smp_index <= sample_count;
            end
        end
    end

    acq_control #(.LANES(LANES)) dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .cmd_start         (cmd_start),
        .cmd_abort         (cmd_abort),
        .cfg_auto_restart  (1'b1),
        .cfg_fourth_power  (param[7][0]),
        .cfg_doppler_low   (param[8][15:0]),
        .cfg_doppler_high  (param[9][15:0]),
        .cfg_rate_base     (param[5][15:0]),
        .cfg_rate_step     (param[6][15:0]),
        .cfg_residual_bins (param[4][7:0]),
        .cfg_dump_length   (dump_config),
        .cfg_fll_settle    (fll_settle),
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
        .rot_dump_start    (rot_dump_start),
        .rot_dump          (rot_dump),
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

    // register file, for the phase gate of DUMP_SLIP
    reg         request = 1'b0;
    reg  [31:0] request_data = 32'd0;
    wire        acknowledge;
    wire        slip_write;
    wire [15:0] slip_value;

    register_file u_registers (
        .clk                (clk),
        .rst_n              (rst_n),
        .request            (request),
        .request_write      (1'b1),
        .request_address    (10'h016),
        .request_data       (request_data),
        .request_strobe     (4'h3),
        .acknowledge        (acknowledge),
        .response_data      (),
        .response_error     (),
        .irq_pending        (),
        .doppler_low        (16'h8000),
        .doppler_high       (16'h7FFF),
        .slip_write         (slip_write),
        .slip_value         (slip_value),
        .st_phase           (st_phase),
        .st_lock            (1'b0),
        .st_fll             (st_fll),
        .st_pll             (st_pll),
        .st_busy            (st_busy),
        .ev_acq_done        (1'b0),
        .ev_acq_fail        (1'b0),
        .ev_residual_fail   (1'b0),
        .ev_lock_gained     (1'b0),
        .ev_lock_lost       (1'b0),
        .ev_slip            (1'b0),
        .res_bin            (res_bin),
        .res_rate           (res_rate),
        .res_peak           (res_peak),
        .res_noise          (res_noise),
        .res_handoff_freq   (res_handoff_freq),
        .res_handoff_rate   (res_handoff_rate),
        .res_handoff_index  (res_handoff_index),
        .res_capture_index  (res_capture_index),
        .res_residual       (res_residual),
        .res_refine         (res_refine),
        .dump_level         (17'd0),
        .nco_freq           (32'd0),
        .nco_rate           (32'd0),
        .symbol_count       (32'd0),
        .slip_count         (32'd0)
    );

    integer slip_writes = 0;
    reg [15:0] slip_last;

    always @(posedge clk) begin
        if (slip_write) begin
            slip_writes = slip_writes + 1;
            slip_last = slip_value;
        end
    end

    // one DUMP_SLIP write, performed at the first clk edge after the call
    task write_slip;
        input [15:0] value;
        begin
            request_data = {16'd0, value};
            request = 1'b1;
            @(posedge clk);
            #1;
            request = 1'b0;
            @(posedge clk);
            #1;
        end
    endtask

    // tracking stand-in: dumps counted from the load sample, none while held. The marked
    // sample reaches the real unit END_DELAY cycles after the sequencer, through the sample
    // pipeline, and the unit ends on it if trk_end is still up then.
    localparam END_DELAY = 6;

    reg        loaded;
    reg        holding;
    reg [31:0] rot_index;
    reg [31:0] load_index;
    reg [31:0] offset;
    reg [END_DELAY-1:0] delayed_mark;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            delayed_mark <= {END_DELAY{1'b0}};
        else
            delayed_mark <= {delayed_mark[END_DELAY-2:0], smp_valid & smp_mark};
    end

    assign trk_ended = loaded & ~holding & delayed_mark[END_DELAY-1] & trk_end;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loaded <= 1'b0;
            rot_valid <= 1'b0;
            rot_dump_start <= 1'b0;
            rot_dump <= 16'd0;
        end else begin
            rot_valid <= 1'b0;
            if (trk_stop | trk_ended) begin
                loaded <= 1'b0;
            end else if (smp_valid & smp_mark & trk_load) begin
                loaded <= 1'b1;
                holding <= trk_hold;
                load_index <= smp_index;
                rot_index <= smp_index;
                rot_valid <= 1'b1;
                rot_dump_start <= ~trk_hold;
                rot_dump <= 16'd0;
            end else if (loaded & smp_valid) begin
                offset = smp_index - load_index;
                rot_index <= smp_index;
                rot_valid <= 1'b1;
                rot_dump_start <= ~holding & ((offset % dump_length) == 0);
                rot_dump <= holding ? 16'd0 : offset / dump_length;
            end
        end
    end

    // capture stand-in
    reg        capture_busy;
    reg        capture_started;
    reg [1:0]  source;
    reg [15:0] start_dump;
    reg [31:0] first_rotated;
    integer    capture_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_busy <= 1'b0;
            cap_done <= 1'b0;
            cap_index <= 32'd0;
        end else begin
            cap_done <= 1'b0;
            if (cap_start) begin
                capture_busy <= 1'b1;
                capture_started <= 1'b0;
                source <= cap_source;
                start_dump <= cap_dump;
                capture_count <= 0;
            end else if (capture_busy & ~capture_started) begin
                if (((source == 2'd0) & smp_valid) | ((source == 2'd1) & smp_valid & smp_mark)) begin
                    capture_started <= 1'b1;
                    capture_count <= 1;
                    cap_index <= smp_index;
                end else if ((source == 2'd2) & rot_valid & rot_dump_start & (rot_dump == start_dump)) begin
                    capture_started <= 1'b1;
                    capture_count <= 1;
                end else if ((source == 2'd3) & rot_valid) begin
                    capture_started <= 1'b1;
                    capture_count <= 1;
                    first_rotated <= rot_index;
                end
            end else if (capture_busy) begin
                if (source[1] ? rot_valid : smp_valid)
                    capture_count <= capture_count + 1;
                if (capture_count == (source[1] ? 256 : 2048)) begin
                    capture_busy <= 1'b0;
                    cap_done <= 1'b1;
                end
            end
        end
    end

    // FFT stand-in, residual power pairs in bit-reversed order
    integer    fft_timer;
    integer    attempt;
    reg [3:0]  fft_count;
    reg [6:0]  pair;
    reg [7:0]  planted;

    function [6:0] reverse7;
        input [6:0] value;
        integer bit_index;
        begin
            for (bit_index = 0; bit_index < 7; bit_index = bit_index + 1)
                reverse7[bit_index] = value[6 - bit_index];
        end
    endfunction

    function [31:0] residual_power;
        input [7:0] bin_index;
        begin
            if (bin_index == planted || bin_index == planted + 8'd1)
                residual_power = 32'd50000;
            else
                residual_power = 32'd100 + bin_index;
        end
    endfunction

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fft_timer <= 0;
            fft_done <= 1'b0;
            fft_pwr_valid <= 1'b0;
        end else begin
            fft_done <= 1'b0;
            fft_pwr_valid <= 1'b0;
            if (fft_start) begin
                fft_timer <= (fft_segments == 4'd1) ? FFT_RESIDUAL_CYCLES : FFT_WINDOW_CYCLES;
                fft_count <= fft_segments;
                planted <= (st_phase == 4'd11) ? param[HEAD + 10 + STRIDE*attempt][7:0] : param[HEAD + 6 + STRIDE*attempt][7:0];
            end else if (fft_timer > 0) begin
                fft_timer <= fft_timer - 1;
                if (fft_count == 4'd1 && fft_timer <= 200 && fft_timer > 72) begin
                    pair = reverse7(200 - fft_timer);
                    fft_pwr_valid <= 1'b1;
                    fft_pwr_bin <= {1'b0, pair};
                    fft_pwr_a <= residual_power({1'b0, pair});
                    fft_pwr_b <= residual_power({1'b1, pair});
                end
                if (fft_timer == 1)
                    fft_done <= 1'b1;
            end
        end
    end

    // search stand-in
    integer search_timer;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            search_timer <= 0;
            srch_done <= 1'b0;
        end else begin
            srch_done <= 1'b0;
            if (srch_start) begin
                search_timer <= SEARCH_CYCLES;
            end else if (search_timer > 0) begin
                search_timer <= search_timer - 1;
                if (search_timer == 1) begin
                    srch_done <= 1'b1;
                    best_bin <= param[HEAD + 0 + STRIDE*attempt][7:0];
                    best_rate <= param[HEAD + 1 + STRIDE*attempt][4:0];
                    best_peak <= param[HEAD + 2 + STRIDE*attempt];
                    noise_sum <= {param[HEAD + 4 + STRIDE*attempt][15:0], param[HEAD + 3 + STRIDE*attempt]};
                    detect <= param[HEAD + 5 + STRIDE*attempt][0];
                end
            end
        end
    end

    // checks
    integer    errors;
    integer    events;
    reg [31:0] last_mark;
    reg [31:0] window_index;
    reg [31:0] load_expected;
    reg [31:0] pll_expected;
    reg        pll_before = 1'b0;
    integer    pll_from_checks;
    integer    residual_fails;

    task check;
        input condition;
        input [8*40-1:0] what;
        begin
            if (!condition) begin
                $display("FAIL attempt %0d: %0s", attempt, what);
                errors = errors + 1;
            end
        end
    endtask

    always @(posedge clk) begin
        if (smp_valid & smp_mark)
            last_mark <= smp_index;
        if (cap_done & ~source[1])
            window_index <= cap_index;
        if (srch_start)
            attempt <= attempt + 1;
        if (smp_valid & smp_mark & trk_load) begin
            check(trk_freq == param[HEAD + (trk_hold ? 11 : 7) + STRIDE*attempt], "trk_freq");
            check(trk_rate == param[HEAD + 8 + STRIDE*attempt], "trk_rate");
            check(smp_index == window_index + window_to_load - (trk_hold ? 32'd1536 : 32'd0), "load sample");
            if (!trk_hold) begin
                check(trk_pll_from == pll_from, "trk_pll_from");
                pll_from_checks = pll_from_checks + 1;
            end
        end
        if (cap_done & (source == 2'd3))
            check(first_rotated == window_index + window_to_load - 32'd1536, "refinement capture start");
    end

    always @(negedge clk) begin
        if (rst_n & (ev_acq_done | ev_acq_fail)) begin
            events = events + 1;
            load_expected = window_index + window_to_load;
            pll_expected = load_expected + load_to_pll;
            $display("EVENT %0s at sample %0d, window %0d", ev_acq_done ? "acq_done" : "acq_fail", last_mark, window_index);
            check(last_mark == load_expected, "handoff epoch");
            check(ev_acq_done == param[HEAD + 5 + STRIDE*attempt][0], "detection");
            check(res_capture_index == window_index, "CAPTURE_INDEX");
            check(res_handoff_index == load_expected, "HANDOFF_INDEX");
            check(res_handoff_freq == param[HEAD + 7 + STRIDE*attempt], "HANDOFF_FREQ");
            check(res_handoff_rate == param[HEAD + 8 + STRIDE*attempt], "HANDOFF_RATE");
            check(res_refine == (ev_acq_done ? param[HEAD + 10 + STRIDE*attempt][7:0] : 8'd0), "REFINE_RESULT");
            check(res_bin == param[HEAD + 0 + STRIDE*attempt][7:0], "RESULT_BIN");
            check(res_rate == param[HEAD + 1 + STRIDE*attempt][4:0], "RESULT_RATE");
            check(res_peak == param[HEAD + 2 + STRIDE*attempt], "RESULT_PEAK");
            check(res_noise == {param[HEAD + 4 + STRIDE*attempt][15:0], param[HEAD + 3 + STRIDE*attempt]}, "RESULT_NOISE");
            check(st_phase == (ev_acq_done ? 4'd6 : 4'd1), "phase after the epoch");
        end
        if (rst_n & ev_residual_fail) begin
            events = events + 1;
            residual_fails = residual_fails + 1;
            $display("EVENT residual_fail at sample %0d, residual %h", last_mark, res_residual);
            check(trk_end, "trk_end at a failed check");
            check(last_mark == pll_expected, "residual epoch");
            check(res_residual == {1'b0, param[HEAD + 6 + STRIDE*attempt][7:0]}, "RESIDUAL_RESULT");
            check(param[HEAD + 9 + STRIDE*attempt] == 0, "residual pass");
            check(st_phase == 4'd1, "restart phase");
        end
        if (rst_n & st_pll & ~pll_before) begin
            events = events + 1;
            $display("EVENT pll at sample %0d, residual %h", last_mark, res_residual);
            check(last_mark == pll_expected, "PLL epoch");
            check(res_residual == {1'b1, param[HEAD + 6 + STRIDE*attempt][7:0]}, "RESIDUAL_RESULT");
            check(trk_pll_en, "trk_pll_en");
        end
        pll_before = st_pll;
    end

    // trk_stop only follows an abort. trk_end rises only at a failed residual check in phase 8,
    // and falls the cycle after trk_ended, or after an abort in phase 8.
    reg        abort_before = 1'b0;
    reg        end_before = 1'b0;
    reg        ended_before = 1'b0;
    reg [3:0]  phase_before = 4'd0;
    integer    end_requests;
    integer    ends_reported;

    always @(posedge clk) begin
        if (rst_n) begin
            check(!trk_stop || abort_before, "trk_stop without an abort");
            if (trk_end & ~end_before) begin
                end_requests = end_requests + 1;
                check(phase_before == 4'd8 && param[HEAD + 9 + STRIDE*attempt] == 0, "trk_end without a failed check");
            end
            if (~trk_end & end_before)
                check(ended_before || (abort_before && phase_before == 4'd8), "trk_end dropped before trk_ended");
            check(!(trk_end && ended_before), "trk_end held after trk_ended");
            if (trk_ended)
                ends_reported = ends_reported + 1;
        end
        abort_before <= cmd_abort;
        end_before <= trk_end;
        ended_before <= trk_ended;
        phase_before <= st_phase;
    end

    integer end_abort;

    initial begin
        errors = 0;
        events = 0;
        pll_from_checks = 0;
        residual_fails = 0;
        end_requests = 0;
        ends_reported = 0;
        attempt = -1;
        end_abort = 0;
        if (!$value$plusargs("vectors=%s", name)) begin
            $display("FAIL no +vectors");
            $finish;
        end
        $readmemh(name, param);
        stall = $test$plusargs("stall");
        if (!$value$plusargs("end_abort=%d", end_abort))
            end_abort = 0;

        repeat (3) @(negedge clk);
        check(^{mark_arm, mark_index, cap_start, cap_source, cap_dump, fft_start, fft_segments, srch_start,
                srch_abort, trk_load, trk_freq, trk_rate, trk_stop, trk_end, trk_pll_en, st_phase, st_fll, st_pll, st_busy,
                ev_acq_done, ev_acq_fail, ev_residual_fail} !== 1'bx, "known outputs in reset");
        check(^{res_bin, res_rate, res_peak, res_noise, res_handoff_freq, res_handoff_rate, res_handoff_index,
                res_capture_index, res_residual} !== 1'bx, "known results in reset");
        rst_n = 1'b1;
        repeat (50) @(negedge clk);

        cmd_start = 1'b1;
        @(negedge clk);
        cmd_start = 1'b0;

        // P beyond 16 bits: abort once the FLL runs from nL
        if ($test$plusargs("far")) begin
            wait (st_phase == 4'd6);
            repeat (100) @(negedge clk);
            check(pll_from_checks == 1, "one load at nL");
            cmd_abort = 1'b1;
            @(negedge clk);
            cmd_abort = 1'b0;
            check(trk_stop == 1'b1, "trk_stop on abort in phase 6");
            @(negedge clk);
            check(st_phase == 4'd0 && !mark_arm && !st_busy, "idle after abort in phase 6");
            finish_run;
        end

        // An abort in phase 8 with trk_end up stops tracking and drops trk_end. One right after
        // sample nR has passed the sequencer finds it in phase 1 and leaves trk_end up, so the
        // unit still ends on that sample.
        if (end_abort == 1) begin
            wait (trk_end || ev_residual_fail);
            repeat (20) @(negedge clk);
            check(st_phase == 4'd8, "phase 8 with trk_end");
            cmd_abort = 1'b1;
            @(negedge clk);
            cmd_abort = 1'b0;
            check(trk_stop == 1'b1 && trk_end == 1'b0, "trk_stop on abort in phase 8");
            @(negedge clk);
            check(st_phase == 4'd0 && !mark_arm && !st_busy, "idle after abort in phase 8");
            repeat (3000) @(negedge clk);
            check(ends_reported == 0, "no trk_ended after an abort");
            finish_run;
        end
        if (end_abort == 2) begin
            wait (ev_residual_fail);
            @(negedge clk);
            cmd_abort = 1'b1;
            @(negedge clk);
            cmd_abort = 1'b0;
            check(trk_stop == 1'b0 && trk_end == 1'b1, "trk_end kept on abort after nR");
            repeat (END_DELAY + 2) @(negedge clk);
            check(trk_end == 1'b0 && st_phase == 4'd0, "trk_end after trk_ended");
            check(ends_reported == 1, "one trk_ended after nR");
            finish_run;
        end

        wait (st_phase == 4'd9);
        repeat (100) @(negedge clk);
        cmd_abort = 1'b1;
        @(negedge clk);
        cmd_abort = 1'b0;
        check(trk_stop == 1'b1, "trk_stop on abort");
        @(negedge clk);
        check(st_phase == 4'd0 && !trk_pll_en && !mark_arm && !st_busy, "idle after abort");
        check(events == 5, "five events");

        // a new acquisition, aborted while the NCO is held
        repeat (10) @(negedge clk);
        cmd_start = 1'b1;
        @(negedge clk);
        cmd_start = 1'b0;
        wait (st_phase == 4'd11 && last_mark == window_index + window_to_load - 32'd1536);
        repeat (20) @(negedge clk);
        check(!st_fll && st_busy, "phase 11 status");
        cmd_abort = 1'b1;
        @(negedge clk);
        cmd_abort = 1'b0;
        check(trk_stop == 1'b1, "trk_stop on abort in phase 11");
        @(negedge clk);
        check(st_phase == 4'd0 && !trk_load && !mark_arm && !st_busy, "idle after abort in phase 11");
        check(pll_from_checks == 2, "two loads at nL");
        check(end_requests == residual_fails && ends_reported == residual_fails, "one end per failed check");
        finish_run;
    end

    task finish_run;
        begin
            $display("RESULT lanes %0d events %0d, P %0d, residual fails %0d, ends requested %0d and reported %0d",
                     LANES, events, trk_pll_from, residual_fails, end_requests, ends_reported);
            if (errors == 0)
                $display("PASS");
            else
                $display("FAIL %0d errors", errors);
            $finish;
        end
    endtask

    // DUMP_SLIP around nR, the first sample of dump P. A write made while the stream waits
    // before sample k (+slip_held) is taken only for k = nR + 1. With the stream running
    // (+slip_edge=N) the write is performed N edges after the edge that presents sample nR,
    // and is taken from N = 2 on.
    integer slip_edge;
    integer sample_offset;
    integer slips_before;

    initial begin
        slip_edge = 0;
        if ($test$plusargs("slip_held") | $value$plusargs("slip_edge=%d", slip_edge)) begin
            wait (rst_n);
            wait (st_phase == 4'd8 && attempt >= 0 && param[HEAD + 9 + STRIDE*attempt] == 1);
            if (slip_edge == 0) begin
                for (sample_offset = -1; sample_offset <= 1; sample_offset = sample_offset + 1) begin
                    hold_before = pll_expected + sample_offset;
                    wait (sample_count == hold_before);
                    repeat (8) @(negedge clk);
                    slips_before = slip_writes;
                    write_slip(16'd3 + sample_offset);
                    repeat (3) @(negedge clk);
                    check((slip_writes - slips_before) == (sample_offset > 0 ? 1 : 0), "DUMP_SLIP held around nR");
                    $display("SLIP written before sample nR %0s %0d: %0s", sample_offset < 0 ? "-" : "+", sample_offset < 0 ? -sample_offset : sample_offset,
                             (slip_writes - slips_before) ? "taken" : "ignored");
                end
                hold_before = 32'hFFFF_FFFF;
            end else begin
                do @(negedge clk); while (!(smp_valid && smp_index == pll_expected));
                repeat (slip_edge - 1) @(negedge clk);
                slips_before = slip_writes;
                write_slip(16'd7);
                repeat (3) @(negedge clk);
                check((slip_writes - slips_before) == (slip_edge >= 2 ? 1 : 0), "DUMP_SLIP at the edge of nR");
                $display("SLIP performed %0d edges after sample nR: %0s", slip_edge, (slip_writes - slips_before) ? "taken" : "ignored");
            end
            check(slip_writes == 0 || slip_last == (slip_edge == 0 ? 16'd4 : 16'd7), "DUMP_SLIP value");
        end
    end

    initial begin
        #(13.0 * 400000);
        $display("FAIL timeout in phase %0d", st_phase);
        $finish;
    end

endmodule
