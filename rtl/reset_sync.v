// Reset synchronizer: two flops, assertion and release both on the clock's edges
module reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire test_mode,
    output wire rst_out_n
);

    // No asynchronous clear, so the output changes only just after a clock edge and every
    // flop that it resets sees a timed path in both directions.
    reg [1:0] stages;

    always @(posedge clk)
        stages <= {stages[0], rst_in_n};

    // scan controls every reset directly from the pin
    assign rst_out_n = test_mode ? rst_in_n : stages[1];

endmodule
