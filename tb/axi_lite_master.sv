// AXI4-Lite master for the testbench
module axi_lite_master (
    input  logic        clk,
    input  logic        rst_n,

    output logic        awvalid,
    input  logic        awready,
    output logic [11:0] awaddr,
    output logic        wvalid,
    input  logic        wready,
    output logic [31:0] wdata,
    output logic [3:0]  wstrb,
    input  logic        bvalid,
    output logic        bready,
    input  logic [1:0]  bresp,
    output logic        arvalid,
    input  logic        arready,
    output logic [11:0] araddr,
    input  logic        rvalid,
    output logic        rready,
    input  logic [31:0] rdata,
    input  logic [1:0]  rresp
);

    localparam int LOST = -1;
    localparam int TIMEOUT = -2;

    // Channel shaping, set by the runs
    int address_lag = 0;
    int data_lag = 0;
    int response_delay = 0;
    int read_delay = 0;
    int timeout_cycles = 2000;

    int failures = 0;

    // Edges from the handshake of the last write or read to the edge that saw its response
    int write_edges = 0;
    int read_edges = 0;

    // Tasks set these, and the outputs take them on the falling edge. Verilator runs a
    // non-blocking assignment in a task called from an initial block as a blocking one, so
    // driving on the rising edge would race with the design.
    logic        next_awvalid = 1'b0;
    logic [11:0] next_awaddr = '0;
    logic        next_wvalid = 1'b0;
    logic [31:0] next_wdata = '0;
    logic [3:0]  next_wstrb = '0;
    logic        next_bready = 1'b0;
    logic        next_arvalid = 1'b0;
    logic [11:0] next_araddr = '0;
    logic        next_rready = 1'b0;

    initial begin
        awvalid = 1'b0;
        awaddr = '0;
        wvalid = 1'b0;
        wdata = '0;
        wstrb = '0;
        bready = 1'b0;
        arvalid = 1'b0;
        araddr = '0;
        rready = 1'b0;
    end

    always @(negedge clk) begin
        awvalid = next_awvalid;
        awaddr = next_awaddr;
        wvalid = next_wvalid;
        wdata = next_wdata;
        wstrb = next_wstrb;
        bready = next_bready;
        arvalid = next_arvalid;
        araddr = next_araddr;
        rready = next_rready;
    end

    // The fabric is reset with the port, so every valid drops at once.
    always @(negedge rst_n) begin
        next_awvalid = 1'b0;
        next_wvalid = 1'b0;
        next_bready = 1'b0;
        next_arvalid = 1'b0;
        next_rready = 1'b0;
        awvalid = 1'b0;
        wvalid = 1'b0;
        bready = 1'b0;
        arvalid = 1'b0;
        rready = 1'b0;
    end

    // Write, returning the response or LOST when the port was reset first.
    // Tasks start and end just after a rising edge of clk.
    task automatic write(input logic [11:0] address, input logic [31:0] data,
                         input logic [3:0] strobe, output int response);
        bit address_done;
        bit data_done;
        int cycle;

        response = LOST;
        if (!rst_n)
            return;
        address_done = 1'b0;
        data_done = 1'b0;
        cycle = 0;

        while (!(address_done && data_done)) begin
            if (!address_done && !next_awvalid && cycle >= address_lag) begin
                next_awvalid = 1'b1;
                next_awaddr = address;
            end
            if (!data_done && !next_wvalid && cycle >= data_lag) begin
                next_wvalid = 1'b1;
                next_wdata = data;
                next_wstrb = strobe;
            end
            @(posedge clk);
            if (!rst_n)
                return;
            if (awvalid && awready) begin
                address_done = 1'b1;
                next_awvalid = 1'b0;
            end
            if (wvalid && wready) begin
                data_done = 1'b1;
                next_wvalid = 1'b0;
            end
            cycle++;
            if (cycle > timeout_cycles) begin
                $display("CHECK FAILED: AXI write to 0x%03h not accepted in %0d cycles", address, timeout_cycles);
                failures++;
                next_awvalid = 1'b0;
                next_wvalid = 1'b0;
                response = TIMEOUT;
                return;
            end
        end

        cycle = 0;
        write_edges = 0;
        next_bready = (response_delay == 0);
        forever begin
            @(posedge clk);
            if (!rst_n)
                return;
            if (bvalid && write_edges == 0)
                write_edges = cycle + 1;
            if (bvalid && bready) begin
                response = 32'(bresp);
                next_bready = 1'b0;
                return;
            end
            cycle++;
            if (bvalid && cycle >= response_delay)
                next_bready = 1'b1;
            if (cycle > timeout_cycles + response_delay) begin
                $display("CHECK FAILED: AXI write to 0x%03h got no response in %0d cycles", address, timeout_cycles);
                failures++;
                next_bready = 1'b0;
                response = TIMEOUT;
                return;
            end
        end
    endtask

    // Read, returning the response code as for write
    task automatic read(input logic [11:0] address, output logic [31:0] data, output int response);
        int cycle;

        response = LOST;
        data = 'x;
        if (!rst_n)
            return;
        cycle = 0;
        next_arvalid = 1'b1;
        next_araddr = address;
        forever begin
            @(posedge clk);
            if (!rst_n)
                return;
            if (arvalid && arready) begin
                next_arvalid = 1'b0;
                break;
            end
            cycle++;
            if (cycle > timeout_cycles) begin
                $display("CHECK FAILED: AXI read of 0x%03h not accepted in %0d cycles", address, timeout_cycles);
                failures++;
                next_arvalid = 1'b0;
                response = TIMEOUT;
                return;
            end
        end

        cycle = 0;
        read_edges = 0;
        next_rready = (read_delay == 0);
        forever begin
            @(posedge clk);
            if (!rst_n)
                return;
            if (rvalid && read_edges == 0)
                read_edges = cycle + 1;
            if (rvalid && rready) begin
                data = rdata;
                response = 32'(rresp);
                next_rready = 1'b0;
                return;
            end
            cycle++;
            if (rvalid && cycle >= read_delay)
                next_rready = 1'b1;
            if (cycle > timeout_cycles + read_delay) begin
                $display("CHECK FAILED: AXI read of 0x%03h got no data in %0d cycles", address, timeout_cycles);
                failures++;
                next_rready = 1'b0;
                response = TIMEOUT;
                return;
            end
        end
    endtask

    // Protocol checks on the slave's side
    int address_count = 0;
    int data_count = 0;
    int response_count = 0;
    int read_count = 0;
    int read_data_count = 0;
    logic        bvalid_held;
    logic [1:0]  bresp_held;
    logic        rvalid_held;
    logic [31:0] rdata_held;
    logic [1:0]  rresp_held;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            address_count <= 0;
            data_count <= 0;
            response_count <= 0;
            read_count <= 0;
            read_data_count <= 0;
            bvalid_held <= 1'b0;
            rvalid_held <= 1'b0;
        end else begin
            if (bvalid_held && bvalid !== 1'b1) begin
                $display("CHECK FAILED: bvalid dropped before bready");
                failures++;
            end
            if (bvalid_held && bresp !== bresp_held) begin
                $display("CHECK FAILED: bresp changed while waiting for bready");
                failures++;
            end
            if (rvalid_held && rvalid !== 1'b1) begin
                $display("CHECK FAILED: rvalid dropped before rready");
                failures++;
            end
            if (rvalid_held && (rdata !== rdata_held || rresp !== rresp_held)) begin
                $display("CHECK FAILED: rdata or rresp changed while waiting for rready");
                failures++;
            end
            if (bvalid === 1'b1 && (address_count <= response_count || data_count <= response_count)) begin
                $display("CHECK FAILED: bvalid before the write's address and data were both accepted");
                failures++;
            end
            if (rvalid === 1'b1 && read_count <= read_data_count) begin
                $display("CHECK FAILED: rvalid with no read outstanding");
                failures++;
            end

            address_count <= address_count + (awvalid && awready === 1'b1);
            data_count <= data_count + (wvalid && wready === 1'b1);
            response_count <= response_count + (bvalid === 1'b1 && bready);
            read_count <= read_count + (arvalid && arready === 1'b1);
            read_data_count <= read_data_count + (rvalid === 1'b1 && rready);
            bvalid_held <= bvalid === 1'b1 && !bready;
            bresp_held <= bresp;
            rvalid_held <= rvalid === 1'b1 && !rready;
            rdata_held <= rdata;
            rresp_held <= rresp;
        end
    end

endmodule
