// Self-checking testbench of carrier_recovery
module carrier_recovery_tb;

    // Register map
    localparam logic [11:0] ID = 12'h000;
    localparam logic [11:0] CONFIG = 12'h004;
    localparam logic [11:0] COMMAND = 12'h008;
    localparam logic [11:0] STATUS = 12'h00C;
    localparam logic [11:0] IRQ_STATUS = 12'h010;
    localparam logic [11:0] IRQ_ENABLE = 12'h014;
    localparam logic [11:0] THRESHOLD = 12'h018;
    localparam logic [11:0] DOPPLER_LOW = 12'h01C;
    localparam logic [11:0] DOPPLER_HIGH = 12'h020;
    localparam logic [11:0] RATE_BASE = 12'h024;
    localparam logic [11:0] RATE_STEP = 12'h028;
    localparam logic [11:0] RESIDUAL_BINS = 12'h02C;
    localparam logic [11:0] DUMP_LENGTH = 12'h030;
    localparam logic [11:0] FLL_SETTLE = 12'h034;
    localparam logic [11:0] FLL_GAIN_ACC = 12'h038;
    localparam logic [11:0] FLL_GAIN_VEL = 12'h03C;
    localparam logic [11:0] PLL_GAIN_ACC = 12'h040;
    localparam logic [11:0] PLL_GAIN_VEL = 12'h044;
    localparam logic [11:0] PLL_GAIN_PHASE = 12'h048;
    localparam logic [11:0] LOCK_THRESHOLD = 12'h04C;
    localparam logic [11:0] LOCK_COUNT = 12'h050;
    localparam logic [11:0] SLIP_THRESHOLD = 12'h054;
    localparam logic [11:0] DUMP_SLIP = 12'h058;
    localparam logic [11:0] RESULT_BIN = 12'h080;
    localparam logic [11:0] RESULT_RATE = 12'h084;
    localparam logic [11:0] RESULT_PEAK = 12'h088;
    localparam logic [11:0] RESULT_NOISE_LO = 12'h08C;
    localparam logic [11:0] RESULT_NOISE_HI = 12'h090;
    localparam logic [11:0] HANDOFF_FREQ = 12'h094;
    localparam logic [11:0] HANDOFF_RATE = 12'h098;
    localparam logic [11:0] HANDOFF_INDEX = 12'h09C;
    localparam logic [11:0] CAPTURE_INDEX = 12'h0A0;
    localparam logic [11:0] RESIDUAL_RESULT = 12'h0A4;
    localparam logic [11:0] REFINE_RESULT = 12'h0AC;
    localparam logic [11:0] DUMP_LEVEL = 12'h0B0;
    localparam logic [11:0] NCO_FREQ = 12'h0C0;
    localparam logic [11:0] NCO_RATE = 12'h0C4;
    localparam logic [11:0] SYMBOL_COUNT = 12'h0C8;
    localparam logic [11:0] SLIP_COUNT = 12'h0CC;

    // IRQ_STATUS bit of acq_done, and responses
    localparam int ACQ_DONE = 0;
    localparam int OKAY = 0;
    localparam int SLVERR = 2;

    // The depth of the sample path from the pin to the sequencer is not specified, so the
    // irq of an event may follow the acceptance of its sample by up to this many samples.
    localparam int WINDOW = 2048;
    localparam int EVENT_LATENCY = 32;

    localparam int MAX_SAMPLES = 131072;
    localparam int MAX_SYMBOLS = 4096;
    localparam int MAX_LIST = 256;

    // Clocks and resets
    real period_ns = 12.82;
    logic clk_core = 1'b0;
    logic clk_axi = 1'b0;
    logic rst_core_n = 1'b1;
    logic rst_axi_n = 1'b1;

    // Both resets assert before the first clock edge, so that no register is unknown there
    initial begin
        #(period_ns / 8.0);
        rst_core_n = 1'b0;
        rst_axi_n = 1'b0;
    end

    // clk_axi toggles on every rising edge of clk_core, so its rising edges line up with every
    // other clk_core rising edge, as the clock controller delivers them.
    realtime core_edge_time = 0.0;
    realtime axi_edge_time = 0.0;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever begin
            #(period_ns / 2.0);
            clk_core = ~clk_core;
            if (clk_core) begin
                core_edge_time = $realtime;
                clk_axi = ~clk_axi;
                if (clk_axi)
                    axi_edge_time = $realtime;
            end
        end
    end

    // Design
    logic        ddc_valid;
    logic        ddc_ready;
    logic [15:0] ddc_i;
    logic [15:0] ddc_q;
    logic        dem_valid;
    logic [15:0] dem_i;
    logic [15:0] dem_q;
    logic        dem_lock;
    logic        dem_slip;
    logic        irq;
    logic [7:0]  scan_out;
    logic        s_axi_awvalid;
    logic        s_axi_awready;
    logic [11:0] s_axi_awaddr;
    logic        s_axi_wvalid;
    logic        s_axi_wready;
    logic [31:0] s_axi_wdata;
    logic [3:0]  s_axi_wstrb;
    logic        s_axi_bvalid;
    logic        s_axi_bready;
    logic [1:0]  s_axi_bresp;
    logic        s_axi_arvalid;
    logic        s_axi_arready;
    logic [11:0] s_axi_araddr;
    logic        s_axi_rvalid;
    logic        s_axi_rready;
    logic [31:0] s_axi_rdata;
    logic [1:0]  s_axi_rresp;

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
        .ddc_valid     (ddc_valid),
        .ddc_ready     (ddc_ready),
        .ddc_i         (ddc_i),
        .ddc_q         (ddc_q),
        .dem_valid     (dem_valid),
        .dem_i         (dem_i),
        .dem_q         (dem_q),
        .dem_lock      (dem_lock),
        .dem_slip      (dem_slip),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp)
    );

    axi_lite_master u_axi (
        .clk     (clk_axi),
        .rst_n   (rst_axi_n),
        .awvalid (s_axi_awvalid),
        .awready (s_axi_awready),
        .awaddr  (s_axi_awaddr),
        .wvalid  (s_axi_wvalid),
        .wready  (s_axi_wready),
        .wdata   (s_axi_wdata),
        .wstrb   (s_axi_wstrb),
        .bvalid  (s_axi_bvalid),
        .bready  (s_axi_bready),
        .bresp   (s_axi_bresp),
        .arvalid (s_axi_arvalid),
        .arready (s_axi_arready),
        .araddr  (s_axi_araddr),
        .rvalid  (s_axi_rvalid),
        .rready  (s_axi_rready),
        .rdata   (s_axi_rdata),
        .rresp   (s_axi_rresp)
    );

    // Cycle count and watchdog limit
    int cycle_count = 0;
    int watchdog_cycles = 200000;

    // Failure reporting
    string test_name;
    int errors = 0;

    function automatic void fail(input string message);
        errors++;
        $display("CHECK FAILED at core cycle %0d: %s", cycle_count, message);
        if (errors >= 20) begin
            $display("too many failures, stopping");
            $display("BENCH FAIL");
            $finish;
        end
    endfunction

    // Case data from tests/cases/<run>
    logic [31:0] samples [0:MAX_SAMPLES-1];
    logic [33:0] symbols [0:MAX_SYMBOLS-1];
    logic [31:0] info [0:15];
    logic [31:0] settings [0:2*MAX_LIST-1];
    logic [31:0] expected [0:4*MAX_LIST-1];
    logic [31:0] events [0:2*MAX_LIST-1];
    logic [31:0] accesses [0:4*MAX_LIST-1];

    int sample_total = 0;
    int symbol_total = 0;
    int start_index = 0;
    int setting_total = 0;
    int expected_total = 0;
    int event_total = 0;
    int abort_index = 0;
    int access_total = 0;
    logic [31:0] irq_mask = 32'h07;
    logic [31:0] id_value = 32'h0;

    // The DDC source offers no sample from this index on, so that an access lands between two samples
    int hold_index = 32'h7FFF_FFFF;

    task automatic load_case(input string name);
        string folder;

        folder = "tests/cases";
        void'($value$plusargs("cases=%s", folder));
        folder = {folder, "/", name, "/"};
        $readmemh({folder, "info.hex"}, info);
        sample_total = info[0];
        symbol_total = info[1];
        start_index = info[2];
        setting_total = info[3];
        expected_total = info[4];
        event_total = info[5];
        abort_index = info[6];
        access_total = info[7];
        irq_mask = info[8];
        id_value = info[9];
        if ($isunknown(id_value))
            fail($sformatf("case %s gives no ID value", name));
        if (sample_total > MAX_SAMPLES || symbol_total > MAX_SYMBOLS || setting_total > MAX_LIST
            || expected_total > MAX_LIST || event_total > MAX_LIST || access_total > MAX_LIST)
            fail($sformatf("case %s is larger than the testbench tables", name));
        if (sample_total > 0)
            $readmemh({folder, "samples.hex"}, samples);
        if (symbol_total > 0)
            $readmemh({folder, "symbols.hex"}, symbols);
        if (setting_total > 0)
            $readmemh({folder, "settings.hex"}, settings);
        if (expected_total > 0)
            $readmemh({folder, "expected.hex"}, expected);
        if (event_total > 0)
            $readmemh({folder, "events.hex"}, events);
        if (access_total > 0) begin
            $readmemh({folder, "accesses.hex"}, accesses);
            hold_index = accesses[0];
        end
        fill_register_table();
    endtask

    // DDC source, presenting the case's sample of the current sample index
    bit ddc_enable = 1'b0;
    int ddc_stop = 0;
    int ddc_gap_percent = 0;
    int sample_index = 0;
    int window_last_index = -1;
    int window_last_cycle = -1;

    initial begin
        ddc_valid = 1'b0;
        ddc_i = '0;
        ddc_q = '0;
    end

    // The runs change the controls right after a rising edge, so the source takes them on
    // the falling edge to act at the same edge in every simulator.
    bit enable_taken = 1'b0;
    int stop_taken = 0;
    int hold_taken = 32'h7FFF_FFFF;

    always @(negedge clk_core) begin
        enable_taken <= ddc_enable;
        stop_taken <= ddc_stop;
        hold_taken <= hold_index;
    end

    always @(posedge clk_core) begin
        int next_index;

        next_index = sample_index;
        if (ddc_valid && ddc_ready === 1'b1) begin
            next_index = sample_index + 1;
            if (sample_index == window_last_index)
                window_last_cycle <= cycle_count;
        end
        if (!rst_core_n)
            next_index = 0;
        sample_index <= next_index;

        // a presented sample stays until it is taken, unless the core reset restarts the index
        if (ddc_valid && ddc_ready !== 1'b1 && rst_core_n) begin
        end else if (enable_taken && next_index < stop_taken && next_index < sample_total && next_index < hold_taken
                     && ($urandom_range(99) >= ddc_gap_percent)) begin
            ddc_valid <= 1'b1;
            {ddc_i, ddc_q} <= samples[next_index];
        end else begin
            ddc_valid <= 1'b0;
            {ddc_i, ddc_q} <= $urandom;
        end
    end

    // Stalls of the sample input after the core reset
    int stall_cycles = 0;

    always @(posedge clk_core) begin
        if (rst_core_n && ddc_valid && ddc_ready !== 1'b1)
            stall_cycles <= stall_cycles + 1;
    end

    // Ports during reset and release, counted in edges after each reset rises
    localparam int DDC_RELEASE = 3;
    localparam int AXI_RELEASE = 5;
    localparam int IRQ_RELEASE = 3;

    int core_edges = 0;
    int both_edges = 0;
    int axi_edges = 0;
    int ready_low_cycles = 0;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n)
            core_edges <= 0;
        else if (core_edges < 1000)
            core_edges <= core_edges + 1;
    end

    always @(posedge clk_axi or negedge rst_core_n or negedge rst_axi_n) begin
        if (!rst_core_n || !rst_axi_n)
            both_edges <= 0;
        else if (both_edges < 1000)
            both_edges <= both_edges + 1;
    end

    always @(posedge clk_axi or negedge rst_axi_n) begin
        if (!rst_axi_n)
            axi_edges <= 0;
        else if (axi_edges < 1000)
            axi_edges <= axi_edges + 1;
    end

    // Edges inside each reset. Each reset asserts at the second edge after its pin falls, so
    // the outputs are judged from the third edge of the reset on.
    int core_reset_edges = 0;
    int either_reset_edges = 0;
    int axi_reset_edges = 0;

    always @(posedge clk_core or posedge rst_core_n) begin
        if (rst_core_n)
            core_reset_edges <= 0;
        else if (core_reset_edges < 1000)
            core_reset_edges <= core_reset_edges + 1;
    end

    always @(posedge clk_axi) begin
        either_reset_edges <= (rst_core_n && rst_axi_n) ? 0 : either_reset_edges + 1;
        axi_reset_edges <= rst_axi_n ? 0 : axi_reset_edges + 1;
    end

    always @(posedge clk_core) begin
        if ((!rst_core_n && core_reset_edges >= 2) || (rst_core_n && core_edges < DDC_RELEASE)) begin
            if (ddc_ready !== 1'b0)
                fail($sformatf("ddc_ready is %b while the core reset is asserted or releasing", ddc_ready));
        end else if (rst_core_n && ddc_ready !== 1'b1) begin
            ready_low_cycles <= ready_low_cycles + 1;
        end
        if (!rst_core_n && core_reset_edges >= 2 && {dem_valid, dem_lock, dem_slip} !== 3'b000)
            fail("dem_valid, dem_lock or dem_slip high during the core reset");
        if (rst_core_n && core_edges >= 4 && $isunknown({ddc_ready, dem_valid}))
            fail("ddc_ready or dem_valid unknown after the core reset");
    end

    // AXI port around both resets
    always @(posedge clk_axi) begin
        if (((!rst_axi_n || !rst_core_n) && either_reset_edges >= 2) || (rst_axi_n && rst_core_n && both_edges < AXI_RELEASE)) begin
            if ({s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b000)
                fail($sformatf("awready, wready, arready are %b while a reset is asserted or releasing",
                               {s_axi_awready, s_axi_wready, s_axi_arready}));
        end else if (rst_axi_n && rst_core_n && both_edges == AXI_RELEASE) begin
            if (u_axi.address_count == u_axi.response_count && u_axi.data_count == u_axi.response_count
                && {s_axi_awready, s_axi_wready} !== 2'b11)
                fail($sformatf("awready, wready are %b at the sixth clk_axi edge after the resets",
                               {s_axi_awready, s_axi_wready}));
            if (u_axi.read_count == u_axi.read_data_count && s_axi_arready !== 1'b1)
                fail("arready low at the sixth clk_axi edge after the resets");
        end
        if (!rst_axi_n && axi_reset_edges >= 2) begin
            if ({s_axi_bvalid, s_axi_rvalid, irq} !== 3'b000)
                fail("bvalid, rvalid or irq high during the AXI reset");
            if ({s_axi_rdata, s_axi_bresp, s_axi_rresp} !== 36'h0)
                fail("rdata, bresp or rresp not 0 during the AXI reset");
        end
        if (rst_axi_n && axi_edges >= 4
            && $isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, irq}))
            fail("AXI handshake or irq unknown after the AXI reset");
    end

    // Outputs that fall at the second edge of their clock after a reset pin falls
    bit core_was_up = 1'b0;
    bit axi_was_up = 1'b0;

    always @(posedge rst_core_n)
        core_was_up <= 1'b1;

    always @(posedge rst_axi_n)
        axi_was_up <= 1'b1;

    always @(negedge rst_core_n) begin
        logic ready_before;

        ready_before = ddc_ready;
        @(posedge clk_core);
        #(period_ns / 8.0);
        if (core_was_up && !rst_core_n && ready_before === 1'b1 && ddc_ready !== 1'b1)
            fail("ddc_ready fell at the first clk_core edge of the core reset");
        @(posedge clk_core);
        #(period_ns / 8.0);
        if (core_was_up && !rst_core_n && ddc_ready !== 1'b0)
            fail("ddc_ready still high after the second clk_core edge of the core reset");
    end

    always @(negedge rst_core_n) begin
        repeat (2) @(posedge clk_axi);
        #(period_ns / 8.0);
        if (core_was_up && !rst_core_n && {s_axi_awready, s_axi_wready, s_axi_arready, irq} !== 4'b0000)
            fail("an AXI ready or irq still high after the second clk_axi edge of the core reset");
    end

    always @(negedge rst_axi_n) begin
        repeat (2) @(posedge clk_axi);
        #(period_ns / 8.0);
        if (axi_was_up && !rst_axi_n
            && {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, irq} !== 6'b000000)
            fail("an AXI ready, bvalid, rvalid or irq still high after the second clk_axi edge of the AXI reset");
    end

    // Handshake outputs change only within OUTPUT_WINDOW of an edge of their own clock, also
    // when a reset pin falls between edges.
    localparam realtime OUTPUT_WINDOW = 1.0;

    bit port_timing = 1'b0;

    always @(s_axi_awready or s_axi_wready or s_axi_arready or s_axi_bvalid or s_axi_rvalid) begin
        if (port_timing && $realtime - axi_edge_time > OUTPUT_WINDOW)
            fail($sformatf("awready, wready, arready, bvalid, rvalid became %b %0.3f ns after a clk_axi edge",
                           {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid},
                           $realtime - axi_edge_time));
    end

    always @(ddc_ready) begin
        if (port_timing && $realtime - core_edge_time > OUTPUT_WINDOW)
            fail($sformatf("ddc_ready became %b %0.3f ns after a clk_core edge", ddc_ready, $realtime - core_edge_time));
    end

    // Interrupt rises, with the sample count and the edge that raised irq, which is the edge
    // before the first one that sees it high. Rises are counted only with both resets high:
    // a reset takes effect at its second edge, so until then irq may hold any power-up value.
    int irq_rises = 0;
    int irq_handled = 0;
    int irq_rise_index = 0;
    int irq_rise_cycle = 0;
    logic irq_before = 1'b0;

    always @(posedge clk_core) begin
        irq_before <= irq;
        if (irq === 1'b1 && irq_before !== 1'b1 && rst_core_n && rst_axi_n) begin
            irq_rises <= irq_rises + 1;
            irq_rise_index <= sample_index;
            irq_rise_cycle <= cycle_count - 1;
        end
    end

    // Symbols against the model
    int symbols_seen = 0;
    int symbol_failures = 0;
    logic [33:0] last_symbol = '0;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            symbols_seen <= 0;
            last_symbol <= '0;
        end else if (dem_valid === 1'b1) begin
            if (symbols_seen < symbol_total && {dem_lock, dem_slip, dem_i, dem_q} !== symbols[symbols_seen]) begin
                symbol_failures++;
                if (symbol_failures <= 5)
                    fail($sformatf("symbol %0d is I %0d Q %0d lock %b slip %b, the model gives I %0d Q %0d lock %b slip %b",
                                   symbols_seen, $signed(dem_i), $signed(dem_q), dem_lock, dem_slip,
                                   $signed(symbols[symbols_seen][31:16]), $signed(symbols[symbols_seen][15:0]),
                                   symbols[symbols_seen][33], symbols[symbols_seen][32]));
            end
            symbols_seen <= symbols_seen + 1;
            last_symbol <= {dem_lock, dem_slip, dem_i, dem_q};
        end else if (core_edges >= 4) begin
            // A stop or a handoff clears the lock and slip flags between symbols
            if ({dem_i, dem_q} !== last_symbol[31:0] || (dem_lock === 1'b1 && !last_symbol[33])
                || (dem_slip === 1'b1 && !last_symbol[32])) begin
                symbol_failures++;
                if (symbol_failures <= 5)
                    fail("symbol outputs changed without dem_valid");
            end
            last_symbol[33:32] <= {dem_lock === 1'b1, dem_slip === 1'b1};
        end
    end

    // Watchdog
    always @(posedge clk_core) begin
        cycle_count <= cycle_count + 1;
        if (cycle_count > watchdog_cycles) begin
            $display("CHECK FAILED: watchdog, run %s did not finish in %0d core cycles (%0d samples, %0d symbols taken)",
                     test_name, watchdog_cycles, sample_index, symbols_seen);
            $display("BENCH FAIL");
            $finish;
        end
    end

    int axi_cycle = 0;

    always @(posedge clk_axi)
        axi_cycle <= axi_cycle + 1;

    // Register table: address, reset value, implemented bits, access. The tables are
    // indexed by word address, so that the shadow needs no search.
    localparam int RW = 0;
    localparam int RO = 1;
    localparam int WO = 2;
    localparam int W1C = 3;
    localparam int UNMAPPED = 4;
    localparam int REGISTERS = 39;
    localparam int WORDS = 1024;

    logic [11:0] table_address [0:REGISTERS-1];
    logic [31:0] reset_of [0:WORDS-1];
    logic [31:0] bits_of [0:WORDS-1];
    int          access_of [0:WORDS-1];
    logic [31:0] shadow [0:WORDS-1];

    task automatic table_entry(input int k, input logic [11:0] address, input logic [31:0] reset_value,
                               input logic [31:0] bits, input int access);
        table_address[k] = address;
        reset_of[address[11:2]] = reset_value;
        bits_of[address[11:2]] = bits;
        access_of[address[11:2]] = access;
        shadow[address[11:2]] = reset_value;
    endtask

    // ID takes the revision's value from the case, so the table is filled once the case is loaded
    task automatic fill_register_table();
        for (int w = 0; w < WORDS; w++)
            access_of[w] = UNMAPPED;
        table_entry(0, ID, id_value, 32'hFFFF_FFFF, RO);
        table_entry(1, CONFIG, 32'h0000_0203, 32'h0000_0F03, RW);
        table_entry(2, COMMAND, 32'h0, 32'h0000_0003, WO);
        table_entry(3, STATUS, 32'h0, 32'h0000_00FF, RO);
        table_entry(4, IRQ_STATUS, 32'h0, 32'h0000_003F, W1C);
        table_entry(5, IRQ_ENABLE, 32'h0, 32'h0000_003F, RW);
        table_entry(6, THRESHOLD, 32'h0000_0C00, 32'h0000_FFFF, RW);
        table_entry(7, DOPPLER_LOW, 32'h8000_0000, 32'hFFFF_0000, RW);
        table_entry(8, DOPPLER_HIGH, 32'h7FFF_0000, 32'hFFFF_0000, RW);
        table_entry(9, RATE_BASE, 32'h0000_F000, 32'h0000_FFFF, RW);
        table_entry(10, RATE_STEP, 32'h0000_0100, 32'h0000_FFFF, RW);
        table_entry(11, RESIDUAL_BINS, 32'h0000_0002, 32'h0000_00FF, RW);
        table_entry(12, DUMP_LENGTH, 32'h0003_0014, 32'h001F_FFFF, RW);
        table_entry(13, FLL_SETTLE, 32'h0000_0040, 32'h0000_FFFF, RW);
        table_entry(14, FLL_GAIN_ACC, 32'h0000_1600, 32'h0000_FFFF, RW);
        table_entry(15, FLL_GAIN_VEL, 32'h0000_1800, 32'h0000_FFFF, RW);
        table_entry(16, PLL_GAIN_ACC, 32'h0000_0400, 32'h0000_FFFF, RW);
        table_entry(17, PLL_GAIN_VEL, 32'h0000_01C0, 32'h0000_FFFF, RW);
        table_entry(18, PLL_GAIN_PHASE, 32'h0000_2400, 32'h0000_FFFF, RW);
        table_entry(19, LOCK_THRESHOLD, 32'h0000_4000, 32'h0000_FFFF, RW);
        table_entry(20, LOCK_COUNT, 32'h0000_0010, 32'h0000_00FF, RW);
        table_entry(21, SLIP_THRESHOLD, 32'h0000_8000, 32'h0000_FFFF, RW);
        table_entry(22, RESULT_BIN, 32'h0, 32'hFFFF_FFFF, RO);
        table_entry(23, RESULT_RATE, 32'h0, 32'h0000_001F, RO);
        table_entry(24, RESULT_PEAK, 32'h0, 32'hFFFF_FFFF, RO);
        table_entry(25, RESULT_NOISE_LO, 32'h0, 32'hFFFF_FFFF, RO);
        table_entry(26, RESULT_NOISE_HI, 32'h0, 32'h0000_FFFF, RO);
        table_entry(27, HANDOFF_FREQ, 32'h0, 32'hFFFF_FFFF, RO);
        table_entry(28, HANDOFF_RATE, 32'h0, 32'hFFFF_FFFF, RO);
        table_entry(29, HANDOFF_INDEX, 32'h0, 32'hFFFF_FFFF, RO);
        table_entry(30, CAPTURE_INDEX, 32'h0, 32'hFFFF_FFFF, RO);
        table_entry(31, RESIDUAL_RESULT, 32'h0, 32'h0000_01FF, RO);
        table_entry(32, NCO_FREQ, 32'h0, 32'hFFFF_FFFF, RO);
        table_entry(33, NCO_RATE, 32'h0, 32'hFFFF_FFFF, RO);
        table_entry(34, SYMBOL_COUNT, 32'h0, 32'hFFFF_FFFF, RO);
        table_entry(35, SLIP_COUNT, 32'h0, 32'hFFFF_FFFF, RO);
        table_entry(36, DUMP_SLIP, 32'h0, 32'h0000_FFFF, WO);
        table_entry(37, REFINE_RESULT, 32'h0, 32'h0000_00FF, RO);
        table_entry(38, DUMP_LEVEL, 32'h0, 32'h0001_FFFF, RO);
    endtask

    // Shadow of the settings
    function automatic void shadow_write(input logic [11:0] address, input logic [31:0] data,
                                         input logic [3:0] strobe);
        logic [9:0] word;

        word = address[11:2];
        if (access_of[word] == RW)
            shadow[word] = (shadow[word] & ~mask_of(strobe)) | (data & bits_of[word] & mask_of(strobe));
    endfunction

    function automatic logic [31:0] mask_of(input logic [3:0] strobe);
        return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    endfunction

    task automatic shadow_reset();
        for (int k = 0; k < REGISTERS; k++)
            shadow[table_address[k][11:2]] = reset_of[table_address[k][11:2]];
    endtask

    // Register access tasks, called just after a clk_axi edge. The accesses between samples
    // run beside the event handling, so each access waits until the port is free.
    bit port_taken = 1'b0;

    task automatic claim_port();
        while (port_taken)
            @(posedge clk_axi);
        port_taken = 1'b1;
    endtask

    task automatic write_strobed(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                 input int wanted, input string what);
        int response;

        claim_port();
        u_axi.write(address, data, strobe, response);
        port_taken = 1'b0;
        if (response != wanted)
            fail($sformatf("%s: write of 0x%08h to 0x%03h with strobe %b answered %0d, expected %0d",
                           what, data, address, strobe, response, wanted));
        if (response == OKAY)
            shadow_write(address, data, strobe);
    endtask

    task automatic write_register(input logic [11:0] address, input logic [31:0] data);
        write_strobed(address, data, 4'hF, OKAY, "register write");
    endtask

    task automatic read_register(input logic [11:0] address, output logic [31:0] data);
        int response;

        claim_port();
        u_axi.read(address, data, response);
        port_taken = 1'b0;
        if (response != OKAY)
            fail($sformatf("read of 0x%03h answered %0d, expected OKAY", address, response));
    endtask

    task automatic check_register(input logic [11:0] address, input logic [31:0] mask,
                                  input logic [31:0] value, input string what);
        logic [31:0] data;

        read_register(address, data);
        if ((data & mask) !== (value & mask))
            fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                           what, address, data, value, mask));
    endtask

    // Settings against the shadow, but for one open address
    task automatic check_settings(input string what, input logic [11:0] open_address);
        logic [11:0] address;

        for (int k = 0; k < REGISTERS; k++) begin
            address = table_address[k];
            if (access_of[address[11:2]] == RW && address != open_address)
                check_register(address, 32'hFFFF_FFFF, shadow[address[11:2]], what);
        end
    endtask

    task automatic check_all_defaults(input string what);
        logic [11:0] address;

        for (int k = 0; k < REGISTERS; k++) begin
            address = table_address[k];
            check_register(address, 32'hFFFF_FFFF, reset_of[address[11:2]], what);
        end
    endtask

    // ID against the revision that the case was made for
    function automatic void compare_id(input logic [31:0] data, input string what);
        if (data !== id_value)
            fail($sformatf("ID reads 0x%08h %s, expected 0x%08h", data, what, id_value));
    endfunction

    task automatic check_id(input string what);
        logic [31:0] data;

        read_register(ID, data);
        compare_id(data, what);
    endtask

    task automatic check_busy(input bit busy, input string what);
        check_register(STATUS, 32'h0000_0080, {24'h0, busy, 7'h0}, what);
    endtask

    task automatic wait_axi_cycles(input int count);
        repeat (count) @(posedge clk_axi);
    endtask

    // Edge that takes the current write
    task automatic wait_write_accepted();
        bit address_done;
        bit data_done;

        address_done = 1'b0;
        data_done = 1'b0;
        while (!(address_done && data_done)) begin
            @(posedge clk_axi);
            if (s_axi_awvalid && s_axi_awready === 1'b1)
                address_done = 1'b1;
            if (s_axi_wvalid && s_axi_wready === 1'b1)
                data_done = 1'b1;
        end
    endtask

    // Resets, asserted and released away from the clock edges
    task automatic reset_both();
        @(posedge clk_core);
        #(period_ns / 4.0);
        rst_core_n = 1'b0;
        rst_axi_n = 1'b0;
        repeat (8) @(posedge clk_core);
        #(period_ns / 4.0);
        rst_core_n = 1'b1;
        rst_axi_n = 1'b1;
        shadow_reset();
        repeat (8) @(posedge clk_axi);
        check_id("in the first access after both resets");
    endtask

    task automatic pulse_core_reset(input int cycles);
        #(period_ns / 3.0);
        rst_core_n = 1'b0;
        repeat (cycles) @(posedge clk_core);
        #(period_ns / 3.0);
        rst_core_n = 1'b1;
    endtask

    // Acquisition control
    task automatic program_settings();
        for (int k = 0; k < setting_total; k++)
            write_register(settings[2 * k][11:0], settings[2 * k + 1]);
    endtask

    task automatic feed_until(input int index);
        ddc_stop = index;
        ddc_enable = 1'b1;
        while (sample_index < index)
            @(posedge clk_core);
        ddc_enable = 1'b0;
    endtask

    // The window starts with the first sample accepted after the command reaches the core,
    // so samples are held back until STATUS shows the block busy.
    task automatic start_acquisition();
        logic [31:0] status;
        int polls;

        ddc_enable = 1'b0;
        @(posedge clk_axi);
        write_register(COMMAND, 32'h1);
        polls = 0;
        do begin
            read_register(STATUS, status);
            polls++;
        end while (status[7] !== 1'b1 && polls < 50);
        if (status[7] !== 1'b1)
            fail("STATUS.busy did not rise after COMMAND.start");
        window_last_index = sample_index + WINDOW - 1;
        ddc_stop = abort_index > 0 ? abort_index : sample_total;
        ddc_enable = 1'b1;
    endtask

    // Wait for a sequencer phase
    task automatic wait_phase(input logic [3:0] phase);
        logic [31:0] status;
        int polls;

        polls = 0;
        do begin
            read_register(STATUS, status);
            polls++;
        end while (status[3:0] !== phase && polls < 5000);
        if (status[3:0] !== phase)
            fail($sformatf("STATUS.phase did not reach %0d", phase));
    endtask

    task automatic check_expected(input int position);
        for (int k = 0; k < expected_total; k++) begin
            if (expected[4 * k] == position)
                check_register(expected[4 * k + 1][11:0], expected[4 * k + 2], expected[4 * k + 3],
                               position < 0 ? "at the end" : $sformatf("after event %0d", position));
        end
    endtask

    // IRQ_STATUS clear and enable rules
    task automatic check_clear_rules(input int code);
        write_strobed(IRQ_STATUS, 32'h0, 4'hF, OKAY, "zero to IRQ_STATUS");
        write_strobed(IRQ_STATUS, 32'hFFFF_FFFF, 4'h0, OKAY, "IRQ_STATUS without strobe");
        write_strobed(IRQ_STATUS, ~(32'h1 << code), 4'hF, OKAY, "clear of the other events");
        check_register(IRQ_STATUS, 32'h1 << code, 32'h1 << code, "event bit kept");
        if (irq !== 1'b1)
            fail("irq fell before its event was cleared");
        write_register(IRQ_ENABLE, 32'h0);
        if (irq !== 1'b0)
            fail("irq still high when the write of IRQ_ENABLE = 0 was answered");
        write_register(IRQ_ENABLE, 32'h07);
        wait_axi_cycles(2);
        if (irq !== 1'b1)
            fail("irq did not rise when its pending event was enabled again");
        @(posedge clk_core);
        irq_handled = irq_rises;
    endtask

    // One expected event
    bit clear_rules = 1'b0;

    task automatic expect_event(input int position, input logic [31:0] enabled, output int latency);
        int code;
        int index;
        logic [31:0] status;

        code = events[2 * position];
        index = events[2 * position + 1];
        @(posedge clk_core);
        while (irq_rises == irq_handled)
            @(posedge clk_core);
        irq_handled++;
        latency = irq_rise_cycle - window_last_cycle;
        $display("irq for event %0d at core cycle %0d after %0d samples", code, irq_rise_cycle, irq_rise_index);
        if (irq_rise_index < index + 1 || irq_rise_index > index + 1 + EVENT_LATENCY)
            fail($sformatf("irq for event %0d rose after %0d samples, the model places the event at sample %0d",
                           code, irq_rise_index, index));

        @(posedge clk_axi);
        read_register(IRQ_STATUS, status);
        if ((status & enabled) !== (32'h1 << code))
            fail($sformatf("IRQ_STATUS reads 0x%02h at event %0d", status, code));
        check_expected(position);
        if (clear_rules)
            check_clear_rules(code);
        write_register(IRQ_STATUS, 32'h1 << code);
        if (irq !== 1'b0)
            fail($sformatf("irq still high when the clear of event %0d was answered", code));
    endtask

    // Enabled events of the case in order
    task automatic follow_events(input logic [31:0] enabled, output int acq_latency);
        int latency;

        acq_latency = -1;
        for (int position = 0; position < event_total; position++) begin
            if (enabled[events[2 * position]]) begin
                expect_event(position, enabled, latency);
                if (acq_latency < 0 && events[2 * position] == ACQ_DONE)
                    acq_latency = latency;
            end
        end
    endtask

    task automatic wait_symbols();
        while (symbols_seen < symbol_total)
            @(posedge clk_core);
    endtask

    // End of a run
    task automatic check_end(input logic [31:0] enabled);
        logic [31:0] sticky;

        while (sample_index < sample_total)
            @(posedge clk_core);
        repeat (64) @(posedge clk_core);
        @(posedge clk_axi);
        if (symbols_seen != symbol_total)
            fail($sformatf("%0d symbols left the block, the model gives %0d", symbols_seen, symbol_total));
        sticky = 0;
        for (int position = 0; position < event_total; position++)
            sticky[events[2 * position]] = 1'b1;
        check_register(IRQ_STATUS, 32'hFFFF_FFFF, sticky & ~enabled, "events at the end");
        if (irq !== 1'b0)
            fail("irq high at the end with every expected event cleared");
        check_expected(-1);
    endtask

    // Standard acquisition run
    task automatic acquisition_run(input logic [31:0] enabled, output int acq_latency);
        reset_both();
        write_register(IRQ_ENABLE, enabled);
        program_settings();
        if (start_index > 0)
            feed_until(start_index);
        start_acquisition();

        fork
            follow_events(enabled, acq_latency);
            wait_symbols();
            perform_accesses();
        join
        if (abort_index > 0)
            abort_tracking();
        check_end(enabled);
    endtask

    // Accesses between two samples. The source stops before the access's sample, and the
    // access waits until every earlier sample has left the sample pipeline.
    localparam int PIPELINE_DRAIN = 32;

    task automatic perform_accesses();
        int index;
        logic [11:0] address;
        logic [31:0] value;

        for (int k = 0; k < access_total; k++) begin
            index = accesses[4 * k];
            address = accesses[4 * k + 1][11:0];
            value = accesses[4 * k + 3];
            hold_index = index;
            while (sample_index < index)
                @(posedge clk_core);
            repeat (PIPELINE_DRAIN) @(posedge clk_core);
            @(posedge clk_axi);
            if (sample_index != index)
                fail($sformatf("%0d samples taken before the access at sample %0d", sample_index, index));
            if (accesses[4 * k + 1][31])
                check_register(address, accesses[4 * k + 2], value, $sformatf("read before sample %0d", index));
            else
                write_register(address, value);
            hold_index = (k + 1 < access_total) ? accesses[4 * k + 4] : 32'h7FFF_FFFF;
        end
    endtask

    // Abort after the last symbol, then samples that must give no symbol
    task automatic abort_tracking();
        while (sample_index < abort_index)
            @(posedge clk_core);
        @(posedge clk_axi);
        write_register(COMMAND, 32'h2);
        check_busy(1'b0, "idle after abort in tracking");
        ddc_stop = sample_total;
    endtask

    // Verdict
    task automatic finish_run();
        repeat (4) @(posedge clk_core);
        if (ready_low_cycles != 0)
            fail($sformatf("ddc_ready was low for %0d cycles while the core was out of reset", ready_low_cycles));
        if (errors == 0 && u_axi.failures == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    endtask

    // Runs
    task automatic run_workload();
        int acq_latency;

        watchdog_cycles = 60000;
        acquisition_run(32'h07, acq_latency);
        $display("FIGURE acq_cycles %0d", acq_latency);
        $display("FIGURE input_stall_cycles %0d", stall_cycles);
    endtask

    task automatic run_model_case(input int limit, input int gaps);
        int acq_latency;

        watchdog_cycles = limit;
        ddc_gap_percent = gaps;
        acquisition_run(irq_mask, acq_latency);
    endtask

    task automatic run_acq_fail();
        int acq_latency;

        watchdog_cycles = 110000;
        clear_rules = 1'b1;
        acquisition_run(32'h07, acq_latency);
    endtask

    task automatic run_axi_access();
        logic [31:0] data;
        logic [31:0] written;
        int response;
        int read_response;
        int start_cycle;
        int acq_latency;
        logic [11:0] address;
        logic [9:0] word;
        logic [11:0] unmapped [0:7];

        watchdog_cycles = 70000;
        reset_both();

        // reset values
        check_all_defaults("reset value");

        // access types
        for (int k = 0; k < REGISTERS; k++) begin
            address = table_address[k];
            word = address[11:2];
            case (access_of[word])
                RW: begin
                    write_register(address, 32'hFFFF_FFFF);
                    check_register(address, 32'hFFFF_FFFF, bits_of[word], "all ones written");
                    write_register(address, 32'h0);
                    check_register(address, 32'hFFFF_FFFF, 32'h0, "zero written");
                    write_register(address, 32'h5A3C_96E1);
                    check_register(address, 32'hFFFF_FFFF, 32'h5A3C_96E1 & bits_of[word], "pattern written");
                    write_register(address, reset_of[word]);
                end
                RO: begin
                    write_strobed(address, 32'hFFFF_FFFF, 4'hF, SLVERR, "read-only register");
                    check_register(address, 32'hFFFF_FFFF, reset_of[word], "read-only after a write");
                end
                WO: begin
                    write_strobed(address, 32'h2, 4'hF, OKAY, "command while idle");
                    check_register(address, 32'hFFFF_FFFF, 32'h0, "write-only register");
                end
                default: begin
                    write_strobed(address, 32'hFFFF_FFFF, 4'hF, OKAY, "clear of clear events");
                    check_register(address, 32'hFFFF_FFFF, 32'h0, "clear never sets");
                end
            endcase
        end

        // unmapped addresses
        unmapped[0] = 12'h0B4;
        unmapped[1] = 12'h07C;
        unmapped[2] = 12'h0A8;
        unmapped[3] = 12'h0BC;
        unmapped[4] = 12'h0D0;
        unmapped[5] = 12'h100;
        unmapped[6] = 12'h800;
        unmapped[7] = 12'hFFC;
        for (int k = 0; k < 8; k++) begin
            u_axi.read(unmapped[k], data, response);
            if (response != SLVERR)
                fail($sformatf("read of unmapped 0x%03h answered %0d, expected SLVERR", unmapped[k], response));
            write_strobed(unmapped[k], 32'hFFFF_FFFF, 4'hF, SLVERR, "unmapped address");
        end
        check_all_defaults("after unmapped writes");

        // byte strobes
        for (int b = 0; b < 4; b++) begin
            written = 32'h8000_0000;
            written[8 * b +: 8] = 8'(8'h11 * (b + 1));
            write_strobed(DOPPLER_LOW, 32'h4433_2211, 4'h1 << b, OKAY, "byte write");
            check_register(DOPPLER_LOW, 32'hFFFF_FFFF, written & 32'hFFFF_0000, $sformatf("byte %0d alone", b));
            write_register(DOPPLER_LOW, 32'h8000_0000);
        end
        write_strobed(THRESHOLD, 32'hFFFF_FFFF, 4'h0, OKAY, "empty strobe");
        check_register(THRESHOLD, 32'hFFFF_FFFF, 32'h0000_0C00, "empty strobe");
        write_strobed(THRESHOLD, 32'hFFFF_12AB, 4'hC, OKAY, "strobe above the field");
        check_register(THRESHOLD, 32'hFFFF_FFFF, 32'h0000_0C00, "strobe above the field");
        write_strobed(THRESHOLD, 32'h0000_12AB, 4'h2, OKAY, "upper byte of the field");
        check_register(THRESHOLD, 32'hFFFF_FFFF, 32'h0000_1200, "upper byte of the field");
        write_register(THRESHOLD, 32'h0000_0C00);
        write_strobed(COMMAND, 32'h1, 4'h0, OKAY, "start without strobe");
        check_busy(1'b0, "start without strobe");

        // back-pressure on B and R, and address and data apart
        u_axi.response_delay = 5;
        u_axi.read_delay = 7;
        write_register(RATE_BASE, 32'h0000_1234);
        check_register(RATE_BASE, 32'hFFFF_FFFF, 32'h0000_1234, "with back-pressure");
        u_axi.data_lag = 3;
        write_register(RATE_STEP, 32'h0000_0155);
        check_register(RATE_STEP, 32'hFFFF_FFFF, 32'h0000_0155, "data after address");
        u_axi.data_lag = 0;
        u_axi.address_lag = 3;
        write_register(RATE_STEP, 32'h0000_0AAA);
        check_register(RATE_STEP, 32'hFFFF_FFFF, 32'h0000_0AAA, "address after data");
        u_axi.address_lag = 0;
        u_axi.response_delay = 0;
        u_axi.read_delay = 0;

        // response at A3, next transfer at A5, so back-to-back writes take five cycles each
        start_cycle = axi_cycle;
        write_register(RESIDUAL_BINS, 32'h11);
        if (u_axi.write_edges != 4)
            fail($sformatf("bvalid seen %0d edges after the handshake, expected 4 (rise at A3)", u_axi.write_edges));
        write_register(RESIDUAL_BINS, 32'h22);
        if (axi_cycle - start_cycle != 10)
            fail($sformatf("two writes took %0d clk_axi cycles, expected 10", axi_cycle - start_cycle));
        start_cycle = axi_cycle;
        check_register(RESIDUAL_BINS, 32'hFFFF_FFFF, 32'h22, "second of two writes");
        if (u_axi.read_edges != 4)
            fail($sformatf("rvalid seen %0d edges after the handshake, expected 4 (rise at A3)", u_axi.read_edges));
        if (axi_cycle - start_cycle != 5)
            fail($sformatf("a read took %0d clk_axi cycles, expected 5", axi_cycle - start_cycle));

        // address bits 1 and 0 are ignored
        check_register(RESIDUAL_BINS | 12'h3, 32'hFFFF_FFFF, 32'h22, "unaligned read");
        write_strobed(RESIDUAL_BINS | 12'h1, 32'h33, 4'hF, OKAY, "unaligned write");
        check_register(RESIDUAL_BINS, 32'hFFFF_FFFF, 32'h33, "after an unaligned write");
        write_strobed(ID, 32'h0, 4'h0, SLVERR, "read-only register without strobe");

        // read and write of one address in the same cycle
        fork
            u_axi.write(FLL_SETTLE, 32'h0000_0123, 4'hF, response);
            u_axi.read(FLL_SETTLE, data, read_response);
        join
        if (response != OKAY || read_response != OKAY)
            fail("read and write in the same cycle were not both answered OKAY");
        if (data !== 32'h0000_0040)
            fail($sformatf("read in the same cycle as a write returned 0x%08h, expected the old value 0x40", data));
        shadow_write(FLL_SETTLE, 32'h0000_0123, 4'hF);
        check_register(FLL_SETTLE, 32'hFFFF_FFFF, 32'h0000_0123, "after the same-cycle read");

        // a read taken one edge after the write's last part returns the new value
        fork
            u_axi.write(FLL_SETTLE, 32'h0000_0321, 4'hF, response);
            begin
                @(posedge clk_axi);
                u_axi.read(FLL_SETTLE, data, read_response);
            end
        join
        if (response != OKAY || read_response != OKAY || data !== 32'h0000_0321)
            fail($sformatf("read taken after the write returned 0x%08h, expected the new value 0x321", data));
        shadow_write(FLL_SETTLE, 32'h0000_0321, 4'hF);

        // read and write waiting together while R is held back
        u_axi.read_delay = 12;
        fork
            u_axi.read(THRESHOLD, data, read_response);
            begin
                @(posedge clk_axi);
                @(posedge clk_axi);
                u_axi.write(THRESHOLD, 32'h0000_0D00, 4'hF, response);
            end
        join
        u_axi.read_delay = 0;
        if (data !== 32'h0000_0C00 || response != OKAY)
            fail($sformatf("held read returned 0x%08h, expected the value before the later write", data));
        shadow_write(THRESHOLD, 32'h0000_0D00, 4'hF);
        check_register(THRESHOLD, 32'hFFFF_FFFF, 32'h0000_0D00, "write beside a held read");

        // start, abort, and abort winning over start
        write_register(COMMAND, 32'h1);
        check_busy(1'b1, "busy after start");
        write_register(COMMAND, 32'h2);
        check_busy(1'b0, "idle after abort");
        write_register(COMMAND, 32'h3);
        check_busy(1'b0, "abort wins over start");
        check_register(IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "no event from start and abort");
        check_settings("settings after the register tests", 12'hFFF);

        // abort in the FFT, a start that waits for that FFT to end, and abort in the search,
        // all with an empty Doppler window
        write_register(DOPPLER_LOW, 32'h7FFF_FFFF);
        write_register(DOPPLER_HIGH, 32'h8000_0000);
        start_acquisition();
        ddc_stop = start_index;
        wait_phase(4'd2);
        write_register(COMMAND, 32'h2);
        check_busy(1'b0, "idle after abort in the FFT");
        write_register(COMMAND, 32'h1);
        wait_phase(4'd1);
        wait_phase(4'd3);
        write_register(COMMAND, 32'h2);
        check_register(STATUS, 32'h0000_00FF, 32'h0, "idle after abort in the search");
        check_register(IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "no event after the aborts");
        check_settings("settings after the aborts", 12'hFFF);

        // a complete acquisition after the aborts, from the reset settings
        for (int k = 0; k < REGISTERS; k++) begin
            address = table_address[k];
            if (access_of[address[11:2]] == RW)
                write_register(address, reset_of[address[11:2]]);
        end
        write_register(IRQ_ENABLE, 32'h07);
        program_settings();
        while (sample_index < start_index)
            @(posedge clk_core);
        start_acquisition();
        follow_events(32'h07, acq_latency);
        check_end(32'h07);
    endtask

    // Core reset alone, during a capture and AXI traffic
    task automatic run_reset_core();
        logic [31:0] data;
        int start_response;
        int held_response;
        int read_response;
        int acq_latency;
        int edge_response;
        int addresses_taken;
        int data_taken;

        watchdog_cycles = 70000;
        repeat (3) @(posedge clk_core);
        port_timing = 1'b1;
        reset_both();
        write_register(IRQ_ENABLE, 32'h07);
        start_acquisition();
        while (sample_index < 1000)
            @(posedge clk_core);
        write_register(THRESHOLD, 32'h0000_1234);
        write_register(LOCK_COUNT, 32'h0000_0033);

        // A read response waits for rready while a start command is accepted and the core
        // reset asserts before the core can take the command.
        u_axi.read_delay = 16;
        fork
            u_axi.read(ID, data, read_response);
            begin
                do
                    @(posedge clk_axi);
                while (s_axi_rvalid !== 1'b1);
                fork
                    u_axi.write(COMMAND, 32'h1, 4'hF, start_response);
                    begin
                        wait_write_accepted();
                        #(period_ns / 3.0);
                        rst_core_n = 1'b0;
                    end
                join
            end
        join
        u_axi.read_delay = 0;
        if (read_response != OKAY)
            fail($sformatf("read response held across the core reset answered %0d", read_response));
        compare_id(data, "in a read response held across the core reset");
        if (start_response != SLVERR)
            fail($sformatf("write accepted before the core reset answered %0d, expected SLVERR", start_response));
        if (u_axi.write_edges != 4)
            fail($sformatf("SLVERR seen %0d clk_axi edges after the handshake, expected at the third edge after the reset",
                           u_axi.write_edges));
        shadow_reset();

        // a write offered during the reset, and a read offered as the reset ends
        ddc_stop = start_index;
        fork
            u_axi.write(DOPPLER_HIGH, 32'h1234_5678, 4'hF, held_response);
            begin
                repeat (6) @(posedge clk_core);
                if (irq !== 1'b0)
                    fail("irq high during the core reset");
                #(period_ns / 3.0);
                rst_core_n = 1'b1;
                u_axi.read(ID, data, read_response);
            end
        join
        if (held_response != OKAY)
            fail($sformatf("write offered during the core reset answered %0d, expected OKAY", held_response));
        else
            shadow_write(DOPPLER_HIGH, 32'h1234_5678, 4'hF);
        if (read_response != OKAY)
            fail($sformatf("read in the first cycle after the core reset answered %0d", read_response));
        compare_id(data, "in the first cycle after the core reset");
        check_register(THRESHOLD, 32'hFFFF_FFFF, 32'h0000_0C00, "THRESHOLD in the access after the core reset's ID read");

        check_settings("settings after the core reset", 12'hFFF);
        check_busy(1'b0, "idle after the core reset");
        check_register(IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "events after the core reset");
        for (int k = 22; k < REGISTERS; k++)
            check_register(table_address[k], 32'hFFFF_FFFF, 32'h0, "results after the core reset");

        // a write whose address is taken before the reset and its data after it
        u_axi.data_lag = 6;
        fork
            u_axi.write(RATE_STEP, 32'h0000_0777, 4'hF, start_response);
            begin
                do
                    @(posedge clk_axi);
                while (!(s_axi_awvalid && s_axi_awready === 1'b1));
                pulse_core_reset(10);
            end
        join
        u_axi.data_lag = 0;
        if (start_response != SLVERR)
            fail($sformatf("write split by the core reset answered %0d, expected SLVERR", start_response));
        shadow_reset();
        check_id("in the first access after the core reset that split a write");
        check_settings("settings after a split write", 12'hFFF);

        // a read taken just before the reset is answered with SLVERR and rdata 0
        fork
            u_axi.read(THRESHOLD, data, read_response);
            begin
                do
                    @(posedge clk_axi);
                while (!(s_axi_arvalid && s_axi_arready === 1'b1));
                pulse_core_reset(10);
            end
        join
        if (read_response != SLVERR || data !== 32'h0)
            fail($sformatf("read caught by the core reset gave 0x%08h, response %0d", data, read_response));
        check_id("in the first access after the core reset that caught a read");

        // The core reset falls 5 ns before the clk_axi edge at which a write's address and data
        // are both offered and ready. That edge is the reset's first, so it takes the write,
        // which is answered with SLVERR at the third and leaves every register at reset.
        repeat (8) @(posedge clk_axi);
        addresses_taken = u_axi.address_count;
        data_taken = u_axi.data_count;
        fork
            u_axi.write(RATE_BASE, 32'h0000_0555, 4'hF, edge_response);
            begin
                #(2.0 * period_ns - 5.0);
                if ({s_axi_awvalid, s_axi_awready, s_axi_wvalid, s_axi_wready} !== 4'b1111)
                    fail($sformatf("awvalid, awready, wvalid, wready are %b 5 ns before the edge",
                                   {s_axi_awvalid, s_axi_awready, s_axi_wvalid, s_axi_wready}));
                rst_core_n = 1'b0;
                @(posedge clk_axi);
                #(period_ns / 8.0);
                if (u_axi.address_count != addresses_taken + 1 || u_axi.data_count != data_taken + 1)
                    fail("write offered as the core reset fell was not taken at the next clk_axi edge");
                repeat (10) @(posedge clk_core);
                #(period_ns / 3.0);
                rst_core_n = 1'b1;
            end
        join
        if (edge_response != SLVERR)
            fail($sformatf("write taken as the core reset fell answered %0d, expected SLVERR", edge_response));
        if (u_axi.write_edges != 3)
            fail($sformatf("SLVERR seen %0d clk_axi edges after the handshake, expected at the third edge of the reset",
                           u_axi.write_edges));
        shadow_reset();
        check_id("in the first access after the core reset that took a write as it fell");
        check_settings("settings after a write taken as the core reset fell", 12'hFFF);

        // a fresh acquisition counts samples from the release
        while (sample_index < start_index)
            @(posedge clk_core);
        ddc_enable = 1'b0;
        check_busy(1'b0, "still idle, so no write was repeated");
        write_register(IRQ_ENABLE, 32'h07);
        program_settings();
        start_acquisition();
        follow_events(32'h07, acq_latency);
        check_end(32'h07);
    endtask

    // AXI reset alone, during the FFT and a write
    task automatic run_reset_axi();
        logic [31:0] data;
        logic [31:0] old_value;
        int lost_response;
        int write_response;
        int read_response;
        int acq_latency;

        watchdog_cycles = 60000;
        repeat (3) @(posedge clk_core);
        port_timing = 1'b1;
        reset_both();
        write_register(IRQ_ENABLE, 32'h07);
        program_settings();
        start_acquisition();
        while (sample_index < WINDOW + 3000)
            @(posedge clk_core);
        @(posedge clk_axi);

        // three writes, so that the write in flight is the fourth
        write_register(LOCK_THRESHOLD, 32'h0000_2345);
        write_register(LOCK_COUNT, 32'h0000_0017);
        write_register(SLIP_THRESHOLD, 32'h0000_6789);
        old_value = shadow[FLL_GAIN_ACC[11:2]];
        fork
            u_axi.write(FLL_GAIN_ACC, 32'h0000_0ABC, 4'hF, lost_response);
            begin
                wait_write_accepted();
                #(period_ns / 3.0);
                rst_axi_n = 1'b0;
            end
        join
        if (lost_response == OKAY)
            shadow_write(FLL_GAIN_ACC, 32'h0000_0ABC, 4'hF);

        // accesses offered as the reset ends
        repeat (5) @(posedge clk_axi);
        if (irq !== 1'b0)
            fail("irq high during the AXI reset");
        #(period_ns / 3.0);
        rst_axi_n = 1'b1;
        fork
            u_axi.read(ID, data, read_response);
            u_axi.write(PLL_GAIN_PHASE, 32'h0000_0456, 4'hF, write_response);
        join
        if (read_response != OKAY)
            fail($sformatf("read in the first cycle after the AXI reset answered %0d", read_response));
        compare_id(data, "in the first cycle after the AXI reset");
        if (write_response != OKAY)
            fail($sformatf("write in the first cycle after the AXI reset answered %0d", write_response));
        else
            shadow_write(PLL_GAIN_PHASE, 32'h0000_0456, 4'hF);
        check_register(LOCK_THRESHOLD, 32'hFFFF_FFFF, 32'h0000_2345, "LOCK_THRESHOLD in the access after the AXI reset's ID read");

        check_settings("settings after the AXI reset", FLL_GAIN_ACC);
        read_register(FLL_GAIN_ACC, data);
        if (data !== old_value && data !== 32'h0000_0ABC)
            fail($sformatf("write cut by the AXI reset left FLL_GAIN_ACC at 0x%08h", data));
        check_id("after the AXI reset");
        check_busy(1'b1, "acquisition still running after the AXI reset");

        follow_events(32'h07, acq_latency);
        check_end(32'h07);
        if (stall_cycles != 0)
            fail($sformatf("the sample input stalled for %0d cycles", stall_cycles));
    endtask

    // Run selection
    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        $display("run %s, clk_core period %0.3f ns", test_name, period_ns);

        case (test_name)
            "workload": begin
                load_case(test_name);
                run_workload();
            end
            "qpsk_long": begin
                load_case(test_name);
                run_model_case(80000, 0);
            end
            "residual_carrier", "full_scale", "rate_edge": begin
                load_case(test_name);
                run_model_case(80000, 10);
            end
            "symbol_offset": begin
                load_case(test_name);
                run_model_case(60000, 0);
            end
            "residual_fail", "refinement": begin
                load_case(test_name);
                run_model_case(100000, 0);
            end
            "acq_fail": begin
                load_case(test_name);
                run_acq_fail();
            end
            "reset_core": begin
                load_case(test_name);
                run_reset_core();
            end
            "reset_axi": begin
                load_case(test_name);
                run_reset_axi();
            end
            "axi_access": begin
                load_case(test_name);
                run_axi_access();
            end
            default:
                fail($sformatf("no run named %s", test_name));
        endcase

        finish_run();
    end

endmodule
