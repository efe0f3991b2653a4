// Unit testbench of the AXI4-Lite slave and the register file
`timescale 1ns / 1ps

module tb;

    // clocks, edge-aligned with clk_axi at half the rate
    reg clk_core = 1'b0;
    reg clk_axi = 1'b0;

    initial begin
        forever begin
            #6.41;
            clk_core = 1'b1;
            clk_axi = ~clk_axi;
            #6.41;
            clk_core = 1'b0;
        end
    end

    reg rst_core_n;
    reg rst_axi_n;
    reg test_mode = 1'b0;

    // AXI master side
    reg         awvalid = 1'b0;
    reg  [11:0] awaddr = 12'd0;
    reg         wvalid = 1'b0;
    reg  [31:0] wdata = 32'd0;
    reg  [3:0]  wstrb = 4'd0;
    reg         bready = 1'b0;
    reg         arvalid = 1'b0;
    reg  [11:0] araddr = 12'd0;
    reg         rready = 1'b0;
    wire        awready;
    wire        wready;
    wire        bvalid;
    wire [1:0]  bresp;
    wire        arready;
    wire        rvalid;
    wire [31:0] rdata;
    wire [1:0]  rresp;
    wire        irq;

    // unit side
    reg  [3:0]  st_phase = 4'd0;
    reg         st_lock = 1'b0;
    reg         st_fll = 1'b0;
    reg         st_pll = 1'b0;
    reg         st_busy = 1'b0;
    reg  [5:0]  events = 6'd0;
    reg  [7:0]  res_bin = 8'd0;
    reg  [4:0]  res_rate = 5'd0;
    reg  [31:0] res_peak = 32'd0;
    reg  [47:0] res_noise = 48'd0;
    reg  [31:0] res_handoff_freq = 32'd0;
    reg  [31:0] res_handoff_rate = 32'd0;
    reg  [31:0] res_handoff_index = 32'd0;
    reg  [31:0] res_capture_index = 32'd0;
    reg  [8:0]  res_residual = 9'd0;
    reg  [31:0] nco_freq = 32'd0;
    reg  [31:0] nco_rate = 32'd0;
    reg  [31:0] symbol_count = 32'd0;
    reg  [31:0] slip_count = 32'd0;

    wire        cfg_fourth_power;
    wire        cfg_auto_restart;
    wire [3:0]  cfg_power_gain;
    wire        cmd_start;
    wire        cmd_abort;
    wire [15:0] cfg_threshold;
    wire        doppler_low_write;
    wire        doppler_high_write;
    wire [15:0] doppler_data;
    reg  [15:0] doppler_low;
    reg  [15:0] doppler_high;
    wire        slip_write;
    wire [15:0] slip_value;
    reg  [7:0]  res_refine = 8'd0;
    reg  [16:0] dump_level = 17'd0;
    wire [15:0] cfg_rate_base;
    wire [15:0] cfg_rate_step;
    wire [7:0]  cfg_residual_bins;
    wire [15:0] cfg_dump_length;
    wire [4:0]  cfg_symbol_shift;
    wire [15:0] cfg_fll_settle;
    wire [15:0] cfg_fll_gain_acc;
    wire [15:0] cfg_fll_gain_vel;
    wire [15:0] cfg_pll_gain_acc;
    wire [15:0] cfg_pll_gain_vel;
    wire [15:0] cfg_pll_gain_phase;
    wire [15:0] cfg_lock_threshold;
    wire [7:0]  cfg_lock_count;
    wire [15:0] cfg_slip_threshold;

    // handshake between the two modules
    wire        request;
    wire        request_write;
    wire [9:0]  request_address;
    wire [31:0] request_data;
    wire [3:0]  request_strobe;
    wire        acknowledge;
    wire [31:0] response_data;
    wire        response_error;
    wire        irq_pending;
    wire        core_rst_n;

    reset_sync u_core_reset (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    axi_lite_slave u_slave (
        .clk             (clk_axi),
        .rst_axi_n       (rst_axi_n),
        .rst_core_n      (rst_core_n),
        .test_mode       (test_mode),
        .s_axi_awvalid   (awvalid),
        .s_axi_awready   (awready),
        .s_axi_awaddr    (awaddr),
        .s_axi_wvalid    (wvalid),
        .s_axi_wready    (wready),
        .s_axi_wdata     (wdata),
        .s_axi_wstrb     (wstrb),
        .s_axi_bvalid    (bvalid),
        .s_axi_bready    (bready),
        .s_axi_bresp     (bresp),
        .s_axi_arvalid   (arvalid),
        .s_axi_arready   (arready),
        .s_axi_araddr    (araddr),
        .s_axi_rvalid    (rvalid),
        .s_axi_rready    (rready),
        .s_axi_rdata     (rdata),
        .s_axi_rresp     (rresp),
        .request         (request),
        .request_write   (request_write),
        .request_address (request_address),
        .request_data    (request_data),
        .request_strobe  (request_strobe),
        .acknowledge     (acknowledge),
        .response_data   (response_data),
        .response_error  (response_error),
        .irq_pending     (irq_pending),
        .irq             (irq)
    );

    register_file u_registers (
        .clk                (clk_core),
        .rst_n              (core_rst_n),
        .request            (request),
        .request_write      (request_write),
        .request_address    (request_address),
        .request_data       (request_data),
        .request_strobe     (request_strobe),
        .acknowledge        (acknowledge),
        .response_data      (response_data),
        .response_error     (response_error),
        .irq_pending        (irq_pending),
        .cfg_fourth_power   (cfg_fourth_power),
        .cfg_auto_restart   (cfg_auto_restart),
        .cfg_power_gain     (cfg_power_gain),
        .cmd_start          (cmd_start),
        .cmd_abort          (cmd_abort),
        .cfg_threshold      (cfg_threshold),
        .doppler_low_write  (doppler_low_write),
        .doppler_high_write (doppler_high_write),
        .doppler_data       (doppler_data),
        .doppler_low        (doppler_low),
        .doppler_high       (doppler_high),
        .cfg_rate_base      (cfg_rate_base),
        .cfg_rate_step      (cfg_rate_step),
        .cfg_residual_bins  (cfg_residual_bins),
        .cfg_dump_length    (cfg_dump_length),
        .cfg_symbol_shift   (cfg_symbol_shift),
        .cfg_fll_settle     (cfg_fll_settle),
        .cfg_fll_gain_acc   (cfg_fll_gain_acc),
        .cfg_fll_gain_vel   (cfg_fll_gain_vel),
        .cfg_pll_gain_acc   (cfg_pll_gain_acc),
        .cfg_pll_gain_vel   (cfg_pll_gain_vel),
        .cfg_pll_gain_phase (cfg_pll_gain_phase),
        .cfg_lock_threshold (cfg_lock_threshold),
        .cfg_lock_count     (cfg_lock_count),
        .cfg_slip_threshold (cfg_slip_threshold),
        .slip_write         (slip_write),
        .slip_value         (slip_value),
        .st_phase           (st_phase),
        .st_lock            (st_lock),
        .st_fll             (st_fll),
        .st_pll             (st_pll),
        .st_busy            (st_busy),
        .ev_acq_done        (events[0]),
        .ev_acq_fail        (events[1]),
        .ev_residual_fail   (events[2]),
        .ev_lock_gained     (events[3]),
        .ev_lock_lost       (events[4]),
        .ev_slip            (events[5]),
        .res_bin            (res_bin),
        .res_rate           (res_rate),
        .res_peak           (res_peak),
        .res_noise          (res_noise),
        .res_handoff_freq   (res_handoff_freq),
        .res_handoff_rate   (res_handoff_rate),
        .res_handoff_index  (res_handoff_index),
        .res_capture_index  (res_capture_index),
        .res_residual       (res_residual),
        .res_refine         (res_refine),
        .dump_level         (dump_level),
        .nco_freq           (nco_freq),
        .nco_rate           (nco_rate),
        .symbol_count       (symbol_count),
        .slip_count         (slip_count)
    );

    // Doppler limits as the loop filter keeps them
    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            doppler_low <= 16'h8000;
            doppler_high <= 16'h7FFF;
        end else begin
            if (doppler_low_write)
                doppler_low <= doppler_data;
            if (doppler_high_write)
                doppler_high <= doppler_data;
        end
    end

    localparam [1:0] OKAY = 2'b00;
    localparam [1:0] SLVERR = 2'b10;

    // ID of this revision
    localparam [31:0] ID_VALUE = 32'h4352_0001;

    integer failures = 0;
    integer checks = 0;

    task automatic check(input bit condition, input string message);
        checks = checks + 1;
        if (!condition) begin
            failures = failures + 1;
            $display("FAIL %0t %s", $time, message);
        end
    endtask

    // register table: address, reset value, writable bits
    localparam integer RW_COUNT = 20;
    reg [11:0] rw_address [0:RW_COUNT-1];
    reg [31:0] rw_reset [0:RW_COUNT-1];
    reg [31:0] rw_mask [0:RW_COUNT-1];
    reg [31:0] shadow [0:RW_COUNT-1];

    initial begin
        rw_address[0] = 12'h004;  rw_reset[0] = 32'h0000_0203;  rw_mask[0] = 32'h0000_0F03;
        rw_address[1] = 12'h014;  rw_reset[1] = 32'h0000_0000;  rw_mask[1] = 32'h0000_003F;
        rw_address[2] = 12'h018;  rw_reset[2] = 32'h0000_0C00;  rw_mask[2] = 32'h0000_FFFF;
        rw_address[3] = 12'h01C;  rw_reset[3] = 32'h8000_0000;  rw_mask[3] = 32'hFFFF_0000;
        rw_address[4] = 12'h020;  rw_reset[4] = 32'h7FFF_0000;  rw_mask[4] = 32'hFFFF_0000;
        rw_address[5] = 12'h024;  rw_reset[5] = 32'h0000_F000;  rw_mask[5] = 32'h0000_FFFF;
        rw_address[6] = 12'h028;  rw_reset[6] = 32'h0000_0100;  rw_mask[6] = 32'h0000_FFFF;
        rw_address[7] = 12'h02C;  rw_reset[7] = 32'h0000_0002;  rw_mask[7] = 32'h0000_00FF;
        rw_address[8] = 12'h030;  rw_reset[8] = 32'h0003_0014;  rw_mask[8] = 32'h001F_FFFF;
        rw_address[9] = 12'h034;  rw_reset[9] = 32'h0000_0040;  rw_mask[9] = 32'h0000_FFFF;
        rw_address[10] = 12'h038; rw_reset[10] = 32'h0000_1600; rw_mask[10] = 32'h0000_FFFF;
        rw_address[11] = 12'h03C; rw_reset[11] = 32'h0000_1800; rw_mask[11] = 32'h0000_FFFF;
        rw_address[12] = 12'h040; rw_reset[12] = 32'h0000_0400; rw_mask[12] = 32'h0000_FFFF;
        rw_address[13] = 12'h044; rw_reset[13] = 32'h0000_01C0; rw_mask[13] = 32'h0000_FFFF;
        rw_address[14] = 12'h048; rw_reset[14] = 32'h0000_2400; rw_mask[14] = 32'h0000_FFFF;
        rw_address[15] = 12'h04C; rw_reset[15] = 32'h0000_4000; rw_mask[15] = 32'h0000_FFFF;
        rw_address[16] = 12'h050; rw_reset[16] = 32'h0000_0010; rw_mask[16] = 32'h0000_00FF;
        rw_address[17] = 12'h054; rw_reset[17] = 32'h0000_8000; rw_mask[17] = 32'h0000_FFFF;
        // write-only and write-1-to-clear registers read through their own checks
        rw_address[18] = 12'h008; rw_reset[18] = 32'h0000_0000; rw_mask[18] = 32'h0000_0000;
        rw_address[19] = 12'h010; rw_reset[19] = 32'h0000_0000; rw_mask[19] = 32'h0000_0000;
    end

    task automatic shadow_reset;
        for (int i = 0; i < RW_COUNT; i++)
            shadow[i] = rw_reset[i];
    endtask

    task automatic shadow_write(input [11:0] address, input [31:0] data, input [3:0] strobe);
        reg [31:0] bytes;
        bytes = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
        for (int i = 0; i < RW_COUNT; i++)
            if (rw_address[i] == {address[11:2], 2'b00})
                shadow[i] = (shadow[i] & ~(bytes & rw_mask[i])) | (data & bytes & rw_mask[i]);
    endtask

    function automatic [31:0] cfg_view(input integer index);
        case (index)
            0: cfg_view = {20'd0, cfg_power_gain, 6'd0, cfg_auto_restart, cfg_fourth_power};
            1: cfg_view = {26'd0, u_registers.irq_enable};
            2: cfg_view = {16'd0, cfg_threshold};
            3: cfg_view = {doppler_low, 16'd0};
            4: cfg_view = {doppler_high, 16'd0};
            5: cfg_view = {16'd0, cfg_rate_base};
            6: cfg_view = {16'd0, cfg_rate_step};
            7: cfg_view = {24'd0, cfg_residual_bins};
            8: cfg_view = {11'd0, cfg_symbol_shift, cfg_dump_length};
            9: cfg_view = {16'd0, cfg_fll_settle};
            10: cfg_view = {16'd0, cfg_fll_gain_acc};
            11: cfg_view = {16'd0, cfg_fll_gain_vel};
            12: cfg_view = {16'd0, cfg_pll_gain_acc};
            13: cfg_view = {16'd0, cfg_pll_gain_vel};
            14: cfg_view = {16'd0, cfg_pll_gain_phase};
            15: cfg_view = {16'd0, cfg_lock_threshold};
            16: cfg_view = {24'd0, cfg_lock_count};
            17: cfg_view = {16'd0, cfg_slip_threshold};
            default: cfg_view = 32'd0;
        endcase
    endfunction

    task automatic check_outputs(input string where);
        for (int i = 0; i < 18; i++)
            check(cfg_view(i) === shadow[i], $sformatf("%s: output of register 0x%03h is %08h, expected %08h", where, rw_address[i], cfg_view(i), shadow[i]));
    endtask

    // Fabric view. The fabric takes each output 14.1 ns before the edge, the latest that the
    // port budget allows, so a change later in the cycle reaches it only at the edge after.
    reg        fabric_awready = 1'b0;
    reg        fabric_wready = 1'b0;
    reg        fabric_arready = 1'b0;
    reg        fabric_bvalid = 1'b0;
    reg  [1:0] fabric_bresp = 2'b00;
    reg        fabric_rvalid = 1'b0;
    reg [31:0] fabric_rdata = 32'd0;
    reg  [1:0] fabric_rresp = 2'b00;

    always @(posedge clk_axi) begin
        #(25.64 - 14.1);
        fabric_awready = awready;
        fabric_wready = wready;
        fabric_arready = arready;
        fabric_bvalid = bvalid;
        fabric_bresp = bresp;
        fabric_rvalid = rvalid;
        fabric_rdata = rdata;
        fabric_rresp = rresp;
    end

    // master transfers
    integer max_delay = 3;

    task automatic axi_wait(input integer cycles);
        repeat (cycles) @(posedge clk_axi);
        #1;
    endtask

    task automatic send_aw(input [11:0] address, input integer delay);
        axi_wait(delay);
        awvalid = 1'b1;
        awaddr = address;
        do @(posedge clk_axi); while (!fabric_awready);
        #1;
        awvalid = 1'b0;
        awaddr = $urandom;
    endtask

    task automatic send_w(input [31:0] data, input [3:0] strobe, input integer delay);
        axi_wait(delay);
        wvalid = 1'b1;
        wdata = data;
        wstrb = strobe;
        do @(posedge clk_axi); while (!fabric_wready);
        #1;
        wvalid = 1'b0;
        wdata = $urandom;
        wstrb = $urandom;
    endtask

    task automatic take_b(output [1:0] response, input integer delay);
        axi_wait(delay);
        bready = 1'b1;
        do @(posedge clk_axi); while (!fabric_bvalid);
        response = fabric_bresp;
        #1;
        bready = 1'b0;
    endtask

    task automatic send_ar(input [11:0] address, input integer delay);
        axi_wait(delay);
        arvalid = 1'b1;
        araddr = address;
        do @(posedge clk_axi); while (!fabric_arready);
        #1;
        arvalid = 1'b0;
        araddr = $urandom;
    endtask

    task automatic take_r(output [31:0] data, output [1:0] response, input integer delay);
        axi_wait(delay);
        rready = 1'b1;
        do @(posedge clk_axi); while (!fabric_rvalid);
        data = fabric_rdata;
        response = fabric_rresp;
        #1;
        rready = 1'b0;
    endtask

    task automatic axi_write(input [11:0] address, input [31:0] data, input [3:0] strobe, output [1:0] response);
        integer aw_delay;
        integer w_delay;
        integer b_delay;
        aw_delay = $urandom_range(max_delay, 0);
        w_delay = $urandom_range(max_delay, 0);
        b_delay = $urandom_range(max_delay, 0);
        fork
            send_aw(address, aw_delay);
            send_w(data, strobe, w_delay);
        join
        take_b(response, b_delay);
    endtask

    task automatic axi_read(input [11:0] address, output [31:0] data, output [1:0] response);
        integer ar_delay;
        integer r_delay;
        ar_delay = $urandom_range(max_delay, 0);
        r_delay = $urandom_range(max_delay, 0);
        send_ar(address, ar_delay);
        take_r(data, response, r_delay);
    endtask

    task automatic write_expect(input [11:0] address, input [31:0] data, input [3:0] strobe, input [1:0] expected);
        reg [1:0] response;
        axi_write(address, data, strobe, response);
        check(response === expected, $sformatf("write 0x%03h: response %0d, expected %0d", address, response, expected));
    endtask

    task automatic read_expect(input [11:0] address, input [31:0] expected, input [1:0] expected_response);
        reg [31:0] data;
        reg [1:0] response;
        axi_read(address, data, response);
        check(response === expected_response, $sformatf("read 0x%03h: response %0d, expected %0d", address, response, expected_response));
        check(data === expected, $sformatf("read 0x%03h: data %08h, expected %08h", address, data, expected));
    endtask

    task automatic read_all_rw(input string where);
        for (int i = 0; i < RW_COUNT; i++)
            read_expect(rw_address[i], shadow[i], OKAY);
        check_outputs(where);
    endtask

    // monitors
    integer start_pulses = 0;
    integer abort_pulses = 0;
    reg     last_start = 1'b0;
    reg     last_abort = 1'b0;

    always @(posedge clk_core) begin
        if (cmd_start)
            start_pulses = start_pulses + 1;
        if (cmd_abort)
            abort_pulses = abort_pulses + 1;
        if (core_rst_n === 1'b1) begin
            check(!(cmd_start && last_start), "cmd_start is longer than one cycle");
            check(!(cmd_abort && last_abort), "cmd_abort is longer than one cycle");
        end
        last_start = cmd_start;
        last_abort = cmd_abort;
    end

    // Handshake outputs change only at an edge of their own clock. Checked from the end of
    // the first reset, when every register is known.
    bit      edges_checked = 1'b0;
    realtime axi_edge = 0.0;
    realtime core_edge = 0.0;

    always @(posedge clk_axi)
        axi_edge = $realtime;

    always @(posedge clk_core)
        core_edge = $realtime;

    always @(awready or wready or arready or bvalid or rvalid or irq or request or request_write) begin
        if (edges_checked && $realtime != axi_edge)
            check(1'b0, $sformatf("a clk_axi handshake output changed %0.3f ns after the edge", $realtime - axi_edge));
    end

    always @(acknowledge or irq_pending) begin
        if (edges_checked && $realtime != core_edge)
            check(1'b0, $sformatf("a clk_core handshake output changed %0.3f ns after the edge", $realtime - core_edge));
    end

    always @(posedge clk_axi) begin
        if (edges_checked && {fabric_awready, fabric_wready, fabric_arready, fabric_bvalid, fabric_rvalid} !== {awready, wready, arready, bvalid, rvalid})
            check(1'b0, "the fabric and the slave see a different handshake at this edge");
    end

    // Scoreboard of the transfers that the fabric counts as taken. Each is performed by the
    // register file at most once, with the address and data taken, and answered OKAY only
    // when it was performed. A write that the core reset clears in the cycle in which it is
    // performed counts as not performed.
    typedef struct {
        bit [11:0] address;
        bit [31:0] data;
        bit [3:0]  strobe;
        int        performed;
        bit        error;
    } access_t;

    access_t   writes[$];
    access_t   reads[$];
    bit [11:0] addresses_taken[$];
    bit [35:0] data_taken[$];
    integer    writes_performed = 0;
    integer    writes_answered = 0;
    integer    write_wait = 0;
    integer    read_wait = 0;
    bit        perform_pending = 1'b0;
    bit        perform_write = 1'b0;

    // Each channel holds one transfer until its response is accepted, so a transfer taken
    // while an older one still waits for its response means that the older one is never
    // answered. It is reported at once and dropped, because a later access could otherwise
    // be blamed for it.
    always @(posedge clk_axi) begin
        access_t entry;
        if (awvalid && fabric_awready)
            addresses_taken.push_back(awaddr);
        if (wvalid && fabric_wready)
            data_taken.push_back({wstrb, wdata});
        while (addresses_taken.size() > 0 && data_taken.size() > 0) begin
            if (writes.size() > ((fabric_bvalid && bready) ? 1 : 0)) begin
                check(1'b0, "a write taken by the fabric is never answered");
                void'(writes.pop_front());
            end
            entry.address = addresses_taken.pop_front();
            {entry.strobe, entry.data} = data_taken.pop_front();
            entry.performed = 0;
            entry.error = 1'b0;
            writes.push_back(entry);
        end
        if (arvalid && fabric_arready) begin
            if (reads.size() > ((fabric_rvalid && rready) ? 1 : 0)) begin
                check(1'b0, "a read taken by the fabric is never answered");
                void'(reads.pop_front());
            end
            entry.address = araddr;
            entry.performed = 0;
            reads.push_back(entry);
        end

        if (fabric_bvalid && bready) begin
            writes_answered = writes_answered + 1;
            if (writes.size() == 0) begin
                check(1'b0, "B response without a write");
            end else begin
                entry = writes.pop_front();
                if (entry.performed == 0)
                    check(fabric_bresp === SLVERR, $sformatf("OKAY for a write to 0x%03h that was not performed", entry.address));
                else
                    check(fabric_bresp === {entry.error, 1'b0}, "B response differs from the register file's");
            end
        end
        if (fabric_rvalid && rready) begin
            if (reads.size() == 0) begin
                check(1'b0, "R response without a read");
            end else begin
                entry = reads.pop_front();
                if (entry.performed == 0)
                    check(fabric_rresp === SLVERR && fabric_rdata === 32'd0, $sformatf("read of 0x%03h answered %0d %08h without being performed", entry.address, fabric_rresp, fabric_rdata));
                else
                    check(fabric_rresp === {entry.error, 1'b0}, "R response differs from the register file's");
            end
        end

        // Every taken transfer is answered, unless an AXI reset clears it.
        write_wait = (writes.size() > 0 && !fabric_bvalid && rst_axi_n) ? write_wait + 1 : 0;
        read_wait = (reads.size() > 0 && !fabric_rvalid && rst_axi_n) ? read_wait + 1 : 0;
        if (write_wait == 40)
            check(1'b0, "a write taken by the fabric is never answered");
        if (read_wait == 40)
            check(1'b0, "a read taken by the fabric is never answered");
    end

    always @(posedge clk_core) begin
        if (perform_pending && core_rst_n === 1'b1) begin
            if (perform_write) begin
                writes[0].performed = writes[0].performed + 1;
                writes[0].error = response_error;
                writes_performed = writes_performed + 1;
                check(writes[0].performed == 1, $sformatf("write to 0x%03h performed twice", writes[0].address));
            end else begin
                reads[0].performed = reads[0].performed + 1;
                reads[0].error = response_error;
                check(reads[0].performed == 1, $sformatf("read of 0x%03h performed twice", reads[0].address));
            end
        end
        perform_pending = 1'b0;

        if (request === 1'b1 && acknowledge === 1'b0 && core_rst_n === 1'b1) begin
            perform_write = request_write;
            perform_pending = 1'b1;
            if (request_write && writes.size() == 0) begin
                check(1'b0, "the register file performs a write that the fabric never made");
                perform_pending = 1'b0;
            end else if (!request_write && reads.size() == 0) begin
                check(1'b0, "the register file performs a read that the fabric never made");
                perform_pending = 1'b0;
            end else if (request_write) begin
                check(request_address === writes[0].address[11:2] && request_data === writes[0].data && request_strobe === writes[0].strobe,
                      $sformatf("write performed as %03h %08h %h, taken as %03h %08h %h", {request_address, 2'b00}, request_data, request_strobe,
                                writes[0].address, writes[0].data, writes[0].strobe));
            end else begin
                check(request_address === reads[0].address[11:2], "read performed at another address");
            end
        end

        // An AXI reset drops what it holds, once nothing more can reach the core.
        if (u_slave.axi_rst_n === 1'b0 && !perform_pending) begin
            writes.delete();
            reads.delete();
            addresses_taken.delete();
            data_taken.delete();
        end
    end

    // Readies may stay high for two clk_axi edges after a reset pin falls, and are low from
    // the third. Responses and irq are low from the third edge of an AXI reset.
    integer core_low_edges = 0;
    integer axi_low_edges = 0;

    always @(posedge clk_axi) begin
        core_low_edges = (rst_core_n === 1'b1) ? 0 : core_low_edges + 1;
        axi_low_edges = (rst_axi_n === 1'b1) ? 0 : axi_low_edges + 1;
        if (core_low_edges >= 3 || axi_low_edges >= 3)
            check(awready === 1'b0 && wready === 1'b0 && arready === 1'b0, "a ready is high from the third edge of a reset");
        if (axi_low_edges >= 3)
            check({bvalid, rvalid, irq, bresp, rresp, rdata} === 37'd0, "a response or irq is not 0 from the third edge of an AXI reset");
    end

    // Responses that were not taken must stay the same.
    reg        held_bvalid = 1'b0;
    reg [1:0]  held_bresp = 2'b00;
    reg        held_rvalid = 1'b0;
    reg [31:0] held_rdata = 32'd0;
    reg [1:0]  held_rresp = 2'b00;

    always @(posedge clk_axi) begin
        if (rst_axi_n === 1'b1 && u_slave.axi_rst_n === 1'b1) begin
            if (held_bvalid)
                check(bvalid === 1'b1 && bresp === held_bresp, "B response changed under back-pressure");
            if (held_rvalid)
                check(rvalid === 1'b1 && rdata === held_rdata && rresp === held_rresp, "R response changed under back-pressure");
        end
        held_bvalid = bvalid && !bready;
        held_bresp = bresp;
        held_rvalid = rvalid && !rready;
        held_rdata = rdata;
        held_rresp = rresp;
    end

    // resets
    task automatic release_both;
        axi_wait(2);
        rst_core_n = 1'b1;
        rst_axi_n = 1'b1;
    endtask

    task automatic wait_ready;
        while (!(awready && wready && arready))
            axi_wait(1);
    endtask

    // sections
    task automatic test_reset_values;
        reg [31:0] data;
        shadow_reset();
        check_outputs("after reset");
        read_expect(12'h000, ID_VALUE, OKAY);
        read_all_rw("reset values");
    endtask

    task automatic test_read_only;
        st_phase = 4'hA;
        st_lock = 1'b1;
        st_fll = 1'b0;
        st_pll = 1'b1;
        st_busy = 1'b1;
        res_bin = 8'hF3;
        res_rate = 5'd27;
        res_peak = $urandom;
        res_noise = {$urandom, $urandom};
        res_handoff_freq = $urandom;
        res_handoff_rate = $urandom;
        res_handoff_index = $urandom;
        res_capture_index = $urandom;
        res_residual = 9'h1FE;
        nco_freq = $urandom;
        nco_rate = $urandom;
        symbol_count = $urandom;
        slip_count = $urandom;
        read_expect(12'h00C, 32'h0000_00DA, OKAY);
        read_expect(12'h080, 32'hFFFF_FFF3, OKAY);
        read_expect(12'h084, 32'd27, OKAY);
        read_expect(12'h088, res_peak, OKAY);
        read_expect(12'h08C, res_noise[31:0], OKAY);
        read_expect(12'h090, {16'd0, res_noise[47:32]}, OKAY);
        read_expect(12'h094, res_handoff_freq, OKAY);
        read_expect(12'h098, res_handoff_rate, OKAY);
        read_expect(12'h09C, res_handoff_index, OKAY);
        read_expect(12'h0A0, res_capture_index, OKAY);
        read_expect(12'h0A4, 32'h0000_01FE, OKAY);
        res_refine = 8'h9C;
        dump_level = 17'h1_2345;
        read_expect(12'h0AC, 32'h0000_009C, OKAY);
        read_expect(12'h0B0, 32'h0001_2345, OKAY);
        read_expect(12'h0C0, nco_freq, OKAY);
        read_expect(12'h0C4, nco_rate, OKAY);
        read_expect(12'h0C8, symbol_count, OKAY);
        read_expect(12'h0CC, slip_count, OKAY);
        res_bin = 8'h05;
        read_expect(12'h080, 32'h0000_0005, OKAY);

        // low address bits are ignored
        read_expect(12'h003, ID_VALUE, OKAY);

        // writes to read-only registers
        write_expect(12'h000, 32'hFFFF_FFFF, 4'hF, SLVERR);
        write_expect(12'h00C, 32'hFFFF_FFFF, 4'hF, SLVERR);
        write_expect(12'h080, 32'hFFFF_FFFF, 4'h0, SLVERR);
        write_expect(12'h0CC, 32'h0, 4'hF, SLVERR);
        read_expect(12'h000, ID_VALUE, OKAY);

        // unmapped addresses
        read_expect(12'h05C, 32'd0, SLVERR);
        read_expect(12'h07C, 32'd0, SLVERR);
        read_expect(12'h0B4, 32'd0, SLVERR);
        read_expect(12'h0D0, 32'd0, SLVERR);
        read_expect(12'hFFC, 32'd0, SLVERR);
        write_expect(12'h05C, 32'hFFFF_FFFF, 4'hF, SLVERR);
        write_expect(12'hFFC, 32'hFFFF_FFFF, 4'hF, SLVERR);
        read_all_rw("after error writes");
    endtask

    task automatic test_read_write;
        reg [31:0] data;
        reg [3:0] strobe;
        for (int round = 0; round < 6; round++) begin
            for (int i = 0; i < 18; i++) begin
                data = $urandom;
                strobe = (round == 0) ? 4'hF : $urandom;
                write_expect(rw_address[i], data, strobe, OKAY);
                shadow_write(rw_address[i], data, strobe);
                check(cfg_view(i) === shadow[i], $sformatf("register 0x%03h after write", rw_address[i]));
            end
            read_all_rw("random writes");
        end
    endtask

    task automatic test_command;
        integer starts;
        integer aborts;
        starts = start_pulses;
        aborts = abort_pulses;
        write_expect(12'h008, 32'h1, 4'hF, OKAY);
        axi_wait(2);
        check(start_pulses == starts + 1 && abort_pulses == aborts, "start alone");
        write_expect(12'h008, 32'h2, 4'h1, OKAY);
        axi_wait(2);
        check(start_pulses == starts + 1 && abort_pulses == aborts + 1, "abort alone");
        write_expect(12'h008, 32'h3, 4'h1, OKAY);
        axi_wait(2);
        check(start_pulses == starts + 1 && abort_pulses == aborts + 2, "abort wins over start");
        write_expect(12'h008, 32'h3, 4'hE, OKAY);
        axi_wait(2);
        check(start_pulses == starts + 1 && abort_pulses == aborts + 2, "command without byte 0");
        read_expect(12'h008, 32'd0, OKAY);
    endtask

    task automatic test_interrupts;
        integer latency;
        write_expect(12'h014, 32'h0000_003F, 4'hF, OKAY);
        shadow_write(12'h014, 32'h0000_003F, 4'hF);
        read_expect(12'h010, 32'd0, OKAY);
        check(irq === 1'b0, "irq with nothing pending");

        // each event sets its bit, and irq follows within three core cycles
        for (int bit_index = 0; bit_index < 6; bit_index++) begin
            @(posedge clk_core);
            #1;
            events = 6'd1 << bit_index;
            @(posedge clk_core);
            #1;
            events = 6'd0;
            latency = 0;
            while (irq !== 1'b1 && latency < 8) begin
                @(posedge clk_core);
                #1;
                latency = latency + 1;
            end
            check(latency <= 2, $sformatf("irq latency %0d core cycles after the event edge", latency + 1));
            read_expect(12'h010, 32'd1 << bit_index, OKAY);
            write_expect(12'h010, 32'd1 << bit_index, 4'h1, OKAY);
            read_expect(12'h010, 32'd0, OKAY);
            axi_wait(1);
            check(irq === 1'b0, "irq after clearing");
        end

        // masked events set the status but not irq
        write_expect(12'h014, 32'h0000_0001, 4'hF, OKAY);
        shadow_write(12'h014, 32'h0000_0001, 4'hF);
        @(posedge clk_core);
        #1;
        events = 6'h3E;
        @(posedge clk_core);
        #1;
        events = 6'd0;
        axi_wait(3);
        check(irq === 1'b0, "irq from a masked event");
        read_expect(12'h010, 32'h0000_003E, OKAY);

        // bits written 0 and writes without byte 0 leave the status alone
        write_expect(12'h010, 32'h0000_0006, 4'hE, OKAY);
        read_expect(12'h010, 32'h0000_003E, OKAY);
        write_expect(12'h010, 32'h0000_0006, 4'h1, OKAY);
        read_expect(12'h010, 32'h0000_0038, OKAY);

        // an event in the same cycle as the clear of its bit wins
        fork
            write_expect(12'h010, 32'h0000_0038, 4'h1, OKAY);
            begin
                wait (u_registers.execute === 1'b1);
                #1;
                events = 6'h08;
                @(posedge clk_core);
                #1;
                events = 6'd0;
            end
        join
        read_expect(12'h010, 32'h0000_0008, OKAY);
        write_expect(12'h010, 32'h0000_00FF, 4'hF, OKAY);
        read_expect(12'h010, 32'h0000_0000, OKAY);

        // enable of a pending bit raises irq
        @(posedge clk_core);
        #1;
        events = 6'h20;
        @(posedge clk_core);
        #1;
        events = 6'd0;
        axi_wait(3);
        check(irq === 1'b0, "irq before enable");
        write_expect(12'h014, 32'h0000_0020, 4'h1, OKAY);
        shadow_write(12'h014, 32'h0000_0020, 4'h1);
        axi_wait(1);
        check(irq === 1'b1, "irq after enable of a pending bit");
        write_expect(12'h010, 32'h0000_0020, 4'h1, OKAY);
        axi_wait(1);
        check(irq === 1'b0, "irq after the clear");
    endtask

    task automatic test_back_pressure;
        reg [1:0] response;
        reg [31:0] data;
        max_delay = 12;
        for (int i = 0; i < 30; i++) begin
            data = $urandom;
            write_expect(12'h01C, data, 4'hF, OKAY);
            shadow_write(12'h01C, data, 4'hF);
            read_expect(12'h01C, data & 32'hFFFF_0000, OKAY);
            read_expect(12'h05C, 32'd0, SLVERR);
        end
        max_delay = 3;
    endtask

    // A read and a write that arrive on the same edge: the read is performed first.
    task automatic test_read_with_write;
        reg [31:0] data;
        reg [31:0] old_value;
        reg [31:0] new_value;
        reg [1:0] read_response;
        reg [1:0] write_response;
        for (int i = 0; i < 4; i++) begin
            old_value = shadow[2];
            new_value = $urandom;
            axi_wait(1);
            fork
                send_aw(12'h018, 0);
                send_w(new_value, 4'hF, 0);
                send_ar(12'h018, 0);
            join
            fork
                take_b(write_response, i);
                take_r(data, read_response, 3 - i);
            join
            shadow_write(12'h018, new_value, 4'hF);
            check(write_response === OKAY && read_response === OKAY, "responses of the read with a write");
            check(data === old_value, $sformatf("read beside a write returned %08h, expected the old %08h", data, old_value));
            read_expect(12'h018, shadow[2], OKAY);
        end

        // the read also goes first when the write data came ahead of it
        old_value = shadow[3];
        new_value = $urandom;
        fork
            send_w(new_value, 4'hF, 0);
            send_ar(12'h01C, 0);
            send_aw(12'h01C, 4);
        join
        fork
            take_b(write_response, 0);
            take_r(data, read_response, 0);
        join
        shadow_write(12'h01C, new_value, 4'hF);
        check(data === old_value && read_response === OKAY && write_response === OKAY, "read before a later write address");
        read_expect(12'h01C, shadow[3], OKAY);
    endtask

    // first access after a reset ends, driven in the cycle after the pin rises
    task automatic first_access_after_release(input string which);
        reg [1:0] response;
        reg [31:0] data;
        data = $urandom;
        fork
            send_aw(12'h020, 0);
            send_w(data, 4'hF, 0);
        join
        take_b(response, 0);
        check(response === OKAY, {"first write after ", which});
        shadow_write(12'h020, data, 4'hF);
        read_expect(12'h020, shadow[4], OKAY);
    endtask

    task automatic first_read_after_release(input string which);
        reg [1:0] response;
        reg [31:0] data;
        send_ar(12'h004, 0);
        take_r(data, response, 0);
        check(response === OKAY && data === shadow[0], {"first read after ", which});
    endtask

    // latency and spacing of back-to-back transfers with an eager master
    integer write_latency = 0;
    integer read_latency = 0;
    integer write_spacing = 0;
    integer config_delay = 0;

    task automatic test_timing;
        integer edges;
        integer core_edges;
        realtime first_handshake;
        axi_wait(4);
        bready = 1'b1;
        awvalid = 1'b1;
        wvalid = 1'b1;
        awaddr = 12'h018;
        wdata = 32'h0000_0A5A;
        wstrb = 4'hF;
        do @(posedge clk_axi); while (!(awready && wready));
        first_handshake = $realtime;
        #1;
        awvalid = 1'b0;
        wvalid = 1'b0;
        fork
            begin
                edges = 0;
                do begin
                    @(posedge clk_axi);
                    edges = edges + 1;
                end while (!bvalid);
                write_latency = edges - 1;
            end
            begin
                core_edges = 0;
                while (cfg_threshold !== 16'h0A5A) begin
                    @(posedge clk_core);
                    #1;
                    core_edges = core_edges + 1;
                end
                config_delay = core_edges;
            end
        join
        shadow_write(12'h018, 32'h0000_0A5A, 4'hF);

        // the next write address is offered right after the response is taken
        #1;
        awvalid = 1'b1;
        wvalid = 1'b1;
        do @(posedge clk_axi); while (!(awready && wready));
        write_spacing = $rtoi(($realtime - first_handshake) / 25.64 + 0.5);
        #1;
        awvalid = 1'b0;
        wvalid = 1'b0;
        do @(posedge clk_axi); while (!bvalid);
        #1;
        bready = 1'b0;

        rready = 1'b1;
        arvalid = 1'b1;
        araddr = 12'h018;
        do @(posedge clk_axi); while (!arready);
        #1;
        arvalid = 1'b0;
        edges = 0;
        do begin
            @(posedge clk_axi);
            edges = edges + 1;
        end while (!rvalid);
        read_latency = edges - 1;
        check(rdata === 32'h0000_0A5A, "read in the timing test");
        #1;
        rready = 1'b0;
        check(write_latency == 3 && read_latency == 3, $sformatf("response after %0d (write) and %0d (read) edges", write_latency, read_latency));
        check(config_delay == 3, $sformatf("configuration output changed %0d core cycles after the handshake", config_delay));
    endtask

    integer core_reset_errors = 0;
    integer core_reset_performed = 0;

    // A core reset that asserts after the write is taken, at each phase of the handshake.
    task automatic test_core_reset_write(input integer delay, input bit is_command);
        reg [1:0] response;
        integer writes_before;
        integer starts_before;
        integer wait_cycles;
        reg [11:0] address;
        address = is_command ? 12'h008 : 12'h028;
        writes_before = writes_performed;
        starts_before = start_pulses;
        fork
            begin
                fork
                    send_aw(address, 0);
                    send_w(32'h0000_0001, 4'hF, 0);
                join
                take_b(response, 1);
            end
            begin
                wait (awvalid && wvalid);
                @(posedge clk_axi);
                repeat (delay) @(posedge clk_core);
                #2;
                rst_core_n = 1'b0;
                axi_wait(2);
                check(awready === 1'b0 && wready === 1'b0 && arready === 1'b0, "ready during a core reset");
                axi_wait(4);
                rst_core_n = 1'b1;
            end
        join
        if (response === SLVERR)
            core_reset_errors = core_reset_errors + 1;
        else
            core_reset_performed = core_reset_performed + 1;
        check(writes_performed - writes_before <= 1, "a write performed twice");
        check(response === SLVERR || writes_performed - writes_before == 1, "OKAY for a write that was not performed");
        wait (rst_core_n);
        shadow_reset();
        wait_cycles = 0;
        while (!awready && wait_cycles < 20) begin
            axi_wait(1);
            wait_cycles = wait_cycles + 1;
        end
        axi_wait(4);
        check(writes_performed - writes_before <= 1, "a write performed after the core reset");
        check(start_pulses - starts_before <= 1, "a start repeated after the core reset");
        check_outputs("after a core reset in a write");
    endtask

    task automatic test_core_reset_read(input integer delay);
        reg [1:0] response;
        reg [31:0] data;
        fork
            begin
                send_ar(12'h018, 0);
                take_r(data, response, 0);
            end
            begin
                wait (arvalid);
                @(posedge clk_axi);
                repeat (delay) @(posedge clk_core);
                #2;
                rst_core_n = 1'b0;
                axi_wait(3);
                rst_core_n = 1'b1;
            end
        join
        check((response === SLVERR && data === 32'd0) || (response === OKAY && data === shadow[2]), $sformatf("read across a core reset: %0d %08h", response, data));
        shadow_reset();
        wait (awready);
    endtask

    // A write whose address was taken before a core reset and whose data comes after it
    task automatic test_core_reset_split;
        reg [1:0] response;
        integer writes_before;
        writes_before = writes_performed;
        send_aw(12'h018, 0);
        axi_wait(1);
        rst_core_n = 1'b0;
        axi_wait(4);
        rst_core_n = 1'b1;
        shadow_reset();
        send_w(32'h0000_5555, 4'hF, 0);
        take_b(response, 0);
        check(response === SLVERR, "write split by a core reset");
        check(writes_performed == writes_before, "write split by a core reset was performed");
        read_expect(12'h018, shadow[2], OKAY);

        writes_before = writes_performed;
        send_w(32'h0000_5555, 4'hF, 0);
        axi_wait(1);
        rst_core_n = 1'b0;
        axi_wait(4);
        rst_core_n = 1'b1;
        send_aw(12'h018, 0);
        take_b(response, 0);
        check(response === SLVERR, "write data taken before a core reset");
        check(writes_performed == writes_before, "write data taken before a core reset was performed");
        read_expect(12'h018, shadow[2], OKAY);
    endtask

    integer error_delay = 0;

    // how soon a transfer caught by a core reset is answered
    task automatic test_core_reset_response_time;
        integer edges;
        bready = 1'b1;
        awvalid = 1'b1;
        wvalid = 1'b1;
        awaddr = 12'h018;
        wdata = 32'h0000_0001;
        wstrb = 4'hF;
        do @(posedge clk_axi); while (!(awready && wready));
        #1;
        awvalid = 1'b0;
        wvalid = 1'b0;
        rst_core_n = 1'b0;
        edges = 0;
        do begin
            @(posedge clk_axi);
            edges = edges + 1;
        end while (!bvalid);
        error_delay = edges - 1;
        check(bresp === SLVERR, "write caught by a core reset");
        check(error_delay <= 3, $sformatf("SLVERR %0d clk_axi edges after the core reset asserted", error_delay));
        #1;
        bready = 1'b0;
        axi_wait(3);
        rst_core_n = 1'b1;
        shadow_reset();
        wait_ready();
    endtask

    integer both_errors = 0;

    // a read and a write taken together, then a core reset
    task automatic test_core_reset_both(input integer delay);
        reg [1:0] read_response;
        reg [1:0] write_response;
        reg [31:0] data;
        integer writes_before;
        writes_before = writes_performed;
        fork
            send_aw(12'h018, 0);
            send_w(32'h0000_7777, 4'hF, 0);
            send_ar(12'h018, 0);
            begin
                wait (awvalid && wvalid && arvalid);
                @(posedge clk_axi);
                repeat (delay) @(posedge clk_core);
                #2;
                rst_core_n = 1'b0;
                axi_wait(3);
                rst_core_n = 1'b1;
            end
        join
        fork
            take_b(write_response, 0);
            take_r(data, read_response, 0);
        join
        check(write_response === SLVERR || writes_performed == writes_before + 1, "OKAY for a write that was not performed");
        check(writes_performed - writes_before <= 1, "write performed twice");
        check((read_response === SLVERR && data === 32'd0) || (read_response === OKAY && data === shadow[2]), "read beside a write across a core reset");
        if (read_response === SLVERR && write_response === SLVERR)
            both_errors = both_errors + 1;
        shadow_reset();
        wait (awready);
        read_expect(12'h018, shadow[2], OKAY);
    endtask

    // An AXI reset alone keeps every core register. A write caught by it is either performed
    // once or not at all.
    task automatic test_axi_reset_write(input integer delay, input bit is_command);
        integer writes_before;
        integer starts_before;
        reg [31:0] old_value;
        reg [31:0] new_value;
        reg [11:0] address;
        address = is_command ? 12'h008 : 12'h030;
        old_value = shadow[8];
        new_value = $urandom;
        writes_before = writes_performed;
        starts_before = start_pulses;
        fork
            send_aw(address, 0);
            send_w(is_command ? 32'h1 : new_value, 4'hF, 0);
            begin
                wait (awvalid && wvalid);
                @(posedge clk_axi);
                repeat (delay) @(posedge clk_core);
                #2;
                rst_axi_n = 1'b0;
                axi_wait(2);
                check(bvalid === 1'b0 && rvalid === 1'b0, "response valid during the AXI reset");
                axi_wait(3);
                rst_axi_n = 1'b1;
            end
        join
        check(writes_performed - writes_before <= 1, "a write performed twice across an AXI reset");
        if (!is_command && writes_performed - writes_before == 1)
            shadow_write(address, new_value, 4'hF);
        axi_wait(12);
        check(writes_performed - writes_before <= 1, "a write created after the AXI reset");
        check(start_pulses - starts_before <= 1, "a start repeated after the AXI reset");
        check_outputs("after an AXI reset in a write");
        check(bvalid === 1'b0, "stale B response after the AXI reset");
    endtask

    // wait for a B response for at most the given number of edges
    task automatic wait_b(output bit answered, output [1:0] response, input integer limit);
        integer edges;
        answered = 1'b0;
        response = 2'bxx;
        edges = 0;
        while (!answered && edges < limit) begin
            @(posedge clk_axi);
            edges = edges + 1;
            if (fabric_bvalid && bready) begin
                answered = 1'b1;
                response = fabric_bresp;
            end
        end
        #1;
    endtask

    // The review's case: rst_core_n falls 5 ns before a clk_axi edge at which awvalid,
    // awready, wvalid and wready are all high. The fabric counts the write as taken there.
    task automatic test_review_core;
        bit answered;
        reg [1:0] response;
        wait_ready();
        bready = 1'b1;
        @(posedge clk_axi);
        #(25.64 - 6.0);
        awvalid = 1'b1;
        awaddr = 12'h018;
        wvalid = 1'b1;
        wdata = 32'h0000_0BAD;
        wstrb = 4'hF;
        #1.0;
        rst_core_n = 1'b0;
        @(posedge clk_axi);
        check(fabric_awready === 1'b1 && fabric_wready === 1'b1, "readies already low at the edge 5 ns after rst_core_n falls");
        #1;
        awvalid = 1'b0;
        wvalid = 1'b0;
        wait_b(answered, response, 20);
        check(answered, "write taken as the core reset falls is never answered");
        check(response === SLVERR, "write taken as the core reset falls is not answered SLVERR");
        bready = 1'b0;
        axi_wait(2);
        rst_core_n = 1'b1;
        shadow_reset();
        wait_ready();
        read_all_rw("after the review's core reset");
    endtask

    // The same with rst_axi_n, falling 5 ns before the edge at which the write is taken,
    // the edge after, at which the request rises, or the one after that, at which the
    // core has performed it. The write is performed once or not at all, and not answered.
    task automatic test_review_axi(input integer edge_index);
        integer writes_before;
        integer edges;
        bit stray;
        reg [31:0] value;
        value = $urandom & 32'h001F_FFFF;
        writes_before = writes_performed;
        wait_ready();
        bready = 1'b1;
        @(posedge clk_axi);
        #1;
        awvalid = 1'b1;
        awaddr = 12'h030;
        wvalid = 1'b1;
        wdata = value;
        wstrb = 4'hF;
        repeat (edge_index) @(posedge clk_axi);
        #(25.64 - 5.0 - (edge_index == 0 ? 1.0 : 0.0));
        rst_axi_n = 1'b0;
        @(posedge clk_axi);
        if (edge_index == 0)
            check(fabric_awready === 1'b1 && fabric_wready === 1'b1, "readies already low at the edge 5 ns after rst_axi_n falls");
        #1;
        awvalid = 1'b0;
        wvalid = 1'b0;
        axi_wait(3);
        rst_axi_n = 1'b1;

        // From here on a response is left standing, so that the check below sees it at
        // whichever edge it comes.
        bready = 1'b0;
        check(writes_performed - writes_before <= 1, "write performed twice across the AXI reset");
        if (edge_index == 0)
            check(writes_performed == writes_before, "write performed although the AXI reset came before its request");
        else
            check(writes_performed == writes_before + 1, "write that the core had sampled was lost");
        if (writes_performed != writes_before)
            shadow_write(12'h030, value, 4'hF);
        stray = 1'b0;
        edges = 0;
        while (!(awready && wready && arready) && edges < 20) begin
            axi_wait(1);
            stray = stray | (bvalid === 1'b1);
            edges = edges + 1;
        end
        axi_wait(1);
        stray = stray | (bvalid === 1'b1);
        check(!stray, "B response after the AXI reset");

        // A stray response would hold the write channel, and taking it would count once
        // more as a B response without a write, so another AXI reset clears it.
        if (bvalid === 1'b1) begin
            rst_axi_n = 1'b0;
            axi_wait(3);
            rst_axi_n = 1'b1;
        end
        wait_ready();
        check_outputs("after the review's AXI reset");
        read_all_rw("after the review's AXI reset");
    endtask

    // One reset pin falls at the given time after the edge that takes a write and a read,
    // for the given time. Every transfer taken before the reset is answered (core reset)
    // or dropped (AXI reset), and no write is made, repeated or changed.
    integer sweep_okay = 0;
    integer sweep_error = 0;
    integer sweep_none = 0;

    task automatic sweep_reset(input bit core, input real offset, input real width, input bit command);
        integer writes_before;
        integer starts_before;
        integer answers_before;
        integer performed_at_release;
        integer edges;
        bit write_taken;
        bit data_given;
        bit read_taken;
        reg [31:0] value;
        reg [11:0] address;
        address = command ? 12'h008 : 12'h028;
        value = command ? 32'h1 : ($urandom & 32'h0000_FFFF);
        writes_before = writes_performed;
        starts_before = start_pulses;
        answers_before = writes_answered;
        wait_ready();
        bready = 1'b1;
        rready = 1'b1;
        @(posedge clk_axi);
        #1;
        awvalid = 1'b1;
        awaddr = address;
        wvalid = 1'b1;
        wdata = value;
        wstrb = 4'hF;
        arvalid = 1'b1;
        araddr = 12'h004;
        fork
            begin
                #(25.64 - 1.0 + offset);
                if (core)
                    rst_core_n = 1'b0;
                else
                    rst_axi_n = 1'b0;
                #(width);
                rst_core_n = 1'b1;
                rst_axi_n = 1'b1;
                performed_at_release = writes_performed;
            end
            begin
                write_taken = 1'b0;
                read_taken = 1'b0;
                edges = 0;
                while ((awvalid || wvalid || arvalid) && edges < 60) begin
                    @(posedge clk_axi);
                    edges = edges + 1;
                    write_taken = fabric_awready;
                    data_given = fabric_wready;
                    read_taken = fabric_arready;
                    #1;
                    if (write_taken)
                        awvalid = 1'b0;
                    if (data_given)
                        wvalid = 1'b0;
                    if (read_taken)
                        arvalid = 1'b0;
                end
            end
        join

        // A master that has waited this long gives up, so that a ready that never comes
        // back does not leave its transfer offered to the next case.
        check(!awvalid && !wvalid && !arvalid, "transfer never taken after the reset");
        awvalid = 1'b0;
        wvalid = 1'b0;
        arvalid = 1'b0;
        wait_ready();
        axi_wait(12);
        bready = 1'b0;
        rready = 1'b0;
        if (writes_performed - writes_before > 0)
            sweep_okay = sweep_okay + 1;
        else if (writes_answered - answers_before > 0)
            sweep_error = sweep_error + 1;
        else
            sweep_none = sweep_none + 1;
        check(start_pulses - starts_before <= writes_performed - writes_before, "start pulse without a performed write");
        if (core)
            shadow_reset();
        if (!command && writes_performed != (core ? performed_at_release : writes_before))
            shadow_write(address, value, 4'hF);
        check_outputs($sformatf("after a %s reset %0.1f ns after the write", core ? "core" : "AXI", offset));
        read_expect(12'h028, shadow[6], OKAY);
    endtask

    integer seed = 1;
    integer first_ready_core = 0;
    integer first_ready_axi = 0;

    task automatic count_release(output integer edges);
        edges = 0;
        while (!(awready && wready && arready) && edges < 40) begin
            @(posedge clk_axi);
            edges = edges + 1;
        end
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        shadow_reset();
        #0.1;
        rst_core_n = 1'b0;
        rst_axi_n = 1'b0;
        #1;
        axi_wait(3);
        check(!$isunknown({awready, wready, arready, bvalid, bresp, rvalid, rdata, rresp, irq, cmd_start, cmd_abort}), "an output is unknown in reset");
        release_both();
        wait_ready();
        check(!$isunknown({awready, wready, arready, bvalid, bresp, rvalid, rdata, rresp, irq, cmd_start, cmd_abort}), "an output is unknown after reset");
        edges_checked = 1'b1;

        $display("SECTION reset_values");
        test_reset_values();
        $display("SECTION read_only");
        test_read_only();
        $display("SECTION read_write");
        test_read_write();
        $display("SECTION command");
        test_command();
        $display("SECTION interrupts");
        test_interrupts();
        $display("SECTION back_pressure");
        test_back_pressure();
        $display("SECTION read_with_write");
        test_read_with_write();
        $display("SECTION timing");
        test_timing();

        // readies after the release of each reset
        axi_wait(2);
        rst_core_n = 1'b0;
        axi_wait(3);
        rst_core_n = 1'b1;
        // readies are high after the fifth clk_axi edge, so the sixth edge takes a transfer
        count_release(first_ready_core);
        shadow_reset();
        axi_wait(2);
        rst_axi_n = 1'b0;
        axi_wait(3);
        rst_axi_n = 1'b1;
        count_release(first_ready_axi);
        check(first_ready_core == 6 && first_ready_axi == 6, $sformatf("readies rise %0d and %0d edges after release", first_ready_core, first_ready_axi));

        // core reset in the middle of writes and reads
        for (int delay = 0; delay < 14; delay++) begin
            test_core_reset_write(delay, delay % 2);
            read_all_rw("after a core reset");
        end
        check(core_reset_errors > 0 && core_reset_performed > 0, $sformatf("core reset outcomes: %0d SLVERR, %0d OKAY", core_reset_errors, core_reset_performed));
        for (int delay = 0; delay < 12; delay++)
            test_core_reset_read(delay);
        test_core_reset_split();
        test_core_reset_response_time();
        for (int delay = 0; delay < 12; delay++)
            test_core_reset_both(delay);
        check(both_errors > 0, "no read and write pair lost to a core reset");

        // AXI reset in the middle of writes, with the core settings kept
        for (int i = 0; i < 18; i++) begin
            write_expect(rw_address[i], rw_reset[i] ^ 32'h0000_0101, 4'hF, OKAY);
            shadow_write(rw_address[i], rw_reset[i] ^ 32'h0000_0101, 4'hF);
        end
        for (int delay = 0; delay < 14; delay++) begin
            test_axi_reset_write(delay, delay % 2);
            wait_ready();
            read_all_rw("after an AXI reset");
        end

        $display("SECTION review");
        test_review_core();
        for (int edge_index = 0; edge_index < 3; edge_index++)
            test_review_axi(edge_index);

        $display("SECTION sweep");
        for (int width = 0; width < 2; width++) begin
            for (int offset = -24; offset <= 170; offset++) begin
                sweep_reset(1'b1, offset, width ? 110.0 : 51.28, offset % 3 == 0);
                sweep_reset(1'b0, offset, width ? 110.0 : 51.28, offset % 3 == 0);
            end
        end

        // an access in the first cycle after each reset ends
        $display("SECTION first_access");
        axi_wait(1);
        rst_core_n = 1'b0;
        axi_wait(4);
        rst_core_n = 1'b1;
        shadow_reset();
        first_access_after_release("a core reset");
        axi_wait(1);
        rst_core_n = 1'b0;
        axi_wait(4);
        rst_core_n = 1'b1;
        shadow_reset();
        first_read_after_release("a core reset");

        write_expect(12'h018, 32'h0000_1234, 4'hF, OKAY);
        shadow_write(12'h018, 32'h0000_1234, 4'hF);
        axi_wait(1);
        rst_axi_n = 1'b0;
        axi_wait(4);
        rst_axi_n = 1'b1;
        first_access_after_release("an AXI reset");
        axi_wait(1);
        rst_axi_n = 1'b0;
        axi_wait(4);
        rst_axi_n = 1'b1;
        first_read_after_release("an AXI reset");
        read_all_rw("end");

        // both resets together
        axi_wait(1);
        rst_axi_n = 1'b0;
        rst_core_n = 1'b0;
        axi_wait(3);
        release_both();
        shadow_reset();
        first_access_after_release("both resets");
        read_all_rw("after both resets");

        axi_wait(4);
        $display("RESULT core reset in a write: %0d SLVERR, %0d OKAY", core_reset_errors, core_reset_performed);
        $display("RESULT response %0d clk_axi edges after the handshake edge (write), %0d (read)", write_latency, read_latency);
        $display("RESULT configuration output changes %0d clk_core cycles after the handshake edge", config_delay);
        $display("RESULT back-to-back writes every %0d clk_axi cycles", write_spacing);
        $display("RESULT SLVERR for a write caught by a core reset at clk_axi edge %0d after the assertion", error_delay);
        $display("RESULT readies after release: %0d clk_axi edges (core), %0d (AXI)", first_ready_core, first_ready_axi);
        $display("RESULT reset sweep: %0d writes performed, %0d answered SLVERR, %0d dropped by an AXI reset", sweep_okay, sweep_error, sweep_none);
        if (failures == 0)
            $display("PASS %0d checks", checks);
        else
            $error("FAIL %0d of %0d checks", failures, checks);
        $finish;
    end

    initial begin
        #2ms;
        $error("timeout");
        $finish;
    end

endmodule
