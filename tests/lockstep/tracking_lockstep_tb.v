// Lock-step comparison of a derivative's tracking unit with the compact derivative's

module tracking_lockstep_tb;

    localparam PRINTED_MISMATCHES = 10;

    localparam IDLE = 0;
    localparam LOADING = 1;
    localparam TRACKING = 2;
    localparam HELD = 3;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         scan_en = 1'b0;
    reg         smp_valid = 1'b0;
    reg  [15:0] smp_i = 16'd0;
    reg  [15:0] smp_q = 16'd0;
    reg         smp_mark = 1'b0;
    reg         trk_load = 1'b0;
    reg         trk_hold = 1'b0;
    reg  [31:0] trk_freq = 32'd0;
    reg  [31:0] trk_rate = 32'd0;
    reg         trk_stop = 1'b0;
    reg         trk_end = 1'b0;
    reg         trk_pll_en = 1'b0;
    reg  [16:0] trk_pll_from = 17'd0;
    reg  [15:0] cfg_dump_length = 16'd20;
    reg  [4:0]  cfg_symbol_shift = 5'd3;
    reg  [15:0] cfg_fll_gain_acc = 16'd5632;
    reg  [15:0] cfg_fll_gain_vel = 16'd6144;
    reg  [15:0] cfg_pll_gain_acc = 16'd1024;
    reg  [15:0] cfg_pll_gain_vel = 16'd448;
    reg  [15:0] cfg_pll_gain_phase = 16'd9216;
    reg  [15:0] cfg_lock_threshold = 16'h4000;
    reg  [7:0]  cfg_lock_count = 8'd16;
    reg  [15:0] cfg_slip_threshold = 16'h8000;
    reg         slip_write = 1'b0;
    reg  [15:0] slip_value = 16'd0;
    reg         doppler_low_write = 1'b0;
    reg         doppler_high_write = 1'b0;
    reg  [15:0] doppler_data = 16'd0;

    // Reference outputs
    wire [15:0] reference_doppler_low;
    wire [15:0] reference_doppler_high;
    wire [16:0] reference_dump_level;
    wire        reference_rot_valid;
    wire [15:0] reference_rot_i;
    wire [15:0] reference_rot_q;
    wire        reference_rot_dump_start;
    wire [15:0] reference_rot_dump;
    wire        reference_rot_hold;
    wire        reference_trk_dump;
    wire        reference_trk_loaded;
    wire        reference_trk_ended;
    wire        reference_dem_valid;
    wire [15:0] reference_dem_i;
    wire [15:0] reference_dem_q;
    wire        reference_dem_lock;
    wire        reference_dem_slip;
    wire [31:0] reference_nco_freq;
    wire [31:0] reference_nco_rate;
    wire [31:0] reference_symbol_count;
    wire [31:0] reference_slip_count;
    wire        reference_ev_lock_gained;
    wire        reference_ev_lock_lost;
    wire        reference_ev_slip;
    wire        reference_ev_clamp;
    wire        reference_st_lock;

    // Changed unit's outputs
    wire [15:0] changed_doppler_low;
    wire [15:0] changed_doppler_high;
    wire [16:0] changed_dump_level;
    wire        changed_rot_valid;
    wire [15:0] changed_rot_i;
    wire [15:0] changed_rot_q;
    wire        changed_rot_dump_start;
    wire [15:0] changed_rot_dump;
    wire        changed_rot_hold;
    wire        changed_trk_dump;
    wire        changed_trk_loaded;
    wire        changed_trk_ended;
    wire        changed_dem_valid;
    wire [15:0] changed_dem_i;
    wire [15:0] changed_dem_q;
    wire        changed_dem_lock;
    wire        changed_dem_slip;
    wire [31:0] changed_nco_freq;
    wire [31:0] changed_nco_rate;
    wire [31:0] changed_symbol_count;
    wire [31:0] changed_slip_count;
    wire        changed_ev_lock_gained;
    wire        changed_ev_lock_lost;
    wire        changed_ev_slip;
    wire        changed_ev_clamp;
    wire        changed_st_lock;

    // Run settings and random state
    integer     seed;
    integer     cycles;
    integer     cycle = 0;
    integer     run_cycle;
    reg  [31:0] random_state;

    // Sequencer
    integer     state;
    integer     wait_left;
    integer     mark_wait;
    integer     stop_delay;
    integer     stop_left;
    integer     dump_length;
    integer     symbol_shift;
    reg  [31:0] handoff_freq;
    reg  [31:0] handoff_rate;
    integer     rate_value;
    reg         random_stop;
    reg         previous_slip_write;
    reg         random_update_stop;
    integer     doppler_choice;

    // Sample stream
    integer     valid_left;
    integer     valid_percent;
    reg  [31:0] tone_phase;
    reg  [31:0] tone_freq;
    reg  [31:0] tone_rate;
    integer     amplitude;
    integer     noise;
    integer     symbol;
    integer     symbol_left;
    reg         random_samples;
    real        angle;
    integer     sample_i;
    integer     sample_q;

    // Resets
    integer     reset_next;
    integer     reset_left;
    integer     reset_delay;

    // Results and stimulus counts
    integer     mismatches = 0;
    reg         missed = 1'b0;
    integer     handoffs = 0;
    integer     held_handoffs = 0;
    integer     symbols = 0;
    integer     locks = 0;
    integer     slips = 0;
    integer     clamps = 0;
    integer     stops = 0;
    integer     update_stops = 0;
    integer     slip_writes = 0;
    integer     gap_slip_writes = 0;
    integer     doppler_writes = 0;
    integer     resets = 0;

    always #5 clk = !clk;

    tracking_reference u_reference (
        .clk                (clk),
        .rst_n              (rst_n),
        .smp_valid          (smp_valid),
        .smp_i              (smp_i),
        .smp_q              (smp_q),
        .smp_mark           (smp_mark),
        .trk_load           (trk_load),
        .trk_hold           (trk_hold),
        .trk_freq           (trk_freq),
        .trk_rate           (trk_rate),
        .trk_stop           (trk_stop),
        .trk_end            (trk_end),
        .trk_pll_en         (trk_pll_en),
        .trk_pll_from       (trk_pll_from),
        .cfg_dump_length    (cfg_dump_length),
        .cfg_symbol_shift   (cfg_symbol_shift),
        .cfg_fll_gain_acc   (cfg_fll_gain_acc),
        .cfg_fll_gain_vel   (cfg_fll_gain_vel),
        .cfg_pll_gain_acc   (cfg_pll_gain_acc),
        .cfg_pll_gain_vel   (cfg_pll_gain_vel),
        .cfg_pll_gain_phase (cfg_pll_gain_phase),
        .cfg_lock_threshold (cfg_lock_threshold),
        .cfg_lock_count     (cfg_lock_count),
        .cfg_slip_threshold (cfg_slip_threshold),
        .slip_write         (slip_write),
        .slip_value         (slip_value),
        .doppler_low_write  (doppler_low_write),
        .doppler_high_write (doppler_high_write),
        .doppler_data       (doppler_data),
        .doppler_low        (reference_doppler_low),
        .doppler_high       (reference_doppler_high),
        .dump_level         (reference_dump_level),
        .rot_valid          (reference_rot_valid),
        .rot_i              (reference_rot_i),
        .rot_q              (reference_rot_q),
        .rot_dump_start     (reference_rot_dump_start),
        .rot_dump           (reference_rot_dump),
        .rot_hold           (reference_rot_hold),
        .trk_dump           (reference_trk_dump),
        .trk_loaded         (reference_trk_loaded),
        .trk_ended          (reference_trk_ended),
        .dem_valid          (reference_dem_valid),
        .dem_i              (reference_dem_i),
        .dem_q              (reference_dem_q),
        .dem_lock           (reference_dem_lock),
        .dem_slip           (reference_dem_slip),
        .nco_freq           (reference_nco_freq),
        .nco_rate           (reference_nco_rate),
        .symbol_count       (reference_symbol_count),
        .slip_count         (reference_slip_count),
        .ev_lock_gained     (reference_ev_lock_gained),
        .ev_lock_lost       (reference_ev_lock_lost),
        .ev_slip            (reference_ev_slip),
        .ev_clamp           (reference_ev_clamp),
        .st_lock            (reference_st_lock)
    );

    tracking u_changed (
        .clk                (clk),
`ifdef CLOCK_GATED_TRACKING
        .scan_en            (scan_en),
`endif
        .rst_n              (rst_n),
        .smp_valid          (smp_valid),
        .smp_i              (smp_i),
        .smp_q              (smp_q),
        .smp_mark           (smp_mark),
        .trk_load           (trk_load),
        .trk_hold           (trk_hold),
        .trk_freq           (trk_freq),
        .trk_rate           (trk_rate),
        .trk_stop           (trk_stop),
        .trk_end            (trk_end),
        .trk_pll_en         (trk_pll_en),
        .trk_pll_from       (trk_pll_from),
        .cfg_dump_length    (cfg_dump_length),
        .cfg_symbol_shift   (cfg_symbol_shift),
        .cfg_fll_gain_acc   (cfg_fll_gain_acc),
        .cfg_fll_gain_vel   (cfg_fll_gain_vel),
        .cfg_pll_gain_acc   (cfg_pll_gain_acc),
        .cfg_pll_gain_vel   (cfg_pll_gain_vel),
        .cfg_pll_gain_phase (cfg_pll_gain_phase),
        .cfg_lock_threshold (cfg_lock_threshold),
        .cfg_lock_count     (cfg_lock_count),
        .cfg_slip_threshold (cfg_slip_threshold),
        .slip_write         (slip_write),
        .slip_value         (slip_value),
        .doppler_low_write  (doppler_low_write),
        .doppler_high_write (doppler_high_write),
        .doppler_data       (doppler_data),
        .doppler_low        (changed_doppler_low),
        .doppler_high       (changed_doppler_high),
        .dump_level         (changed_dump_level),
        .rot_valid          (changed_rot_valid),
        .rot_i              (changed_rot_i),
        .rot_q              (changed_rot_q),
        .rot_dump_start     (changed_rot_dump_start),
        .rot_dump           (changed_rot_dump),
        .rot_hold           (changed_rot_hold),
        .trk_dump           (changed_trk_dump),
        .trk_loaded         (changed_trk_loaded),
        .trk_ended          (changed_trk_ended),
        .dem_valid          (changed_dem_valid),
        .dem_i              (changed_dem_i),
        .dem_q              (changed_dem_q),
        .dem_lock           (changed_dem_lock),
        .dem_slip           (changed_dem_slip),
        .nco_freq           (changed_nco_freq),
        .nco_rate           (changed_nco_rate),
        .symbol_count       (changed_symbol_count),
        .slip_count         (changed_slip_count),
        .ev_lock_gained     (changed_ev_lock_gained),
        .ev_lock_lost       (changed_ev_lock_lost),
        .ev_slip            (changed_ev_slip),
        .ev_clamp           (changed_ev_clamp),
        .st_lock            (changed_st_lock)
    );

    // Random numbers from 0 to limit - 1
    // A xorshift of our own rather than $random, so that both simulators draw the same
    // stimulus for a seed and a mismatch seen in one can be replayed in the other.
    function [31:0] draw;
        input [31:0] limit;
        begin
            random_state = random_state ^ (random_state << 13);
            random_state = random_state ^ (random_state >> 17);
            random_state = random_state ^ (random_state << 5);
            draw = random_state % limit;
        end
    endfunction

    function [31:0] word;
        input dummy;
        begin
            word = draw(65536) << 16;
            word = word | draw(65536);
        end
    endfunction

    function [15:0] limit16;
        input integer value;
        begin
            if (value > 32767)
                limit16 = 16'h7FFF;
            else if (value < -32768)
                limit16 = 16'h8000;
            else
                limit16 = value;
        end
    endfunction

    // Acquisition settings and the handoff words
    // Most loads use the reset gains and a symbol shift that puts the symbols near 20,000,
    // so that the loops lock and the lock and slip paths are reached. The rest use
    // random settings.
    task start_acquisition;
        begin
            if (draw(20) == 0)
                dump_length = draw(10);
            else
                dump_length = 10 + draw(55);
            cfg_dump_length = dump_length;
            if (dump_length < 10)
                dump_length = 10;

            random_samples = draw(100) < 15;
            if (draw(10) == 0)
                amplitude = 30000 + draw(15000);
            else
                amplitude = 2000 + draw(12000);
            noise = amplitude / 8;

            if (draw(100) < 70) begin
                cfg_fll_gain_acc = 16'd5632;
                cfg_fll_gain_vel = 16'd6144;
                cfg_pll_gain_acc = 16'd1024;
                cfg_pll_gain_vel = 16'd448;
                cfg_pll_gain_phase = 16'd9216;
                cfg_lock_threshold = 16'h4000;
                cfg_lock_count = 1 + draw(24);
                cfg_slip_threshold = 16'h8000;
                symbol_shift = 0;
                while (((dump_length * amplitude) >> symbol_shift) > 20000)
                    symbol_shift = symbol_shift + 1;
                cfg_symbol_shift = symbol_shift;
            end else begin
                cfg_fll_gain_acc = (draw(4) == 0) ? 16'd0 : draw(65536);
                cfg_fll_gain_vel = (draw(4) == 0) ? 16'd0 : draw(65536);
                cfg_pll_gain_acc = (draw(4) == 0) ? 16'd0 : draw(65536);
                cfg_pll_gain_vel = (draw(4) == 0) ? 16'd0 : draw(65536);
                cfg_pll_gain_phase = (draw(4) == 0) ? 16'd0 : draw(65536);
                cfg_lock_threshold = draw(65536);
                cfg_lock_count = draw(256);
                cfg_slip_threshold = draw(65536);
                cfg_symbol_shift = draw(32);
            end

            handoff_freq = word(0);
            trk_freq = handoff_freq;
            tone_freq = handoff_freq + draw(1 << 22) - (1 << 21);
            if (draw(10) == 0) begin
                handoff_rate = word(0);
                tone_rate = handoff_rate;
            end else begin
                rate_value = draw(8192) - 4096;
                handoff_rate = rate_value;
                if (draw(2) == 0)
                    tone_rate = rate_value + rate_value / 8;
                else
                    tone_rate = rate_value - rate_value / 8;
            end
            trk_rate = handoff_rate;
            trk_pll_en = draw(100) < 85;
            trk_pll_from = (draw(4) == 0) ? 17'd0 : draw(100);
            trk_load = 1'b1;
            trk_hold = draw(100) < 40;
            state = LOADING;
            mark_wait = draw(40);
        end
    endtask

    // Settings
    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("cycles=%d", cycles))
            cycles = 200000;
        if (!$value$plusargs("scan_en=%b", scan_en))
            scan_en = 1'b0;
        random_state = seed ^ 32'h9E37_79B9;
        if (random_state == 32'd0)
            random_state = 32'd1;
    end

    // Stimulus
    initial begin
        state = IDLE;
        wait_left = 100;
        mark_wait = 0;
        stop_delay = 0;
        stop_left = 0;
        valid_left = 0;
        valid_percent = 100;
        tone_phase = 32'd0;
        tone_freq = 32'd0;
        tone_rate = 32'd0;
        amplitude = 8000;
        noise = 1000;
        symbol = 0;
        symbol_left = 10;
        random_samples = 1'b0;
        dump_length = 20;
        reset_left = 0;
        #1;
        reset_next = cycles / 10 + draw(cycles / 5 + 1);

        repeat (5) @(posedge clk);
        #1 rst_n = 1'b1;

        for (run_cycle = 0; run_cycle < cycles; run_cycle = run_cycle + 1) begin
            // Inputs change 1 ns after the edge, as from a flop. Verilator runs a nonblocking
            // assignment in an initial block as a blocking one, and the units would race it.
            @(posedge clk);
            #1;
            previous_slip_write = slip_write;
            slip_write = 1'b0;
            doppler_low_write = 1'b0;
            doppler_high_write = 1'b0;
            smp_mark = 1'b0;

            // Valid pattern
            if (valid_left == 0) begin
                valid_left = 20 + draw(3000);
                case (draw(10))
                    0, 1, 2: valid_percent = 100;
                    3: valid_percent = 30 + draw(50);
                    default: valid_percent = 80 + draw(16);
                endcase
            end
            valid_left = valid_left - 1;

            // Samples: a QPSK tone near the handoff frequency, or random words
            if (draw(100) < valid_percent) begin
                smp_valid = 1'b1;

                // The marked sample of a load starts a symbol, so that the dumps are aligned
                if (state == LOADING && mark_wait == 0) begin
                    smp_mark = 1'b1;
                    mark_wait = 20 + draw(200);
                    symbol = draw(4);
                    symbol_left = dump_length;
                end else if (draw(300) == 0) begin
                    smp_mark = 1'b1;
                end

                if (random_samples) begin
                    smp_i = draw(65536);
                    smp_q = draw(65536);
                end else begin
                    angle = 6.283185307179586 * tone_phase / 4294967296.0 + 0.7853981633974483
                            + 1.5707963267948966 * symbol;
                    sample_i = $rtoi(amplitude * $cos(angle)) + draw(2 * noise + 1) - noise;
                    sample_q = $rtoi(amplitude * $sin(angle)) + draw(2 * noise + 1) - noise;
                    smp_i = limit16(sample_i);
                    smp_q = limit16(sample_q);
                end
                tone_phase = tone_phase + tone_freq;
                tone_freq = tone_freq + tone_rate;
                symbol_left = symbol_left - 1;
                if (symbol_left <= 0) begin
                    symbol = draw(4);
                    symbol_left = dump_length;
                end
            end else begin
                smp_valid = 1'b0;
                smp_i = draw(65536);
                smp_q = draw(65536);
                if (draw(300) == 0)
                    smp_mark = 1'b1;
            end
            if (mark_wait > 0)
                mark_wait = mark_wait - 1;

            // Sequencer: loads, held loads and stops
            trk_stop = 1'b0;
            random_stop = draw(20000) == 0;
            random_update_stop = draw(400) == 0;
            if (stop_left > 0) begin
                trk_stop = 1'b1;
                stop_left = stop_left - 1;
            end else if (stop_delay == 1 || random_stop) begin
                trk_stop = 1'b1;
                stop_left = (draw(5) == 0) ? 1 + draw(5) : 0;
                stop_delay = 0;
                trk_load = 1'b0;
                trk_hold = 1'b0;
                trk_end = 1'b0;
                state = IDLE;
                wait_left = 10 + draw(2000);
            end else begin
                if (stop_delay > 1)
                    stop_delay = stop_delay - 1;
                case (state)
                    IDLE: begin
                        wait_left = wait_left - 1;
                        if (wait_left <= 0)
                            start_acquisition;
                    end
                    LOADING: begin
                        if (reference_trk_loaded) begin
                            if (draw(10) < 7)
                                trk_load = 1'b0;
                            if (reference_rot_hold) begin
                                state = HELD;
                                wait_left = 50 + draw(3000);
                            end else begin
                                state = TRACKING;
                                wait_left = 2000 + draw(30000);
                            end
                        end
                    end
                    HELD: begin
                        wait_left = wait_left - 1;
                        if (wait_left <= 0) begin
                            trk_freq = tone_freq + draw(1 << 22) - (1 << 21);
                            trk_load = 1'b1;
                            trk_hold = draw(10) == 0;
                            state = LOADING;
                            mark_wait = draw(40);
                        end
                    end
                    TRACKING: begin
                        // An end request stops the unit on the next marked sample
                        wait_left = wait_left - 1;
                        if (reference_trk_ended) begin
                            trk_end = 1'b0;
                            state = IDLE;
                            wait_left = 10 + draw(2000);
                        end else if (!trk_end && draw(5000) == 0) begin
                            trk_end = 1'b1;
                        end else if (wait_left <= 0) begin
                            if (draw(10) < 7)
                                stop_delay = 1;
                            else
                                wait_left = 2000 + draw(30000);
                        end else if (reference_dem_valid && stop_delay == 0 && random_update_stop) begin
                            stop_delay = 1 + draw(14);
                        end

                        // Frequency step of 0.004 cycles per sample, for cycle slips
                        if (draw(20000) == 0)
                            tone_freq = tone_freq + ((draw(2) == 0) ? 32'd17179869 : -32'd17179869);
                    end
                endcase
            end

            // Loop settings and trk_pll_en at any time
            if (draw(15000) == 0)
                trk_pll_en = !trk_pll_en;
            if (draw(25000) == 0) begin
                case (draw(8))
                    0: cfg_fll_gain_acc = draw(65536);
                    1: cfg_fll_gain_vel = draw(65536);
                    2: cfg_pll_gain_acc = draw(65536);
                    3: cfg_pll_gain_vel = draw(65536);
                    4: cfg_pll_gain_phase = draw(65536);
                    5: cfg_lock_threshold = draw(65536);
                    6: cfg_lock_count = draw(256);
                    default: cfg_slip_threshold = draw(65536);
                endcase
            end
            if (draw(40000) == 0)
                cfg_dump_length = draw(80);

            // DUMP_SLIP writes, mostly between samples, and sometimes replaced in the next cycle
            // A slip of whole symbols keeps the dumps on the symbols and the loop in lock.
            if (previous_slip_write ? draw(5) == 0 : draw(smp_valid ? 10000 : 1000) == 0) begin
                slip_write = 1'b1;
                case (draw(10))
                    0, 1: slip_value = 16'd0;
                    2, 3, 4: slip_value = dump_length * (1 + draw(2));
                    5: slip_value = draw(256);
                    6: slip_value = draw(1024);
                    default: slip_value = draw(dump_length);
                endcase
            end else begin
                slip_value = draw(65536);
            end

            // Doppler window writes
            // A limit written near the frequency word clamps the loop soon after, and a write
            // of both limits at once leaves a window of one step.
            if (draw(6000) == 0) begin
                doppler_choice = draw(8);
                doppler_low_write = doppler_choice < 4 || doppler_choice == 7;
                doppler_high_write = doppler_choice >= 4;
                case (draw(5))
                    0: doppler_data = draw(65536);
                    1, 2: doppler_data = doppler_low_write ? 16'h8000 : 16'h7FFF;
                    default: doppler_data = doppler_low_write ? reference_nco_freq[31:16] - draw(2048)
                                                              : reference_nco_freq[31:16] + draw(2048);
                endcase
            end else if (reference_nco_freq == 32'h7FFFFFFF && $signed(reference_nco_rate) > 32'sh10000) begin
                // A window of one step at the bottom of the range, written while a large rate
                // holds the word at the top, puts the next sum more than 2^32 above the limit.
                if (draw(200) == 0) begin
                    doppler_low_write = 1'b1;
                    doppler_high_write = 1'b1;
                    doppler_data = 16'h8000;
                end
            end

            // Reset release, and a load with a marked sample in the first cycle after it
            if (reset_left > 0) begin
                reset_left = reset_left - 1;
                if (reset_left == 0) begin
                    rst_n = 1'b1;
                    start_acquisition;
                    mark_wait = 0;
                    smp_valid = 1'b1;
                    smp_mark = 1'b1;
                    if (draw(3) == 0) begin
                        slip_write = 1'b1;
                        slip_value = draw(dump_length);
                    end
                    if (draw(3) == 0) begin
                        doppler_low_write = 1'b1;
                        doppler_data = 16'hA5C3;
                    end
                end
            end

            // Reset in mid-traffic, asserted between clock edges
            if (run_cycle == reset_next) begin
                reset_next = run_cycle + cycles / 10 + draw(cycles / 5 + 1);
                reset_left = 1 + draw(20);
                reset_delay = 1 + draw(7);
                if (reset_delay >= 4)
                    reset_delay = reset_delay + 1;
                state = IDLE;
                wait_left = 1000;
                stop_delay = 0;
                stop_left = 0;
                trk_load = 1'b0;
                trk_hold = 1'b0;
                resets = resets + 1;
                #(reset_delay) rst_n = 1'b0;
            end
        end

        // Report
        // A run whose stimulus missed one of the cases below proves little, so it fails
        // as well.
        @(negedge clk);
        $display("LOCKSTEP %0d cycles, seed %0d: %0d handoffs (%0d held), %0d symbols, %0d lock gains, %0d cycle slips, %0d clamped steps, %0d stop cycles (%0d in a loop update), %0d slip writes (%0d between samples), %0d Doppler writes, %0d resets",
                 cycles, seed, handoffs, held_handoffs, symbols, locks, slips, clamps, stops, update_stops,
                 slip_writes, gap_slip_writes, doppler_writes, resets);
        require("handoff", handoffs);
        require("held handoff", held_handoffs);
        require("symbol", symbols);
        require("stop in a loop update", update_stops);
        require("slip write between samples", gap_slip_writes);
        require("reset", resets);
        if (missed) begin
            $display("LOCKSTEP FAIL");
            $fatal(1, "the stimulus missed a case, try more cycles or another seed");
        end else if (mismatches == 0) begin
            $display("LOCKSTEP PASS");
            $finish;
        end else begin
            $display("LOCKSTEP FAIL");
            $fatal(1, "%0d output mismatches", mismatches);
        end
    end

    task require;
        input [8*32-1:0] name;
        input integer    count;
        begin
            if (count == 0) begin
                $display("MISSED %0s", name);
                missed = 1'b1;
            end
        end
    endtask

    // Output comparison
    task compare;
        input [8*16-1:0] name;
        input [31:0]     reference_value;
        input [31:0]     changed_value;
        begin
            if (reference_value !== changed_value) begin
                mismatches = mismatches + 1;
                if (mismatches <= PRINTED_MISMATCHES)
                    $display("MISMATCH cycle %0d %0s reference %h changed %h", cycle, name, reference_value,
                             changed_value);
            end
        end
    endtask

    always @(posedge clk)
        cycle <= cycle + 1;

    always @(negedge clk) begin
        compare("doppler_low", reference_doppler_low, changed_doppler_low);
        compare("doppler_high", reference_doppler_high, changed_doppler_high);
        compare("dump_level", reference_dump_level, changed_dump_level);
        compare("rot_valid", reference_rot_valid, changed_rot_valid);
        compare("rot_i", reference_rot_i, changed_rot_i);
        compare("rot_q", reference_rot_q, changed_rot_q);
        compare("rot_dump_start", reference_rot_dump_start, changed_rot_dump_start);
        compare("rot_dump", reference_rot_dump, changed_rot_dump);
        compare("rot_hold", reference_rot_hold, changed_rot_hold);
        compare("trk_dump", reference_trk_dump, changed_trk_dump);
        compare("trk_loaded", reference_trk_loaded, changed_trk_loaded);
        compare("trk_ended", reference_trk_ended, changed_trk_ended);
        compare("dem_valid", reference_dem_valid, changed_dem_valid);
        compare("dem_i", reference_dem_i, changed_dem_i);
        compare("dem_q", reference_dem_q, changed_dem_q);
        compare("dem_lock", reference_dem_lock, changed_dem_lock);
        compare("dem_slip", reference_dem_slip, changed_dem_slip);
        compare("nco_freq", reference_nco_freq, changed_nco_freq);
        compare("nco_rate", reference_nco_rate, changed_nco_rate);
        compare("symbol_count", reference_symbol_count, changed_symbol_count);
        compare("slip_count", reference_slip_count, changed_slip_count);
        compare("ev_lock_gained", reference_ev_lock_gained, changed_ev_lock_gained);
        compare("ev_lock_lost", reference_ev_lock_lost, changed_ev_lock_lost);
        compare("ev_slip", reference_ev_slip, changed_ev_slip);
        compare("ev_clamp", reference_ev_clamp, changed_ev_clamp);
        compare("st_lock", reference_st_lock, changed_st_lock);
    end

    // Stimulus counts, from the reference unit
    always @(posedge clk) begin
        if (reference_trk_loaded === 1'b1)
            handoffs = handoffs + 1;
        if (reference_trk_loaded === 1'b1 && reference_rot_hold === 1'b1)
            held_handoffs = held_handoffs + 1;
        if (reference_dem_valid === 1'b1)
            symbols = symbols + 1;
        if (reference_ev_lock_gained === 1'b1)
            locks = locks + 1;
        if (reference_ev_slip === 1'b1)
            slips = slips + 1;
        if (reference_ev_clamp === 1'b1)
            clamps = clamps + 1;
        if (u_reference.input_stop === 1'b1)
            stops = stops + 1;
        if (u_reference.input_stop === 1'b1 && (u_reference.discriminator_busy || u_reference.filter_busy) === 1'b1)
            update_stops = update_stops + 1;
        if (u_reference.input_slip === 1'b1)
            slip_writes = slip_writes + 1;
        if (u_reference.input_slip === 1'b1 && u_reference.active === 1'b1 && u_reference.step === 1'b0
            && u_reference.input_stop === 1'b0)
            gap_slip_writes = gap_slip_writes + 1;
        if ((doppler_low_write || doppler_high_write) === 1'b1)
            doppler_writes = doppler_writes + 1;
    end

endmodule
