// Tracking unit testbench: drives the stimulus file and logs symbols, loads, loop registers and levels

module tb;

    localparam MAXIMUM_CYCLES = 1 << 20;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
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
    reg         end_request = 1'b0;
    reg         trk_pll_en = 1'b0;
    reg  [16:0] trk_pll_from = 17'd0;
    reg  [15:0] cfg_dump_length = 16'd20;
    reg  [4:0]  cfg_symbol_shift = 5'd3;
    reg  [15:0] gains [0:4];
    reg         slip_write = 1'b0;
    reg  [15:0] slip_value = 16'd0;
    reg         doppler_low_write = 1'b0;
    reg         doppler_high_write = 1'b0;
    reg  [15:0] doppler_data = 16'd0;

    wire        rot_valid;
    wire [15:0] rot_i;
    wire [15:0] rot_q;
    wire        rot_dump_start;
    wire [15:0] rot_dump;
    wire        rot_hold;
    wire [15:0] doppler_low;
    wire [15:0] doppler_high;
    wire [16:0] dump_level;
    wire        trk_dump;
    wire        trk_loaded;
    wire        trk_ended;
    wire        dem_valid;
    wire [15:0] dem_i;
    wire [15:0] dem_q;
    wire        dem_lock;
    wire        dem_slip;
    wire [31:0] nco_freq;
    wire [31:0] nco_rate;
    wire [31:0] symbol_count;
    wire [31:0] slip_count;
    wire        ev_lock_gained;
    wire        ev_lock_lost;
    wire        ev_slip;
    wire        st_lock;

    reg  [55:0] stimulus [0:MAXIMUM_CYCLES - 1];
    reg  [31:0] handoff_words [0:7];
    reg  [8*256-1:0] folder;
    reg  [8*256-1:0] log_file;
    integer     settings;
    integer     log;
    integer     cycles;
    integer     cycle;
    integer     scanned;
    integer     dump_length;
    integer     symbol_shift;
    integer     pll_from;
    integer     trace_from;
    integer     handoff_count;
    integer     handoff;
    integer     gain;
    integer     gain_index;

    integer     steps;
    integer     dump_step;
    integer     dump_cycle;
    reg         stepped;
    reg         load_seen;
    reg         level_written;
    integer     load_steps;
    integer     load_cycles;

    always #5 clk = !clk;

    tracking dut (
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
        .cfg_fll_gain_acc   (gains[0]),
        .cfg_fll_gain_vel   (gains[1]),
        .cfg_pll_gain_acc   (gains[2]),
        .cfg_pll_gain_vel   (gains[3]),
        .cfg_pll_gain_phase (gains[4]),
        .cfg_lock_threshold (16'h4000),
        .cfg_lock_count     (8'd16),
        .cfg_slip_threshold (16'h8000),
        .slip_write         (slip_write),
        .slip_value         (slip_value),
        .doppler_low_write  (doppler_low_write),
        .doppler_high_write (doppler_high_write),
        .doppler_data       (doppler_data),
        .doppler_low        (doppler_low),
        .doppler_high       (doppler_high),
        .dump_level         (dump_level),
        .rot_valid          (rot_valid),
        .rot_i              (rot_i),
        .rot_q              (rot_q),
        .rot_dump_start     (rot_dump_start),
        .rot_dump           (rot_dump),
        .rot_hold           (rot_hold),
        .trk_dump           (trk_dump),
        .trk_loaded         (trk_loaded),
        .trk_ended          (trk_ended),
        .dem_valid          (dem_valid),
        .dem_i              (dem_i),
        .dem_q              (dem_q),
        .dem_lock           (dem_lock),
        .dem_slip           (dem_slip),
        .nco_freq           (nco_freq),
        .nco_rate           (nco_rate),
        .symbol_count       (symbol_count),
        .slip_count         (slip_count),
        .ev_lock_gained     (ev_lock_gained),
        .ev_lock_lost       (ev_lock_lost),
        .ev_slip            (ev_slip),
        .st_lock            (st_lock)
    );

    // Settings and stimulus
    initial begin
        if (!$value$plusargs("folder=%s", folder)) begin
            $display("FAIL no +folder");
            $finish;
        end
        settings = $fopen({folder, "/settings.txt"}, "r");
        scanned = $fscanf(settings, "%d %d %d %d %d %d", cycles, dump_length, symbol_shift, pll_from,
                          handoff_count, trace_from);
        for (gain_index = 0; gain_index < 5; gain_index = gain_index + 1) begin
            scanned = $fscanf(settings, "%d", gain);
            gains[gain_index] = gain[15:0];
        end
        for (handoff = 0; handoff < handoff_count; handoff = handoff + 1)
            scanned = $fscanf(settings, "%d %d", handoff_words[2 * handoff], handoff_words[2 * handoff + 1]);
        $fclose(settings);
        $readmemh({folder, "/stimulus.hex"}, stimulus);
        if (!$value$plusargs("log=%s", log_file))
            log_file = {folder, "/simulation.log"};
        log = $fopen(log_file, "w");
    end

    // Reset, the Doppler limits, then one stimulus word per cycle
    initial begin
        cycle = 0;
        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
        @(posedge clk);
        $fdisplay(log, "D %0d %0d", doppler_low, doppler_high);
        doppler_low_write <= 1'b1;
        doppler_data <= 16'hA5C3;
        @(posedge clk);
        doppler_low_write <= 1'b0;
        doppler_high_write <= 1'b1;
        doppler_data <= 16'h3C5A;
        @(posedge clk);
        doppler_high_write <= 1'b0;
        doppler_data <= 16'hFFFF;
        @(posedge clk);
        $fdisplay(log, "D %0d %0d", doppler_low, doppler_high);
        cfg_dump_length <= dump_length[15:0];
        cfg_symbol_shift <= symbol_shift[4:0];
        handoff = 0;
        trk_freq <= handoff_words[0];
        trk_rate <= handoff_words[1];
        trk_pll_from <= pll_from[16:0];
        trk_pll_en <= 1'b1;
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            @(posedge clk);
            slip_value <= stimulus[cycle][55:40];
            end_request <= stimulus[cycle][38];
            slip_write <= stimulus[cycle][37];
            trk_hold <= stimulus[cycle][36];
            trk_stop <= stimulus[cycle][35];
            trk_load <= stimulus[cycle][34];
            smp_valid <= stimulus[cycle][33];
            smp_mark <= stimulus[cycle][32];
            smp_i <= stimulus[cycle][31:16];
            smp_q <= stimulus[cycle][15:0];
        end
        @(posedge clk);
        smp_valid <= 1'b0;
        end_request <= 1'b0;
        trk_stop <= 1'b1;
        @(posedge clk);
        trk_stop <= 1'b0;
        @(posedge clk);
        $fdisplay(log, "END %0d %0d %0d", symbol_count, slip_count, st_lock);
        $fclose(log);
        $finish;
    end

    // The words of the next load follow each load
    always @(posedge clk) begin
        if (trk_loaded) begin
            handoff = handoff + 1;
            trk_freq <= handoff_words[2 * handoff];
            trk_rate <= handoff_words[2 * handoff + 1];
        end
    end

    // An end request stays up until the unit reports the end, as the sequencer holds it
    always @(posedge clk) begin
        if (end_request)
            trk_end <= 1'b1;
        else if (trk_ended)
            trk_end <= 1'b0;
    end

    // Step and latency bookkeeping
    always @(posedge clk) begin
        level_written <= dut.step && !dut.handoff && dut.u_loop_discriminator.c1_valid
                         && dut.u_loop_discriminator.block_last;
        stepped <= dut.step;
        load_seen <= dut.step && dut.u_loop_filter.c8_valid;
        if (dut.step && dut.handoff)
            steps <= 0;
        else if (dut.step)
            steps <= steps + 1;
        if (dut.step && dut.sum_ready) begin
            dump_step <= steps;
            dump_cycle <= cycle;
        end
        if (dut.step && dut.u_loop_filter.c8_valid) begin
            load_steps <= steps - dump_step;
            load_cycles <= cycle - dump_cycle;
        end
    end

    // Control and status outputs must be known from reset on
    always @(posedge clk) begin
        if (rst_n && ^{rot_valid, rot_dump_start, rot_dump, rot_hold, dump_level, doppler_low, doppler_high, trk_dump, trk_loaded, trk_ended, dem_valid, dem_lock, dem_slip,
                       nco_freq, nco_rate, symbol_count, slip_count, ev_lock_gained, ev_lock_lost, ev_slip,
                       st_lock} === 1'bx) begin
            $fdisplay(log, "X %0d", cycle);
            $error("unknown control output in cycle %0d", cycle);
        end
    end

    // Logs
    always @(posedge clk) begin
        if (trk_loaded)
            $fdisplay(log, "H");
        if (trk_ended)
            $fdisplay(log, "N %0d %0d %0d", steps, nco_freq, nco_rate);
        if (rot_valid)
            $fdisplay(log, "R %0d %0d %0d %0d %0d", $signed(rot_i), $signed(rot_q), rot_dump_start, rot_dump, rot_hold);
        if (stepped)
            $fdisplay(log, "F %0d %0d %0d", steps, nco_freq, nco_rate);
        if (level_written)
            $fdisplay(log, "V %0d %0d", steps, dump_level);
        if (dem_valid)
            $fdisplay(log, "S %0d %0d %0d %0d %0d", $signed(dem_i), $signed(dem_q), dem_lock, dem_slip, symbol_count);
        if (load_seen)
            $fdisplay(log, "L %0d %0d %0d %0d %0d", nco_freq, nco_rate, dut.correction, load_steps, load_cycles);
        if (ev_lock_gained)
            $fdisplay(log, "E lock_gained %0d", steps);
        if (ev_lock_lost)
            $fdisplay(log, "E lock_lost %0d", steps);
        if (ev_slip)
            $fdisplay(log, "E slip %0d", steps);
        if (stepped && steps >= trace_from && (dut.symbol_valid || dut.u_loop_discriminator.c1_valid || dut.u_loop_discriminator.c2_valid
                        || dut.loop_valid || dut.u_loop_filter.c4_valid || dut.u_loop_filter.c5_valid
                        || dut.u_loop_filter.c6_valid || dut.u_loop_filter.c7_valid || dut.u_loop_filter.c8_valid))
            $fdisplay(log, "T %0d %0d%0d%0d%0d%0d%0d%0d%0d%0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
                      steps,
                      dut.symbol_valid, dut.u_loop_discriminator.c1_valid, dut.u_loop_discriminator.c2_valid,
                      dut.loop_valid, dut.u_loop_filter.c4_valid, dut.u_loop_filter.c5_valid,
                      dut.u_loop_filter.c6_valid, dut.u_loop_filter.c7_valid, dut.u_loop_filter.c8_valid,
                      $signed(dut.u_loop_discriminator.c1_costas), dut.u_loop_discriminator.c1_magnitude,
                      $signed(dut.fll_sum), dut.pll_on,
                      $signed(dut.fll_error), $signed(dut.pll_error), dut.lock_limit, dut.slip_limit,
                      dut.u_lock_detector.in_phase, dut.u_lock_detector.beyond_slip,
                      $signed(dut.u_loop_filter.c5_acc_step), $signed(dut.u_loop_filter.c5_vel_step),
                      $signed(dut.u_loop_filter.c5_phase_step), dut.u_loop_filter.c6_rate_next,
                      dut.u_loop_filter.c7_freq_step, dut.u_loop_filter.c8_correction,
                      nco_freq, nco_rate, dut.correction, dut.lock, dut.u_lock_detector.counter);
    end

endmodule
