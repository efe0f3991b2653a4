// Handoff arithmetic against the reference model
`timescale 1ns / 1ps

`ifndef SEARCH_LANES
`define SEARCH_LANES 4
`endif

module tb_handoff;

    parameter LANES = `SEARCH_LANES;
    localparam COUNT = 200;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #6.41 clk = ~clk;

    reg         start = 1'b0;
    reg  [7:0]  bin;
    reg  [4:0]  hypothesis;
    reg  [15:0] rate_base;
    reg  [15:0] rate_step;
    reg         fourth_power;
    wire        done;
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
        .done         (done),
        .freq         (freq),
        .rate         (rate)
    );

    reg [31:0] vector [0:5*COUNT-1];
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
            bin = vector[5*row][7:0];
            hypothesis = vector[5*row][12:8];
            fourth_power = vector[5*row][16];
            rate_base = vector[5*row+1][15:0];
            rate_step = vector[5*row+2][15:0];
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
            if (freq !== vector[5*row+3] || rate !== vector[5*row+4]) begin
                $display("FAIL row %0d freq %h rate %h expected %h %h", row, freq, rate, vector[5*row+3], vector[5*row+4]);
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
