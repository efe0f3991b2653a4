// Handoff arithmetic against the reference model
`timescale 1ns / 1ps

`ifndef SEARCH_LANES
`define SEARCH_LANES 4
`endif

module tb_handoff;

    parameter LANES = `SEARCH_LANES;
    localparam COUNT = 200;
    localparam WORDS = 8;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #6.41 clk = ~clk;

    reg         start = 1'b0;
    reg         refine = 1'b0;
    reg  [7:0]  bin;
    reg  [4:0]  hypothesis;
    reg  [15:0] rate_base;
    reg  [15:0] rate_step;
    reg         fourth_power;
    reg  [15:0] doppler_low;
    reg  [15:0] doppler_high;
    reg  [7:0]  refine_bin;
    wire        done;
    wire        refine_done;
    wire [31:0] coarse;
    wire [31:0] freq;
    wire [31:0] rate;

    handoff #(.LANES(LANES)) dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .start        (start),
        .bin          (bin),
        .hypothesis   (hypothesis),
        .rate_base    (rate_base),
        .rate_step    (rate_step),
        .fourth_power (fourth_power),
        .doppler_low  (doppler_low),
        .doppler_high (doppler_high),
        .refine       (refine),
        .refine_bin   (refine_bin),
        .done         (done),
        .refine_done  (refine_done),
        .coarse       (coarse),
        .freq         (freq),
        .rate         (rate)
    );

    reg [31:0] vector [0:WORDS*COUNT-1];
    reg [1023:0] name;
    integer row;
    integer cycles;
    integer errors;
    integer longest;

    initial begin
        errors = 0;
        longest = 0;
        if (!$value$plusargs("vectors=%s", name)) begin
            $display("FAIL no +vectors");
            $finish;
        end
        $readmemh(name, vector);
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);

        for (row = 0; row < COUNT; row = row + 1) begin
            bin = vector[WORDS*row][7:0];
            hypothesis = vector[WORDS*row][12:8];
            fourth_power = vector[WORDS*row][16];
            refine_bin = vector[WORDS*row][31:24];
            rate_base = vector[WORDS*row+1][15:0];
            rate_step = vector[WORDS*row+2][15:0];
            doppler_low = vector[WORDS*row+3][15:0];
            doppler_high = vector[WORDS*row+3][31:16];
            start = 1'b1;
            @(negedge clk);
            start = 1'b0;
            cycles = 1;
            while (done !== 1'b1 && cycles < 100) begin
                @(negedge clk);
                cycles = cycles + 1;
            end
            if (cycles > longest)
                longest = cycles;
            if (coarse !== vector[WORDS*row+4] || freq !== vector[WORDS*row+5] || rate !== vector[WORDS*row+7]) begin
                $display("FAIL row %0d coarse %h freq %h rate %h expected %h %h %h", row, coarse, freq, rate,
                         vector[WORDS*row+4], vector[WORDS*row+5], vector[WORDS*row+7]);
                errors = errors + 1;
            end
            repeat (row % 3) @(negedge clk);
            refine = 1'b1;
            @(negedge clk);
            refine = 1'b0;
            if (refine_done !== 1'b1 || freq !== vector[WORDS*row+6]) begin
                $display("FAIL row %0d refined freq %h done %b expected %h", row, freq, refine_done, vector[WORDS*row+6]);
                errors = errors + 1;
            end
            @(negedge clk);
        end

        $display("RESULT lanes %0d vectors %0d cycles %0d", LANES, COUNT, longest);
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL %0d errors", errors);
        $finish;
    end

endmodule
