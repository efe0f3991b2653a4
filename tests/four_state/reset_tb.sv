// No control output is unknown after each reset, in four-state simulation
module reset_tb;

    reg clk_core = 1'b0;
    reg clk_axi = 1'b0;
    reg rst_core_n = 1'b0;
    reg rst_axi_n = 1'b0;

    always #6.41 clk_core = ~clk_core;

    // clk_axi is clk_core divided by two, rising edges aligned
    always @(posedge clk_core)
        clk_axi <= ~clk_axi;

    wire [7:0]  scan_out;
    wire        irq;
    wire        ddc_ready;
    wire        dem_valid;
    wire [15:0] dem_i;
    wire [15:0] dem_q;
    wire        dem_lock;
    wire        dem_slip;
    wire        s_axi_awready;
    wire        s_axi_wready;
    wire        s_axi_bvalid;
    wire [1:0]  s_axi_bresp;
    wire        s_axi_arready;
    wire        s_axi_rvalid;
    wire [31:0] s_axi_rdata;
    wire [1:0]  s_axi_rresp;

    carrier_recovery dut (
        .clk_core      (clk_core),
        .clk_axi       (clk_axi),
        .rst_core_n    (rst_core_n),
        .rst_axi_n     (rst_axi_n),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (8'h00),
        .scan_out      (scan_out),
        .irq           (irq),
        .ddc_valid     (1'b0),
        .ddc_ready     (ddc_ready),
        .ddc_i         (16'h0000),
        .ddc_q         (16'h0000),
        .dem_valid     (dem_valid),
        .dem_i         (dem_i),
        .dem_q         (dem_q),
        .dem_lock      (dem_lock),
        .dem_slip      (dem_slip),
        .s_axi_awvalid (1'b0),
        .s_axi_awready (s_axi_awready),
        .s_axi_awaddr  (12'h000),
        .s_axi_wvalid  (1'b0),
        .s_axi_wready  (s_axi_wready),
        .s_axi_wdata   (32'h0000_0000),
        .s_axi_wstrb   (4'h0),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (1'b1),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_arvalid (1'b0),
        .s_axi_arready (s_axi_arready),
        .s_axi_araddr  (12'h000),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (1'b1),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp)
    );

`ifdef GATE_LEVEL
    // In a stitched netlist each scan output is the last register of its chain, which
    // need not have a reset, so only the functional outputs count there.
    wire [9:0] control = {irq, ddc_ready, dem_valid, dem_lock, dem_slip, s_axi_awready,
                          s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid};
`else
    wire [11:0] control = {irq, ddc_ready, dem_valid, dem_lock, dem_slip, s_axi_awready,
                           s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, scan_out[0], scan_out[7]};
`endif
    integer errors = 0;

    task check_known(input [8*24-1:0] when);
        begin
            if ($isunknown(control)) begin
                $display("unknown control output %s: %b", when, control);
                errors = errors + 1;
            end
        end
    endtask

    initial begin
        // Both resets together. The synchronizers have no clear, so the registers are known
        // only from the second edge of each clock with the pins low.
        repeat (2) @(posedge clk_axi);
        #1 check_known("in the first reset");
        repeat (2) @(posedge clk_axi);
        #1 rst_core_n = 1'b1;
        rst_axi_n = 1'b1;
        @(posedge clk_core);
        #1 check_known("after both resets");
        repeat (8) @(posedge clk_axi);
        check_known("long after both resets");

        // core reset alone
        #3 rst_core_n = 1'b0;
        repeat (3) @(posedge clk_axi);
        check_known("in the core reset");
        #1 rst_core_n = 1'b1;
        repeat (8) @(posedge clk_axi);
        check_known("after the core reset");

        // AXI reset alone
        #3 rst_axi_n = 1'b0;
        repeat (3) @(posedge clk_axi);
        check_known("in the AXI reset");
        #1 rst_axi_n = 1'b1;
        repeat (8) @(posedge clk_axi);
        check_known("after the AXI reset");

        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

endmodule
