// Rate search against the reference model, one case per run
`timescale 1ns / 1ps

`ifndef SEARCH_LANES
`define SEARCH_LANES 4
`endif

`ifndef SEARCH_REAL_BUFFER
`define SEARCH_REAL_BUFFER 0
`endif

module tb_rate_search;

    parameter LANES = `SEARCH_LANES;
    parameter REAL_BUFFER = `SEARCH_REAL_BUFFER;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #6.41 clk = ~clk;

    reg         srch_start = 1'b0;
    reg         srch_abort = 1'b0;
    wire        srch_done;
    wire        srch_rd_en;
    wire [10:0] srch_rd_addr;
    reg  [31:0] srch_rd_data;
    reg  [31:0] fft_exponent;
    reg         cfg_fourth_power;
    reg  [15:0] cfg_doppler_low;
    reg  [15:0] cfg_doppler_high;
    reg  [15:0] cfg_rate_base;
    reg  [15:0] cfg_rate_step;
    reg  [15:0] cfg_threshold;
    wire [7:0]  best_bin;
    wire [4:0]  best_rate;
    wire [31:0] best_peak;
    wire [47:0] noise_sum;
    wire        detect;

    rate_search #(.LANES(LANES)) dut (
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
        .cfg_fourth_power (cfg_fourth_power),
        .cfg_doppler_low  (cfg_doppler_low),
        .cfg_doppler_high (cfg_doppler_high),
        .cfg_rate_base    (cfg_rate_base),
        .cfg_rate_step    (cfg_rate_step),
        .cfg_threshold    (cfg_threshold),
        .best_bin         (best_bin),
        .best_rate        (best_rate),
        .best_peak        (best_peak),
        .noise_sum        (noise_sum),
        .detect           (detect)
    );

    // capture buffer, the unit itself or a stand-in with the same read latency
    reg [31:0] power [0:2047];
    reg        cap_start = 1'b0;
    reg        cap_done = 1'b0;
    reg        cap_wr_en = 1'b0;
    reg [10:0] cap_wr_addr = 11'd0;
    reg [31:0] cap_wr_data = 32'd0;
    wire [31:0] buffer_rd_data;

    generate
        if (REAL_BUFFER) begin : g_buffer
            wire [31:0] fft_rd_data0;
            wire [31:0] fft_rd_data1;

            capture_buffer u_buffer (
                .clk          (clk),
                .rst_n        (rst_n),
                .scan_en      (1'b0),
                .cap_start    (cap_start),
                .cap_done     (cap_done),
                .fft_start    (1'b0),
                .fft_done     (1'b0),
                .srch_start   (srch_start),
                .srch_done    (srch_done),
                .cap_wr_en    (cap_wr_en),
                .cap_wr_addr  (cap_wr_addr),
                .cap_wr_data  (cap_wr_data),
                .fft_rd_en    (1'b0),
                .fft_rd_addr  (10'd0),
                .fft_rd_data0 (fft_rd_data0),
                .fft_rd_data1 (fft_rd_data1),
                .fft_wr_en    (1'b0),
                .fft_wr_addr  (10'd0),
                .fft_wr_data0 (32'd0),
                .fft_wr_data1 (32'd0),
                .srch_rd_en   (srch_rd_en),
                .srch_rd_addr (srch_rd_addr),
                .srch_rd_data (buffer_rd_data)
            );
        end else begin : g_stand_in
            reg [31:0] read_stage;
            reg        read_pending;
            reg [31:0] read_data;

            always @(posedge clk) begin
                read_pending <= srch_rd_en;
                if (srch_rd_en)
                    read_stage <= power[srch_rd_addr];
                if (read_pending)
                    read_data <= read_stage;
            end

            assign buffer_rd_data = read_data;
        end
    endgenerate

    always @(*)
        srch_rd_data = buffer_rd_data;

    task load_buffer;
        integer address;
        begin
            @(negedge clk);
            cap_start = 1'b1;
            @(negedge clk);
            cap_start = 1'b0;
            @(negedge clk);
            for (address = 0; address < 2048; address = address + 1) begin
                cap_wr_en = 1'b1;
                cap_wr_addr = address;
                cap_wr_data = power[address];
                @(negedge clk);
            end
            cap_wr_en = 1'b0;
            cap_done = 1'b1;
            @(negedge clk);
            cap_done = 1'b0;
            repeat (3) @(negedge clk);
        end
    endtask

    reg [31:0] param [0:12];
    reg [1023:0] name;
    integer cycles;
    integer errors;
    integer reads;
    integer done_pulses;

    always @(posedge clk) begin
        if (srch_rd_en)
            reads <= reads + 1;
        if (srch_done === 1'b1)
            done_pulses <= done_pulses + 1;
    end

    task run_search;
        begin
            @(negedge clk);
            srch_start = 1'b1;
            @(negedge clk);
            srch_start = 1'b0;
            cycles = 1;
            while (srch_done !== 1'b1) begin
                @(negedge clk);
                cycles = cycles + 1;
                if (cycles > 60000) begin
                    $display("FAIL timeout");
                    $finish;
                end
            end
        end
    endtask

    initial begin
        errors = 0;
        reads = 0;
        done_pulses = 0;
        if (!$value$plusargs("case=%s", name)) begin
            $display("FAIL no +case");
            $finish;
        end
        $readmemh({name, ".mem"}, power);
        $readmemh({name, ".param"}, param);
        fft_exponent = param[0];
        cfg_fourth_power = param[1][0];
        cfg_doppler_low = param[2][31:16];
        cfg_doppler_high = param[3][31:16];
        cfg_rate_base = param[4][15:0];
        cfg_rate_step = param[5][15:0];
        cfg_threshold = param[6][15:0];

        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge clk);
        if (^{srch_done, srch_rd_en, srch_rd_addr, detect} === 1'bx) begin
            $display("FAIL unknown control output after reset");
            errors = errors + 1;
        end
        if (REAL_BUFFER)
            load_buffer;

        // an aborted search first, then the full one
        srch_start = 1'b1;
        @(negedge clk);
        srch_start = 1'b0;
        repeat (700) @(negedge clk);
        srch_abort = 1'b1;
        @(negedge clk);
        srch_abort = 1'b0;
        repeat (20) @(negedge clk);
        if (done_pulses != 1 || srch_rd_en !== 1'b0 || dut.gate_enable !== 1'b0) begin
            $display("FAIL abort left the search running");
            errors = errors + 1;
        end
        reads = 0;

        run_search;

        if (best_bin !== param[7][7:0]) begin
            $display("FAIL bin %0d expected %0d", best_bin, param[7][7:0]);
            errors = errors + 1;
        end
        if (best_rate !== param[8][4:0]) begin
            $display("FAIL rate %0d expected %0d", best_rate, param[8][4:0]);
            errors = errors + 1;
        end
        if (best_peak !== param[9]) begin
            $display("FAIL peak %0d expected %0d", best_peak, param[9]);
            errors = errors + 1;
        end
        if (noise_sum !== {param[11][15:0], param[10]}) begin
            $display("FAIL noise %0d expected %0d", noise_sum, {param[11][15:0], param[10]});
            errors = errors + 1;
        end
        if (detect !== param[12][0]) begin
            $display("FAIL detect %0d expected %0d", detect, param[12][0]);
            errors = errors + 1;
        end
        if (reads != ((32 + LANES - 1) / LANES) * 2048) begin
            $display("FAIL %0d capture-buffer reads", reads);
            errors = errors + 1;
        end
        @(negedge clk);
        if (srch_done !== 1'b0) begin
            $display("FAIL srch_done longer than one cycle");
            errors = errors + 1;
        end
        repeat (3) @(negedge clk);
        if (dut.gate_enable !== 1'b0) begin
            $display("FAIL clock gate left open");
            errors = errors + 1;
        end

        $display("RESULT lanes %0d buffer %0d bin %0d rate %0d peak %0d detect %0d cycles %0d", LANES, REAL_BUFFER, $signed(best_bin), best_rate, best_peak, detect, cycles);
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL %0d errors", errors);
        $finish;
    end

endmodule
