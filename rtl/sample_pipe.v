// Register pipeline carrying samples along the channel to the tracking region
module sample_pipe #(
    parameter STAGES = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        in_valid,
    input  wire        in_mark,
    input  wire [15:0] in_i,
    input  wire [15:0] in_q,
    output wire        out_valid,
    output wire        out_mark,
    output wire [15:0] out_i,
    output wire [15:0] out_q
);

    reg        valid [0:STAGES-1];
    reg        mark  [0:STAGES-1];
    reg [15:0] data_i [0:STAGES-1];
    reg [15:0] data_q [0:STAGES-1];

    integer stage;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (stage = 0; stage < STAGES; stage = stage + 1) begin
                valid[stage] <= 1'b0;
                mark[stage] <= 1'b0;
            end
        end else begin
            valid[0] <= in_valid;
            mark[0] <= in_valid & in_mark;
            for (stage = 1; stage < STAGES; stage = stage + 1) begin
                valid[stage] <= valid[stage-1];
                mark[stage] <= mark[stage-1];
            end
        end
    end

    always @(posedge clk) begin
        data_i[0] <= in_i;
        data_q[0] <= in_q;
        for (stage = 1; stage < STAGES; stage = stage + 1) begin
            data_i[stage] <= data_i[stage-1];
            data_q[stage] <= data_q[stage-1];
        end
    end

    assign out_valid = valid[STAGES-1];
    assign out_mark = mark[STAGES-1];
    assign out_i = data_i[STAGES-1];
    assign out_q = data_q[STAGES-1];

endmodule
