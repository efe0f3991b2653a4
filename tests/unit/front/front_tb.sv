// Unit testbench for the capture path and the FFT engine
`timescale 1ns / 1ps

module front_tb;

    localparam real PERIOD = 12.82;
    localparam integer MAX_SAMPLES = 8192;
    localparam integer DUMP_LENGTH = 20;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #(PERIOD / 2.0) clk = ~clk;

    // stimulus and settings
    reg [31:0] ddc_samples [0:MAX_SAMPLES-1];
    reg [31:0] rot_samples [0:MAX_SAMPLES-1];
    integer    ddc_count;
    integer    rot_count;
    integer    source;
    integer    fourth;
    integer    gain;
    integer    gaps;
    integer    mark;
    integer    residual_dump;
    integer    seed;
    integer    reset_in_fft;
    integer    rotated;
    integer    out;
    string     ddc_file;
    string     rot_file;
    string     out_file;

    // design under test
    reg         ddc_valid = 1'b0;
    reg  [15:0] ddc_i = 16'd0;
    reg  [15:0] ddc_q = 16'd0;
    wire        ddc_ready;
    reg         mark_arm = 1'b0;
    reg  [31:0] mark_index = 32'd0;
    wire        smp_valid;
    wire [15:0] smp_i;
    wire [15:0] smp_q;
    wire [31:0] smp_index;
    wire        smp_mark;
    reg         cfg_fourth_power = 1'b0;
    reg  [3:0]  cfg_power_gain = 4'd0;
    reg         rot_valid = 1'b0;
    reg  [15:0] rot_i = 16'd0;
    reg  [15:0] rot_q = 16'd0;
    reg         rot_dump_start = 1'b0;
    reg  [15:0] rot_dump = 16'd0;
    reg         cap_start = 1'b0;
    reg  [1:0]  cap_source = 2'd0;
    reg  [15:0] cap_dump = 16'd0;
    wire        cap_done;
    wire [31:0] cap_index;
    wire [7:0]  cap_large;
    wire        cap_wr_en;
    wire [10:0] cap_wr_addr;
    wire [31:0] cap_wr_data;
    reg         fft_start = 1'b0;
    reg  [3:0]  fft_segments = 4'd8;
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
    reg         srch_start = 1'b0;
    reg         srch_done = 1'b0;
    reg         srch_rd_en = 1'b0;
    reg  [10:0] srch_rd_addr = 11'd0;
    wire [31:0] srch_rd_data;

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
        .cfg_fourth_power (cfg_fourth_power),
        .cfg_power_gain   (cfg_power_gain),
        .rot_valid        (rot_valid),
        .rot_i            (rot_i),
        .rot_q            (rot_q),
        .rot_dump_start   (rot_dump_start),
        .rot_dump         (rot_dump),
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

    // The bench drives and samples at the falling edge, away from the design's rising edge,
    // so that it also works with netlists whose flops update without delay.

    // DDC source with optional gaps
    integer ddc_next = 0;
    reg     ddc_run = 1'b0;
    reg     ddc_taken = 1'b0;

    always @(posedge clk)
        ddc_taken <= ddc_valid & ddc_ready;

    always @(negedge clk) begin
        if (ddc_taken)
            ddc_next = ddc_next + 1;
        if (ddc_taken || !ddc_valid) begin
            if (ddc_run && ddc_next < ddc_count && !(gaps != 0 && $urandom_range(3, 0) == 0)) begin
                ddc_valid = 1'b1;
                {ddc_i, ddc_q} = ddc_samples[ddc_next];
            end else begin
                ddc_valid = 1'b0;
            end
        end
    end

    // derotated source, numbered in dumps of DUMP_LENGTH samples
    integer rot_next = 0;
    integer rot_shown = 0;
    reg     rot_run = 1'b0;

    always @(negedge clk) begin
        if (rot_run && rot_next < rot_count && !(gaps != 0 && $urandom_range(3, 0) == 0)) begin
            rot_valid = 1'b1;
            {rot_i, rot_q} = rot_samples[rot_next];
            rot_shown = rot_next;
            rot_dump_start = (rot_next % DUMP_LENGTH) == 0;
            rot_dump = rot_next / DUMP_LENGTH;
            rot_next = rot_next + 1;
        end else begin
            rot_valid = 1'b0;
            rot_dump_start = 1'b0;
        end
    end

    // monitors
    always @(negedge clk) begin
        if (rst_n && cap_wr_en)
            $fdisplay(out, "W %03x %08x", cap_wr_addr, cap_wr_data);
        if (rst_n && fft_pwr_valid)
            $fdisplay(out, "S %02x %08x %08x", fft_pwr_bin, fft_pwr_a, fft_pwr_b);
        if (rst_n && ddc_valid && !ddc_ready)
            $fdisplay(out, "STALL");
    end

    // cycles from the window's last sample on the stream to cap_done
    integer last_seen = 0;
    integer cycle = 0;

    always @(negedge clk) begin
        cycle = cycle + 1;
        if (smp_valid && ddc_run && smp_index == cap_index + 2047)
            last_seen = cycle;
        if (cap_done && cap_source < 2'd2)
            $fdisplay(out, "LATENCY %0d", cycle - last_seen);
    end

    // A capture of source 3 starts with the first derotated sample on the inputs at an edge
    // after the one that takes cap_start.
    reg rotated_armed = 1'b0;

    always @(posedge clk) begin
        if (rotated_armed && rot_valid) begin
            $fdisplay(out, "ROTFIRST %0d", rot_shown);
            rotated_armed = 1'b0;
        end
        if (cap_start && cap_source == 2'd3)
            rotated_armed = 1'b1;
    end

    // reset behaviour, checked at the rising edge because reset changes at the falling one
    always @(posedge clk) begin
        if (!rst_n && ddc_ready)
            $error("front_tb: ddc_ready high in reset");
    end

    always @(negedge clk) begin
        if (rst_n && $isunknown({ddc_ready, smp_valid, smp_mark, cap_done, cap_wr_en, cap_large,
                                 fft_done, fft_pwr_valid, cb_rd_en, cb_wr_en}))
            $error("front_tb: control output unknown after reset");
    end

    task automatic run_fft(input integer segments, input integer stop_after);
        integer cycles;
        @(negedge clk);
        fft_segments = segments[3:0];
        fft_start = 1'b1;
        @(negedge clk);
        fft_start = 1'b0;
        cycles = 1;
        while (!fft_done && cycles != stop_after) begin
            @(negedge clk);
            cycles = cycles + 1;
        end
        if (fft_done) begin
            $fdisplay(out, "CYCLES %0d %0d", segments, cycles);
            $fdisplay(out, "EXP %08x", fft_exponent);
        end
    endtask

    // core reset in the middle of traffic, after which everything starts again
    task automatic core_reset;
        @(negedge clk);
        rst_n = 1'b0;
        ddc_run = 1'b0;
        rot_run = 1'b0;
        repeat (3) @(negedge clk);
        if (ddc_ready || cap_wr_en || cb_rd_en || cb_wr_en || fft_done || cap_done)
            $error("front_tb: outputs active in reset");
        ddc_next = 0;
        rot_next = 0;
        rst_n = 1'b1;
        repeat (3) @(negedge clk);
        $fdisplay(out, "RESET");
    endtask

    task automatic read_buffer(input integer words);
        integer address;
        @(negedge clk);
        srch_start = 1'b1;
        @(negedge clk);
        srch_start = 1'b0;
        for (address = 0; address < words + 2; address = address + 1) begin
            if (address >= 2)
                $fdisplay(out, "P %03x %08x", address - 2, srch_rd_data);
            srch_rd_en = (address < words);
            srch_rd_addr = address[10:0];
            @(negedge clk);
        end
        srch_rd_en = 1'b0;
        srch_done = 1'b1;
        @(negedge clk);
        srch_done = 1'b0;
    endtask

    task automatic capture(input integer capture_source);
        @(negedge clk);
        cap_source = capture_source[1:0];
        cap_start = 1'b1;
        @(negedge clk);
        cap_start = 1'b0;
        if (capture_source >= 2)
            rot_run = 1'b1;
        else
            ddc_run = 1'b1;
        while (!cap_done)
            @(negedge clk);
        $fdisplay(out, "CAPINDEX %0d", cap_index);
        ddc_run = 1'b0;
        rot_run = rotated != 0 && capture_source == 2;
    endtask

    initial begin
        if (!$value$plusargs("ddc=%s", ddc_file)) ddc_file = "ddc.hex";
        if (!$value$plusargs("rot=%s", rot_file)) rot_file = "rot.hex";
        if (!$value$plusargs("out=%s", out_file)) out_file = "front.out";
        if (!$value$plusargs("ddc_count=%d", ddc_count)) ddc_count = 4096;
        if (!$value$plusargs("rot_count=%d", rot_count)) rot_count = 512;
        if (!$value$plusargs("source=%d", source)) source = 0;
        if (!$value$plusargs("fourth=%d", fourth)) fourth = 0;
        if (!$value$plusargs("gain=%d", gain)) gain = 0;
        if (!$value$plusargs("gaps=%d", gaps)) gaps = 0;
        if (!$value$plusargs("mark=%d", mark)) mark = 100;
        if (!$value$plusargs("dump=%d", residual_dump)) residual_dump = 3;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("reset_in_fft=%d", reset_in_fft)) reset_in_fft = 0;
        if (!$value$plusargs("rotated=%d", rotated)) rotated = 0;
        void'($urandom(seed));
        $readmemh(ddc_file, ddc_samples, 0, ddc_count - 1);
        $readmemh(rot_file, rot_samples, 0, rot_count - 1);
        out = $fopen(out_file, "w");
        cfg_fourth_power = fourth[0];
        cfg_power_gain = gain[3:0];
        mark_arm = (source == 1);
        mark_index = mark;
        cap_dump = residual_dump[15:0];

        repeat (5) @(negedge clk);
        rst_n = 1'b1;
        repeat (5) @(negedge clk);

        if (reset_in_fft != 0) begin
            capture(source);
            run_fft(8, reset_in_fft);
            core_reset;
        end

        // window from the DDC stream, then the residual check on the derotated stream
        capture(source);
        run_fft(8, 0);
        read_buffer(2048);
        capture(2);
        run_fft(1, 0);
        read_buffer(1024);

        // The refinement's capture, with the derotated stream still running from the one
        // before, so that the derotated registers hold a valid sample when cap_start comes.
        // The wait puts its first sample in the middle of a dump.
        if (rotated != 0) begin
            repeat (7) @(negedge clk);
            capture(3);
            run_fft(1, 0);
            read_buffer(1024);
        end

        $fdisplay(out, "END");
        $fclose(out);
        $finish;
    end

    initial begin
        #(PERIOD * 200000);
        $error("front_tb: timeout");
        $finish;
    end

endmodule
