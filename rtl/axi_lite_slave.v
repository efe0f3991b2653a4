// AXI4-Lite slave on clk_axi. It holds at most one read and one write, passes them one at a
// time to the register file on clk_core as a four-phase request and acknowledge, and answers
// from its own response registers. The two clocks are edge-aligned and timed together, so
// only the two reset pins pass through synchronizers, one each, and every flop here changes
// only just after a clk_axi edge, in reset too.
module axi_lite_slave (
    input  wire        clk,
    input  wire        rst_axi_n,
    input  wire        rst_core_n,
    input  wire        test_mode,

    input  wire        s_axi_awvalid,
    output reg         s_axi_awready,
    input  wire [11:0] s_axi_awaddr,
    input  wire        s_axi_wvalid,
    output reg         s_axi_wready,
    input  wire [31:0] s_axi_wdata,
    input  wire [3:0]  s_axi_wstrb,
    output reg         s_axi_bvalid,
    input  wire        s_axi_bready,
    output wire [1:0]  s_axi_bresp,
    input  wire        s_axi_arvalid,
    output reg         s_axi_arready,
    input  wire [11:0] s_axi_araddr,
    output reg         s_axi_rvalid,
    input  wire        s_axi_rready,
    output reg  [31:0] s_axi_rdata,
    output wire [1:0]  s_axi_rresp,

    output reg         request,
    output reg         request_write,
    output wire [9:0]  request_address,
    output wire [31:0] request_data,
    output wire [3:0]  request_strobe,
    input  wire        acknowledge,
    input  wire [31:0] response_data,
    input  wire        response_error,

    input  wire        irq_pending,
    output reg         irq
);

    // resets
    wire axi_rst_n;
    wire core_seen_rst_n;

    reset_sync u_axi_reset (
        .clk       (clk),
        .rst_in_n  (rst_axi_n),
        .test_mode (test_mode),
        .rst_out_n (axi_rst_n)
    );

    reset_sync u_core_reset (
        .clk       (clk),
        .rst_in_n  (rst_core_n),
        .test_mode (test_mode),
        .rst_out_n (core_seen_rst_n)
    );

    // The request and the readies clear when either side is in reset. Both inputs of this
    // gate change only just after a clk_axi edge, so its output is a timed path. Where one
    // reset ends at the edge at which the other begins, it can release for an instant after
    // that edge, which no flop can capture.
    wire link_rst_n = axi_rst_n & core_seen_rst_n;

    // The core counts as up two edges after its reset ends, and as down from the edge at
    // which its reset takes effect here.
    reg [1:0] core_up_stages;

    always @(posedge clk or negedge axi_rst_n) begin
        if (!axi_rst_n)
            core_up_stages <= 2'b00;
        else
            core_up_stages <= {core_up_stages[0], core_seen_rst_n};
    end

    wire core_up = core_up_stages[1] & core_seen_rst_n;

    // transfer state
    reg        aw_held;
    reg        w_held;
    reg        ar_held;
    reg        issued;
    reg        write_lost;
    reg        acknowledge_seen;
    reg        bresp_error;
    reg        rresp_error;
    reg [9:0]  aw_address;
    reg [9:0]  ar_address;
    reg [31:0] w_data;
    reg [3:0]  w_strobe;

    wire aw_accept = s_axi_awvalid & s_axi_awready;
    wire w_accept = s_axi_wvalid & s_axi_wready;
    wire ar_accept = s_axi_arvalid & s_axi_arready;
    wire b_accept = s_axi_bvalid & s_axi_bready;
    wire r_accept = s_axi_rvalid & s_axi_rready;

    // issue, read first
    wire issue_read = ar_held & ~issued & ~acknowledge_seen & core_up;
    wire issue_write = aw_held & w_held & ~ar_held & ~issued & ~acknowledge_seen & core_up & ~write_lost;
    wire issue = issue_read | issue_write;

    // Completion or loss to a core reset. The core clears its acknowledge in reset, so an
    // acknowledge seen here means that the access was performed, and only then is the
    // answer OKAY. Read data is taken on the edge that first sees the acknowledge, because
    // the core performs a held request again while its reset holds the acknowledge low.
    wire finish = issued & (acknowledge_seen | (~core_up & ~acknowledge));
    wire finish_error = ~acknowledge_seen | response_error;
    wire read_acknowledged = issued & ~request_write & acknowledge & ~acknowledge_seen;
    wire read_finish = finish & ~request_write;
    wire write_finish = finish & request_write;
    wire write_issued = issued & request_write;
    wire read_drop = ar_held & ~issued & ~core_up;
    wire write_refused = write_lost | ~core_up;
    wire write_drop = write_refused & aw_held & w_held & ~write_issued;
    wire write_done = write_finish | write_drop;
    wire read_done = read_finish | read_drop;

    // next state
    wire aw_held_next = (aw_held | aw_accept) & ~write_done;
    wire w_held_next = (w_held | w_accept) & ~write_done;
    wire ar_held_next = (ar_held | ar_accept) & ~read_done;
    wire issued_next = issue | (issued & ~finish);
    wire bvalid_next = write_done | (s_axi_bvalid & ~b_accept);
    wire rvalid_next = read_done | (s_axi_rvalid & ~r_accept);
    wire write_lost_next = (write_lost | (~core_up & (aw_held | w_held) & ~write_issued)) & ~write_done;

    always @(posedge clk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            aw_held <= 1'b0;
            w_held <= 1'b0;
            ar_held <= 1'b0;
            issued <= 1'b0;
            request_write <= 1'b0;
            write_lost <= 1'b0;
            acknowledge_seen <= 1'b0;
            s_axi_bvalid <= 1'b0;
            bresp_error <= 1'b0;
            s_axi_rvalid <= 1'b0;
            rresp_error <= 1'b0;
            s_axi_rdata <= 32'd0;
            irq <= 1'b0;
        end else begin
            aw_held <= aw_held_next;
            w_held <= w_held_next;
            ar_held <= ar_held_next;
            issued <= issued_next;
            write_lost <= write_lost_next;
            acknowledge_seen <= acknowledge;
            irq <= irq_pending;

            if (issue)
                request_write <= issue_write;

            s_axi_bvalid <= bvalid_next;
            if (write_done)
                bresp_error <= write_drop | finish_error;

            s_axi_rvalid <= rvalid_next;
            if (read_acknowledged)
                s_axi_rdata <= response_data;
            if (read_done) begin
                rresp_error <= read_drop | finish_error;
                if (read_drop | ~acknowledge_seen)
                    s_axi_rdata <= 32'd0;
            end
        end
    end

    // holding registers
    always @(posedge clk) begin
        if (aw_accept)
            aw_address <= s_axi_awaddr[11:2];
        if (w_accept) begin
            w_data <= s_axi_wdata;
            w_strobe <= s_axi_wstrb;
        end
        if (ar_accept)
            ar_address <= s_axi_araddr[11:2];
    end

    assign request_address = request_write ? aw_address : ar_address;
    assign request_data = w_data;
    assign request_strobe = w_strobe;
    assign s_axi_bresp = {bresp_error, 1'b0};
    assign s_axi_rresp = {rresp_error, 1'b0};

    // Each channel takes a new transfer once its own response is accepted. The read and
    // write channels do not wait for each other, because a master may hold one back until
    // the other completes.
    always @(posedge clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            request <= 1'b0;
            s_axi_awready <= 1'b0;
            s_axi_wready <= 1'b0;
            s_axi_arready <= 1'b0;
        end else begin
            if (issue)
                request <= 1'b1;
            else if (finish)
                request <= 1'b0;

            s_axi_awready <= core_up & ~aw_held_next & ~bvalid_next;
            s_axi_wready <= core_up & ~w_held_next & ~bvalid_next;
            s_axi_arready <= core_up & ~ar_held_next & ~rvalid_next;
        end
    end

    // protocol checks
    always @(posedge clk) begin
        if (axi_rst_n) begin
            assert (!(aw_accept && aw_held));
            assert (!(w_accept && w_held));
            assert (!(ar_accept && ar_held));
            assert (!(issue && acknowledge_seen));
            assert (!(request && !issued));
            assert (!(write_done && s_axi_bvalid));
            assert (!(read_done && s_axi_rvalid));
        end
    end

endmodule
