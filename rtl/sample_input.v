// DDC port, sample stream and capture write
//
// Samples accepted on the DDC port are numbered from the core reset and leave as the sample
// stream. A capture takes 2,048 consecutive samples of that stream (or 256 derotated samples
// from tracking, from a dump start or from the first one) through the optional fourth-power stage and writes them into the capture
// buffer. The capture path runs on its own gated clock, open from cap_start to cap_done.
module sample_input (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        ddc_valid,
    output reg         ddc_ready,
    input  wire [15:0] ddc_i,
    input  wire [15:0] ddc_q,

    input  wire        mark_arm,
    input  wire [31:0] mark_index,
    output reg         smp_valid,
    output reg  [15:0] smp_i,
    output reg  [15:0] smp_q,
    output reg  [31:0] smp_index,
    output reg         smp_mark,

    input  wire        cfg_fourth_power,
    input  wire [3:0]  cfg_power_gain,

    input  wire        rot_valid,
    input  wire [15:0] rot_i,
    input  wire [15:0] rot_q,
    input  wire        rot_dump_start,
    input  wire [15:0] rot_dump,

    input  wire        cap_start,
    input  wire [1:0]  cap_source,
    input  wire [15:0] cap_dump,
    output reg         cap_done,
    output reg  [31:0] cap_index,
    output reg  [7:0]  cap_large,

    output reg         cap_wr_en,
    output reg  [10:0] cap_wr_addr,
    output reg  [31:0] cap_wr_data
);

    localparam SOURCE_NEXT = 2'd0;
    localparam SOURCE_MARK = 2'd1;
    localparam SOURCE_DUMP = 2'd2;
    localparam SOURCE_ROTATED = 2'd3;
    localparam FOURTH_POWER_LATENCY = 6;

    // port registers
    reg        valid_port;
    reg        ready_seen;
    reg [15:0] i_port;
    reg [15:0] q_port;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ddc_ready <= 1'b0;
            ready_seen <= 1'b0;
            valid_port <= 1'b0;
        end else begin
            ddc_ready <= 1'b1;
            ready_seen <= ddc_ready;
            valid_port <= ddc_valid;
        end
    end

    always @(posedge clk) begin
        i_port <= ddc_i;
        q_port <= ddc_q;
    end

    // sample counter and stream
    wire       accepted = valid_port & ready_seen;
    reg [31:0] sample_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_count <= 32'd0;
            smp_valid <= 1'b0;
            smp_index <= 32'd0;
            smp_mark <= 1'b0;
        end else begin
            smp_valid <= accepted;
            smp_mark <= accepted & mark_arm & (sample_count == mark_index);
            if (accepted) begin
                sample_count <= sample_count + 32'd1;
                smp_index <= sample_count;
            end
        end
    end

    always @(posedge clk) begin
        if (accepted) begin
            smp_i <= i_port;
            smp_q <= q_port;
        end
    end

    // capture settings and clock enable
    reg        capture_enable;
    reg        start_seen;
    reg [1:0]  source;
    reg [15:0] start_dump;
    reg        power_on;
    reg [3:0]  power_gain;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_enable <= 1'b0;
            start_seen <= 1'b0;
            source <= SOURCE_NEXT;
            start_dump <= 16'd0;
            power_on <= 1'b0;
            power_gain <= 4'd0;
        end else begin
            start_seen <= cap_start;
            if (cap_start) begin
                capture_enable <= 1'b1;
                source <= cap_source;
                start_dump <= cap_dump;
                power_on <= cfg_fourth_power;
                power_gain <= cfg_power_gain;
            end else if (cap_done) begin
                capture_enable <= 1'b0;
            end
        end
    end

    wire capture_clk;

    clock_gate u_capture_gate (
        .clk       (clk),
        .enable    (capture_enable),
        .scan_en   (scan_en),
        .gated_clk (capture_clk)
    );

    // derotated stream registers
    reg        rot_valid_port;
    reg        rot_dump_start_port;
    reg [15:0] rot_dump_port;
    reg [15:0] rot_i_port;
    reg [15:0] rot_q_port;

    always @(posedge capture_clk or negedge rst_n) begin
        if (!rst_n) begin
            rot_valid_port <= 1'b0;
            rot_dump_start_port <= 1'b0;
            rot_dump_port <= 16'd0;
        end else begin
            rot_valid_port <= rot_valid;
            rot_dump_start_port <= rot_dump_start;
            rot_dump_port <= rot_dump;
        end
    end

    always @(posedge capture_clk) begin
        rot_i_port <= rot_i;
        rot_q_port <= rot_q;
    end

    // window selection
    // The derotated registers still hold old values in the first gated cycle, so a derotated
    // sample is only taken once the wait state is entered.
    reg        waiting;
    reg        capturing;
    reg [10:0] capture_count;

    wire residual = (source == SOURCE_DUMP) | (source == SOURCE_ROTATED);
    wire in_valid = residual ? rot_valid_port : smp_valid;
    wire [15:0] in_i = residual ? rot_i_port : smp_i;
    wire [15:0] in_q = residual ? rot_q_port : smp_q;
    wire dump_match = waiting & ~start_seen & rot_valid_port & ((source == SOURCE_ROTATED) | (rot_dump_start_port & (rot_dump_port == start_dump)));
    wire stream_match = (waiting | start_seen) & smp_valid & ((source != SOURCE_MARK) | smp_mark);
    wire first_sample = residual ? dump_match : stream_match;
    wire restart = start_seen & ~first_sample;
    wire take_sample = first_sample | (capturing & in_valid & ~start_seen);
    wire [10:0] last_count = residual ? 11'd255 : 11'd2047;
    wire [10:0] sample_number = first_sample ? 11'd0 : capture_count;

    always @(posedge capture_clk or negedge rst_n) begin
        if (!rst_n) begin
            waiting <= 1'b0;
            capturing <= 1'b0;
            capture_count <= 11'd0;
            cap_index <= 32'd0;
        end else if (restart) begin
            waiting <= 1'b1;
            capturing <= 1'b0;
            capture_count <= 11'd0;
        end else if (take_sample) begin
            waiting <= 1'b0;
            capturing <= (sample_number != last_count);
            capture_count <= sample_number + 11'd1;
            if (first_sample & ~residual)
                cap_index <= smp_index;
        end
    end

    // selected sample
    reg        select_valid;
    reg [15:0] select_i;
    reg [15:0] select_q;

    always @(posedge capture_clk or negedge rst_n) begin
        if (!rst_n)
            select_valid <= 1'b0;
        else
            select_valid <= take_sample;
    end

    always @(posedge capture_clk) begin
        select_i <= in_i;
        select_q <= in_q;
    end

    // fourth-power stage
    wire [15:0] power_i;
    wire [15:0] power_q;

    fourth_power u_fourth_power (
        .clk   (capture_clk),
        .in_i  (select_i),
        .in_q  (select_q),
        .gain  (power_gain),
        .out_i (power_i),
        .out_q (power_q)
    );

    // valid along the fourth-power pipeline
    reg [FOURTH_POWER_LATENCY-1:0] power_valid;

    always @(posedge capture_clk or negedge rst_n) begin
        if (!rst_n)
            power_valid <= {FOURTH_POWER_LATENCY{1'b0}};
        else if (start_seen)
            power_valid <= {FOURTH_POWER_LATENCY{1'b0}};
        else
            power_valid <= {power_valid[FOURTH_POWER_LATENCY-2:0], select_valid & power_on};
    end

    // capture buffer write
    // Samples are written in order, so the write side keeps its own sample count.
    reg  [10:0] write_count;

    wire        write_valid = (power_on ? power_valid[FOURTH_POWER_LATENCY-1] : select_valid) & ~start_seen;
    wire        write_last = (write_count == last_count);
    wire [15:0] write_i = power_on ? power_i : select_i;
    wire [15:0] write_q = power_on ? power_q : select_q;
    wire        write_large = (write_i[15] ^ write_i[14]) | (write_q[15] ^ write_q[14]);

    reg write_final;

    always @(posedge capture_clk or negedge rst_n) begin
        if (!rst_n) begin
            cap_wr_en <= 1'b0;
            write_count <= 11'd0;
            write_final <= 1'b0;
            cap_done <= 1'b0;
            cap_large <= 8'd0;
        end else begin
            cap_wr_en <= write_valid;
            if (start_seen)
                write_count <= 11'd0;
            else if (write_valid)
                write_count <= write_count + 11'd1;
            write_final <= write_valid & write_last;
            cap_done <= write_final;
            if (start_seen)
                cap_large <= 8'd0;
            else if (write_valid & write_large)
                cap_large[write_count[10:8]] <= 1'b1;
        end
    end

    // sample k of segment s goes to macro {s[2], k[7]}, word {s[1:0], k[6:0]}
    always @(posedge capture_clk) begin
        cap_wr_addr <= {write_count[10], write_count[7], write_count[9:8], write_count[6:0]};
        cap_wr_data <= {write_i, write_q};
    end

endmodule
