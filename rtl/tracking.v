// Carrier tracking unit
//
// After the handoff on a marked sample, the NCO derotates every accepted sample, the derotated
// samples are summed over dumps of D samples, and each dump is sent out as a symbol and starts a
// loop update that reaches the NCO frequency register 9 steps later. Every register advances only
// on an accepted sample (a step), so the unit behaves the same at any pattern of input gaps and
// the reference model needs no cycle timing. A load with hold runs the NCO and the derotator
// without dumps until a second load on a later marked sample starts tracking. An end request
// stops the unit right after the step of the next marked sample.

module tracking (
    input  wire        clk,
    input  wire        rst_n,

    // Sample stream
    input  wire        smp_valid,
    input  wire [15:0] smp_i,
    input  wire [15:0] smp_q,
    input  wire        smp_mark,

    // Sequencer
    input  wire        trk_load,
    input  wire        trk_hold,
    input  wire [31:0] trk_freq,
    input  wire [31:0] trk_rate,
    input  wire        trk_stop,
    input  wire        trk_end,
    input  wire        trk_pll_en,
    input  wire [16:0] trk_pll_from,

    // Configuration
    input  wire [15:0] cfg_dump_length,
    input  wire [4:0]  cfg_symbol_shift,
    input  wire [15:0] cfg_fll_gain_acc,
    input  wire [15:0] cfg_fll_gain_vel,
    input  wire [15:0] cfg_pll_gain_acc,
    input  wire [15:0] cfg_pll_gain_vel,
    input  wire [15:0] cfg_pll_gain_phase,
    input  wire [15:0] cfg_lock_threshold,
    input  wire [7:0]  cfg_lock_count,
    input  wire [15:0] cfg_slip_threshold,

    // Register file
    input  wire        slip_write,
    input  wire [15:0] slip_value,
    input  wire        doppler_low_write,
    input  wire        doppler_high_write,
    input  wire [15:0] doppler_data,
    output wire [15:0] doppler_low,
    output wire [15:0] doppler_high,
    output wire [16:0] dump_level,

    // Derotated stream
    output reg         rot_valid,
    output wire [15:0] rot_i,
    output wire [15:0] rot_q,
    output reg         rot_dump_start,
    output reg  [15:0] rot_dump,
    output wire        rot_hold,
    output reg         trk_dump,
    output reg         trk_loaded,
    output reg         trk_ended,

    // Symbols
    output reg         dem_valid,
    output wire [15:0] dem_i,
    output wire [15:0] dem_q,
    output reg         dem_lock,
    output reg         dem_slip,

    // Status and events
    output wire [31:0] nco_freq,
    output wire [31:0] nco_rate,
    output reg  [31:0] symbol_count,
    output wire [31:0] slip_count,
    output wire        ev_lock_gained,
    output wire        ev_lock_lost,
    output wire        ev_slip,
    output wire        st_lock
);

    localparam [15:0] MINIMUM_DUMP = 16'd10;

    reg         active;
    reg         holding;
    reg         load_ready;
    reg  [15:0] dump_length;
    reg  [4:0]  symbol_shift;
    reg  [4:0]  fll_shift;

    // Sample pipeline valids
    reg         s1_valid;
    reg         s2_valid;
    reg         s3_valid;
    reg         s4_valid;
    reg         s5_valid;
    reg         rot_dump_end;
    reg         sum_ready;
    reg         symbol_valid;

    // Dump position of the next accepted sample, and the dump flags along the pipeline
    reg  [15:0] position;
    reg  [15:0] skip;
    reg  [15:0] slip_request;
    reg  [15:0] dump_number;
    reg         s1_first;
    reg         s2_first;
    reg         s3_first;
    reg         s4_first;
    reg         s1_last;
    reg         s2_last;
    reg         s3_last;
    reg         s4_last;

    // Input register
    reg         input_valid;
    reg         input_mark;
    reg         input_load;
    reg         input_end;
    reg         input_hold;
    reg         input_slip;
    reg  [15:0] input_slip_value;
    reg         input_stop;
    reg  [15:0] input_i;
    reg  [15:0] input_q;

    wire        handoff = load_ready && input_load && input_valid && input_mark && !input_stop;
    wire        step = input_valid && !input_stop && (active || handoff);
    wire        finish = active && !load_ready && input_end && input_valid && input_mark && !input_stop;
    wire        position_last = position == dump_length - 16'd1;
    wire [15:0] slip_request_next = input_slip ? input_slip_value : slip_request;

    // FLL scale: 10 + 2 * shift - round(log2(D^2)), from D's leading one and the four bits
    // below it, held to 0 to 31
    reg  [3:0]  lead;
    reg  [3:0]  below;
    integer     bit_index;

    always @(*) begin
        lead = 4'd3;
        below = {dump_length[2:0], 1'b0};
        for (bit_index = 4; bit_index < 16; bit_index = bit_index + 1) begin
            if (dump_length[bit_index]) begin
                lead = bit_index;
                below = dump_length[bit_index-1 -: 4];
            end
        end
    end

    wire [5:0]  log_square = {1'b0, lead, 1'b0} + {5'd0, below >= 4'd3} + {5'd0, below >= 4'd11};
    wire signed [7:0] fll_scale = 8'sd10 + {2'b00, symbol_shift, 1'b0} - {2'b00, log_square};

    wire [9:0]  phase_address;
    wire [15:0] sine;
    wire [15:0] cosine;
    wire [31:0] correction;
    wire        lock;
    wire        slip_pending;
    wire        loop_valid;
    wire [15:0] fll_error;
    wire [15:0] pll_error;
    wire        pll_on;
    wire [39:0] fll_sum;
    wire [17:0] costas;
    wire [33:0] lock_limit;
    wire [33:0] slip_limit;
    wire        discriminator_busy;
    wire        filter_busy;

    // The stream and the commands are registered next to the unit, so that the step enable
    // of every register comes from local flops. This adds one cycle of latency only. The end
    // request stops the unit in the cycle after the marked sample's step, so that sample is
    // taken at any pattern of gaps.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
            input_mark <= 1'b0;
            input_load <= 1'b0;
            input_end <= 1'b0;
            input_hold <= 1'b0;
            input_stop <= 1'b0;
            input_slip <= 1'b0;
        end else begin
            input_valid <= smp_valid;
            input_mark <= smp_mark;
            input_load <= trk_load;
            input_end <= trk_end;
            input_hold <= trk_hold;
            input_stop <= trk_stop || finish;
            input_slip <= slip_write;
        end
    end

    always @(posedge clk) begin
        input_i <= smp_i;
        input_q <= smp_q;
        input_slip_value <= slip_value;
    end

    // Tracking state
    // load_ready is idle or held, kept in its own register so that the load select of the
    // frequency register stays as shallow as before the hold was added.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            holding <= 1'b0;
            load_ready <= 1'b1;
            dump_length <= MINIMUM_DUMP;
            symbol_shift <= 5'd0;
        end else if (input_stop) begin
            active <= 1'b0;
            holding <= 1'b0;
            load_ready <= 1'b1;
        end else if (handoff) begin
            active <= 1'b1;
            holding <= input_hold;
            load_ready <= input_hold;
            dump_length <= (cfg_dump_length < MINIMUM_DUMP) ? MINIMUM_DUMP : cfg_dump_length;
            symbol_shift <= cfg_symbol_shift;
        end
    end

    // Follows the two registers above, and is first used by dump 1
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            fll_shift <= 5'd0;
        else if (fll_scale < 8'sd0)
            fll_shift <= 5'd0;
        else if (fll_scale > 8'sd31)
            fll_shift <= 5'd31;
        else
            fll_shift <= fll_scale[4:0];
    end

    // Dump position
    // A DUMP_SLIP write that arrives with a sample counts as arriving before it. The slip
    // starts after the first dump that ends with that sample or later.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position <= 16'd0;
            skip <= 16'd0;
            slip_request <= 16'd0;
            s1_first <= 1'b0;
            s1_last <= 1'b0;
        end else if (step) begin
            if (handoff) begin
                s1_first <= 1'b1;
                s1_last <= 1'b0;
                position <= 16'd1;
                skip <= 16'd0;
                slip_request <= input_slip ? input_slip_value : 16'd0;
            end else if (holding || skip != 16'd0) begin
                s1_first <= 1'b0;
                s1_last <= 1'b0;
                if (!holding)
                    skip <= skip - 16'd1;
                slip_request <= slip_request_next;
            end else begin
                s1_first <= position == 16'd0;
                s1_last <= position_last;
                position <= position_last ? 16'd0 : position + 16'd1;
                if (position_last) begin
                    skip <= slip_request_next;
                    slip_request <= 16'd0;
                end else begin
                    slip_request <= slip_request_next;
                end
            end
        end else if (input_slip) begin
            slip_request <= input_slip_value;
        end
    end

    // Valid chain and dump flags
    // A load flushes the samples still in the pipeline, so a load after a hold starts from the
    // same empty pipeline as a load from idle.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
            s4_valid <= 1'b0;
            s5_valid <= 1'b0;
            rot_dump_end <= 1'b0;
            rot_dump_start <= 1'b0;
            rot_dump <= 16'd0;
            sum_ready <= 1'b0;
            symbol_valid <= 1'b0;
            dump_number <= 16'd0;
        end else if (input_stop) begin
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
            s4_valid <= 1'b0;
            s5_valid <= 1'b0;
            sum_ready <= 1'b0;
            symbol_valid <= 1'b0;
        end else if (step) begin
            s1_valid <= 1'b1;
            sum_ready <= s5_valid && rot_dump_end;
            symbol_valid <= sum_ready;
            if (handoff) begin
                s2_valid <= 1'b0;
                s3_valid <= 1'b0;
                s4_valid <= 1'b0;
                s5_valid <= 1'b0;
                dump_number <= 16'd0;
            end else begin
                s2_valid <= s1_valid;
                s3_valid <= s2_valid;
                s4_valid <= s3_valid;
                s5_valid <= s4_valid;
                if (s4_valid) begin
                    rot_dump_start <= s4_first;
                    rot_dump_end <= s4_last;
                    rot_dump <= dump_number;
                    dump_number <= s4_last ? dump_number + 16'd1 : dump_number;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (step) begin
            s2_first <= s1_first;
            s3_first <= s2_first;
            s4_first <= s3_first;
            s2_last <= s1_last;
            s3_last <= s2_last;
            s4_last <= s3_last;
        end
    end

    // Output pulses and symbol flags
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rot_valid <= 1'b0;
            trk_dump <= 1'b0;
            trk_loaded <= 1'b0;
            trk_ended <= 1'b0;
            dem_valid <= 1'b0;
            dem_lock <= 1'b0;
            dem_slip <= 1'b0;
            symbol_count <= 32'd0;
        end else begin
            rot_valid <= step && s4_valid && !handoff;
            trk_dump <= step && sum_ready;
            trk_loaded <= handoff;
            trk_ended <= finish;
            dem_valid <= step && sum_ready;
            if (input_stop) begin
                dem_lock <= 1'b0;
                dem_slip <= 1'b0;
            end else if (step && handoff) begin
                dem_lock <= 1'b0;
                dem_slip <= 1'b0;
                symbol_count <= 32'd0;
            end else if (step && sum_ready) begin
                dem_lock <= lock;
                dem_slip <= slip_pending;
                symbol_count <= symbol_count + 32'd1;
            end
        end
    end

    carrier_nco u_carrier_nco (
        .clk          (clk),
        .rst_n        (rst_n),
        .step         (step),
        .handoff      (handoff),
        .handoff_freq (trk_freq),
        .freq         (nco_freq),
        .correction   (correction),
        .address      (phase_address)
    );

    sincos_rom u_sincos_rom (
        .clk     (clk),
        .enable  (step),
        .address (phase_address),
        .sine    (sine),
        .cosine  (cosine)
    );

    derotator u_derotator (
        .clk      (clk),
        .step     (step),
        .sample_i (input_i),
        .sample_q (input_q),
        .sine     (sine),
        .cosine   (cosine),
        .rot_i    (rot_i),
        .rot_q    (rot_q)
    );

    integrate_dump u_integrate_dump (
        .clk       (clk),
        .rst_n     (rst_n),
        .step      (step),
        .shift     (symbol_shift),
        .in_valid  (s5_valid),
        .in_first  (rot_dump_start),
        .rot_i     (rot_i),
        .rot_q     (rot_q),
        .sum_ready (sum_ready),
        .symbol_i  (dem_i),
        .symbol_q  (dem_q)
    );

    frequency_detector u_frequency_detector (
        .clk      (clk),
        .rst_n    (rst_n),
        .step     (step),
        .clear    (input_stop),
        .handoff  (handoff),
        .in_valid (s5_valid),
        .in_first (rot_dump_start),
        .sample_i (rot_i),
        .sample_q (rot_q),
        .sum      (fll_sum)
    );

    loop_discriminator u_loop_discriminator (
        .clk            (clk),
        .rst_n          (rst_n),
        .step           (step),
        .clear          (input_stop),
        .handoff        (handoff),
        .in_valid       (symbol_valid),
        .symbol_i       (dem_i),
        .symbol_q       (dem_q),
        .lock_threshold (cfg_lock_threshold),
        .slip_threshold (cfg_slip_threshold),
        .fll_sum        (fll_sum),
        .fll_shift      (fll_shift),
        .pll_enable     (trk_pll_en),
        .pll_from       (trk_pll_from),
        .out_valid      (loop_valid),
        .fll_error      (fll_error),
        .pll_error      (pll_error),
        .pll_on         (pll_on),
        .costas         (costas),
        .lock_limit     (lock_limit),
        .slip_limit     (slip_limit),
        .dump_level     (dump_level),
        .busy           (discriminator_busy)
    );

    assign rot_hold = holding;

    loop_filter u_loop_filter (
        .clk                (clk),
        .rst_n              (rst_n),
        .step               (step),
        .clear              (input_stop),
        .handoff            (handoff),
        .handoff_freq       (trk_freq),
        .handoff_rate       (trk_rate),
        .in_valid           (loop_valid),
        .fll_error          (fll_error),
        .pll_error          (pll_error),
        .fll_gain_acc       (cfg_fll_gain_acc),
        .fll_gain_vel       (cfg_fll_gain_vel),
        .pll_gain_acc       (cfg_pll_gain_acc),
        .pll_gain_vel       (cfg_pll_gain_vel),
        .pll_gain_phase     (cfg_pll_gain_phase),
        .doppler_low_write  (doppler_low_write),
        .doppler_high_write (doppler_high_write),
        .doppler_data       (doppler_data),
        .doppler_low        (doppler_low),
        .doppler_high       (doppler_high),
        .freq               (nco_freq),
        .rate               (nco_rate),
        .correction         (correction),
        .busy               (filter_busy)
    );

    lock_detector u_lock_detector (
        .clk            (clk),
        .rst_n          (rst_n),
        .step           (step),
        .clear          (input_stop),
        .handoff        (handoff),
        .in_valid       (loop_valid),
        .costas         (costas),
        .lock_limit     (lock_limit),
        .slip_limit     (slip_limit),
        .pll_on         (pll_on),
        .lock_count     (cfg_lock_count),
        .symbol_written (sum_ready),
        .lock           (lock),
        .slip_pending   (slip_pending),
        .slip_count     (slip_count),
        .ev_lock_gained (ev_lock_gained),
        .ev_lock_lost   (ev_lock_lost),
        .ev_slip        (ev_slip)
    );

    assign st_lock = lock;

    // A dump must never start an update while the previous one is still in the loop, because
    // the gains assume that every update lands before the next dump (D >= 10).
    always @(posedge clk) begin
        if (step && symbol_valid)
            assert (!discriminator_busy && !filter_busy);
    end

endmodule
