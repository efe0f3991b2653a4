// Reset synchronizer: asynchronous assertion, two-flop release
module reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire test_mode,
    output wire rst_out_n
);

    reg [1:0] stages;

    always @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n)
            stages <= 2'b00;
        else
            stages <= {stages[0], 1'b1};
    end

    // scan controls every reset directly from the pin
    assign rst_out_n = test_mode ? rst_in_n : stages[1];

endmodule
