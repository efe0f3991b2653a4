// Configuration, status and interrupt registers on clk_core. A request from the AXI slave is
// performed at the first clk_core edge that sees it, and the acknowledge follows the request
// one cycle later, so each access happens exactly once per four-phase handshake. Events from
// the units set sticky IRQ_STATUS bits, and their enabled summary goes back to the slave,
// which registers it as irq on clk_axi. The Doppler limits are stored in the loop filter and
// written there through registered strobes, so the read view takes them back from there.
module register_file (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        request,
    input  wire        request_write,
    input  wire [9:0]  request_address,
    input  wire [31:0] request_data,
    input  wire [3:0]  request_strobe,
    output reg         acknowledge,
    output reg  [31:0] response_data,
    output reg         response_error,
    output wire        irq_pending,

    output reg         cfg_fourth_power,
    output reg         cfg_auto_restart,
    output reg  [3:0]  cfg_power_gain,
    output reg         cmd_start,
    output reg         cmd_abort,
    output reg  [15:0] cfg_threshold,
    output reg         doppler_low_write,
    output reg         doppler_high_write,
    output reg  [15:0] doppler_data,
    input  wire [15:0] doppler_low,
    input  wire [15:0] doppler_high,
    output reg  [15:0] cfg_rate_base,
    output reg  [15:0] cfg_rate_step,
    output reg  [7:0]  cfg_residual_bins,
    output reg  [15:0] cfg_dump_length,
    output reg  [4:0]  cfg_symbol_shift,
    output reg  [15:0] cfg_fll_settle,
    output reg  [15:0] cfg_fll_gain_acc,
    output reg  [15:0] cfg_fll_gain_vel,
    output reg  [15:0] cfg_pll_gain_acc,
    output reg  [15:0] cfg_pll_gain_vel,
    output reg  [15:0] cfg_pll_gain_phase,
    output reg  [15:0] cfg_lock_threshold,
    output reg  [7:0]  cfg_lock_count,
    output reg  [15:0] cfg_slip_threshold,
    output reg         slip_write,
    output reg  [15:0] slip_value,

    input  wire [3:0]  st_phase,
    input  wire        st_lock,
    input  wire        st_fll,
    input  wire        st_pll,
    input  wire        st_busy,

    input  wire        ev_acq_done,
    input  wire        ev_acq_fail,
    input  wire        ev_residual_fail,
    input  wire        ev_lock_gained,
    input  wire        ev_lock_lost,
    input  wire        ev_slip,

    input  wire [7:0]  res_bin,
    input  wire [4:0]  res_rate,
    input  wire [31:0] res_peak,
    input  wire [47:0] res_noise,
    input  wire [31:0] res_handoff_freq,
    input  wire [31:0] res_handoff_rate,
    input  wire [31:0] res_handoff_index,
    input  wire [31:0] res_capture_index,
    input  wire [8:0]  res_residual,
    input  wire [7:0]  res_refine,
    input  wire [16:0] dump_level,
    input  wire [31:0] nco_freq,
    input  wire [31:0] nco_rate,
    input  wire [31:0] symbol_count,
    input  wire [31:0] slip_count
);

    // word addresses
    localparam [9:0] ADDR_ID              = 10'h000;
    localparam [9:0] ADDR_CONFIG          = 10'h001;
    localparam [9:0] ADDR_COMMAND         = 10'h002;
    localparam [9:0] ADDR_STATUS          = 10'h003;
    localparam [9:0] ADDR_IRQ_STATUS      = 10'h004;
    localparam [9:0] ADDR_IRQ_ENABLE      = 10'h005;
    localparam [9:0] ADDR_THRESHOLD       = 10'h006;
    localparam [9:0] ADDR_DOPPLER_LOW     = 10'h007;
    localparam [9:0] ADDR_DOPPLER_HIGH    = 10'h008;
    localparam [9:0] ADDR_RATE_BASE       = 10'h009;
    localparam [9:0] ADDR_RATE_STEP       = 10'h00A;
    localparam [9:0] ADDR_RESIDUAL_BINS   = 10'h00B;
    localparam [9:0] ADDR_DUMP_LENGTH     = 10'h00C;
    localparam [9:0] ADDR_FLL_SETTLE      = 10'h00D;
    localparam [9:0] ADDR_FLL_GAIN_ACC    = 10'h00E;
    localparam [9:0] ADDR_FLL_GAIN_VEL    = 10'h00F;
    localparam [9:0] ADDR_PLL_GAIN_ACC    = 10'h010;
    localparam [9:0] ADDR_PLL_GAIN_VEL    = 10'h011;
    localparam [9:0] ADDR_PLL_GAIN_PHASE  = 10'h012;
    localparam [9:0] ADDR_LOCK_THRESHOLD  = 10'h013;
    localparam [9:0] ADDR_LOCK_COUNT      = 10'h014;
    localparam [9:0] ADDR_SLIP_THRESHOLD  = 10'h015;
    localparam [9:0] ADDR_DUMP_SLIP       = 10'h016;
    localparam [9:0] ADDR_RESULT_BIN      = 10'h020;
    localparam [9:0] ADDR_RESULT_RATE     = 10'h021;
    localparam [9:0] ADDR_RESULT_PEAK     = 10'h022;
    localparam [9:0] ADDR_RESULT_NOISE_LO = 10'h023;
    localparam [9:0] ADDR_RESULT_NOISE_HI = 10'h024;
    localparam [9:0] ADDR_HANDOFF_FREQ    = 10'h025;
    localparam [9:0] ADDR_HANDOFF_RATE    = 10'h026;
    localparam [9:0] ADDR_HANDOFF_INDEX   = 10'h027;
    localparam [9:0] ADDR_CAPTURE_INDEX   = 10'h028;
    localparam [9:0] ADDR_RESIDUAL_RESULT = 10'h029;
    localparam [9:0] ADDR_REFINE_RESULT   = 10'h02B;
    localparam [9:0] ADDR_DUMP_LEVEL      = 10'h02C;
    localparam [9:0] ADDR_NCO_FREQ        = 10'h030;
    localparam [9:0] ADDR_NCO_RATE        = 10'h031;
    localparam [9:0] ADDR_SYMBOL_COUNT    = 10'h032;
    localparam [9:0] ADDR_SLIP_COUNT      = 10'h033;

    localparam [31:0] ID_VALUE = 32'h4352_0001;

    // reset values
    localparam [3:0]  RESET_POWER_GAIN     = 4'd2;
    localparam [15:0] RESET_THRESHOLD      = 16'h0C00;
    localparam [15:0] RESET_RATE_BASE      = 16'hF000;
    localparam [15:0] RESET_RATE_STEP      = 16'h0100;
    localparam [7:0]  RESET_RESIDUAL_BINS  = 8'd2;
    localparam [15:0] RESET_DUMP_LENGTH    = 16'd20;
    localparam [4:0]  RESET_SYMBOL_SHIFT   = 5'd3;
    localparam [15:0] RESET_FLL_SETTLE     = 16'd64;
    localparam [15:0] RESET_FLL_GAIN_ACC   = 16'h1600;
    localparam [15:0] RESET_FLL_GAIN_VEL   = 16'h1800;
    localparam [15:0] RESET_PLL_GAIN_ACC   = 16'h0400;
    localparam [15:0] RESET_PLL_GAIN_VEL   = 16'h01C0;
    localparam [15:0] RESET_PLL_GAIN_PHASE = 16'h2400;
    localparam [15:0] RESET_LOCK_THRESHOLD = 16'h4000;
    localparam [7:0]  RESET_LOCK_COUNT     = 8'd16;
    localparam [15:0] RESET_SLIP_THRESHOLD = 16'h8000;

    function [31:0] byte_merge;
        input [31:0] old_value;
        input [31:0] new_value;
        input [3:0]  strobe;
        integer i;
        begin
            for (i = 0; i < 4; i = i + 1)
                byte_merge[8*i +: 8] = strobe[i] ? new_value[8*i +: 8] : old_value[8*i +: 8];
        end
    endfunction

    // handshake
    // The acknowledge clears only in a core reset. An AXI reset drops the request on a
    // clk_axi edge and the acknowledge follows it, so a held write is never performed twice.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            acknowledge <= 1'b0;
        else
            acknowledge <= request;
    end

    wire execute = request & ~acknowledge;
    wire write_enable = execute & request_write;

    // sticky events and enables
    reg [5:0] irq_status;
    reg [5:0] irq_enable;

    wire [5:0] events = {ev_slip, ev_lock_lost, ev_lock_gained, ev_residual_fail, ev_acq_fail, ev_acq_done};

    // read view and access rules
    reg [31:0] read_value;
    reg        mapped;
    reg        writable;

    always @(*) begin
        read_value = 32'd0;
        mapped = 1'b1;
        writable = 1'b1;
        case (request_address)
            ADDR_ID: begin
                read_value = ID_VALUE;
                writable = 1'b0;
            end
            ADDR_CONFIG:          read_value = {20'd0, cfg_power_gain, 6'd0, cfg_auto_restart, cfg_fourth_power};
            ADDR_COMMAND:         read_value = 32'd0;
            ADDR_STATUS: begin
                read_value = {24'd0, st_busy, st_pll, st_fll, st_lock, st_phase};
                writable = 1'b0;
            end
            ADDR_IRQ_STATUS:      read_value = {26'd0, irq_status};
            ADDR_IRQ_ENABLE:      read_value = {26'd0, irq_enable};
            ADDR_THRESHOLD:       read_value = {16'd0, cfg_threshold};
            ADDR_DOPPLER_LOW:     read_value = {doppler_low, 16'd0};
            ADDR_DOPPLER_HIGH:    read_value = {doppler_high, 16'd0};
            ADDR_RATE_BASE:       read_value = {16'd0, cfg_rate_base};
            ADDR_RATE_STEP:       read_value = {16'd0, cfg_rate_step};
            ADDR_RESIDUAL_BINS:   read_value = {24'd0, cfg_residual_bins};
            ADDR_DUMP_LENGTH:     read_value = {11'd0, cfg_symbol_shift, cfg_dump_length};
            ADDR_FLL_SETTLE:      read_value = {16'd0, cfg_fll_settle};
            ADDR_FLL_GAIN_ACC:    read_value = {16'd0, cfg_fll_gain_acc};
            ADDR_FLL_GAIN_VEL:    read_value = {16'd0, cfg_fll_gain_vel};
            ADDR_PLL_GAIN_ACC:    read_value = {16'd0, cfg_pll_gain_acc};
            ADDR_PLL_GAIN_VEL:    read_value = {16'd0, cfg_pll_gain_vel};
            ADDR_PLL_GAIN_PHASE:  read_value = {16'd0, cfg_pll_gain_phase};
            ADDR_LOCK_THRESHOLD:  read_value = {16'd0, cfg_lock_threshold};
            ADDR_LOCK_COUNT:      read_value = {24'd0, cfg_lock_count};
            ADDR_SLIP_THRESHOLD:  read_value = {16'd0, cfg_slip_threshold};
            ADDR_DUMP_SLIP:       read_value = 32'd0;
            default: begin
                writable = 1'b0;
                case (request_address)
                    ADDR_RESULT_BIN:      read_value = {{24{res_bin[7]}}, res_bin};
                    ADDR_RESULT_RATE:     read_value = {27'd0, res_rate};
                    ADDR_RESULT_PEAK:     read_value = res_peak;
                    ADDR_RESULT_NOISE_LO: read_value = res_noise[31:0];
                    ADDR_RESULT_NOISE_HI: read_value = {16'd0, res_noise[47:32]};
                    ADDR_HANDOFF_FREQ:    read_value = res_handoff_freq;
                    ADDR_HANDOFF_RATE:    read_value = res_handoff_rate;
                    ADDR_HANDOFF_INDEX:   read_value = res_handoff_index;
                    ADDR_CAPTURE_INDEX:   read_value = res_capture_index;
                    ADDR_RESIDUAL_RESULT: read_value = {23'd0, res_residual};
                    ADDR_REFINE_RESULT:   read_value = {24'd0, res_refine};
                    ADDR_DUMP_LEVEL:      read_value = {15'd0, dump_level};
                    ADDR_NCO_FREQ:        read_value = nco_freq;
                    ADDR_NCO_RATE:        read_value = nco_rate;
                    ADDR_SYMBOL_COUNT:    read_value = symbol_count;
                    ADDR_SLIP_COUNT:      read_value = slip_count;
                    default:              mapped = 1'b0;
                endcase
            end
        endcase
    end

    // response, valid while acknowledge is high
    always @(posedge clk) begin
        if (execute) begin
            response_data <= read_value;
            response_error <= request_write ? ~writable : ~mapped;
        end
    end

    // Writes merge into the read view, so a byte without its strobe keeps its fields.
    wire [31:0] write_value = byte_merge(read_value, request_data, request_strobe);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_fourth_power <= 1'b1;
            cfg_auto_restart <= 1'b1;
            cfg_power_gain <= RESET_POWER_GAIN;
            irq_enable <= 6'd0;
            cfg_threshold <= RESET_THRESHOLD;
            cfg_rate_base <= RESET_RATE_BASE;
            cfg_rate_step <= RESET_RATE_STEP;
            cfg_residual_bins <= RESET_RESIDUAL_BINS;
            cfg_dump_length <= RESET_DUMP_LENGTH;
            cfg_symbol_shift <= RESET_SYMBOL_SHIFT;
            cfg_fll_settle <= RESET_FLL_SETTLE;
            cfg_fll_gain_acc <= RESET_FLL_GAIN_ACC;
            cfg_fll_gain_vel <= RESET_FLL_GAIN_VEL;
            cfg_pll_gain_acc <= RESET_PLL_GAIN_ACC;
            cfg_pll_gain_vel <= RESET_PLL_GAIN_VEL;
            cfg_pll_gain_phase <= RESET_PLL_GAIN_PHASE;
            cfg_lock_threshold <= RESET_LOCK_THRESHOLD;
            cfg_lock_count <= RESET_LOCK_COUNT;
            cfg_slip_threshold <= RESET_SLIP_THRESHOLD;
        end else if (write_enable) begin
            case (request_address)
                ADDR_CONFIG: begin
                    cfg_fourth_power <= write_value[0];
                    cfg_auto_restart <= write_value[1];
                    cfg_power_gain <= write_value[11:8];
                end
                ADDR_IRQ_ENABLE:     irq_enable <= write_value[5:0];
                ADDR_THRESHOLD:      cfg_threshold <= write_value[15:0];
                ADDR_RATE_BASE:      cfg_rate_base <= write_value[15:0];
                ADDR_RATE_STEP:      cfg_rate_step <= write_value[15:0];
                ADDR_RESIDUAL_BINS:  cfg_residual_bins <= write_value[7:0];
                ADDR_DUMP_LENGTH: begin
                    cfg_dump_length <= write_value[15:0];
                    cfg_symbol_shift <= write_value[20:16];
                end
                ADDR_FLL_SETTLE:     cfg_fll_settle <= write_value[15:0];
                ADDR_FLL_GAIN_ACC:   cfg_fll_gain_acc <= write_value[15:0];
                ADDR_FLL_GAIN_VEL:   cfg_fll_gain_vel <= write_value[15:0];
                ADDR_PLL_GAIN_ACC:   cfg_pll_gain_acc <= write_value[15:0];
                ADDR_PLL_GAIN_VEL:   cfg_pll_gain_vel <= write_value[15:0];
                ADDR_PLL_GAIN_PHASE: cfg_pll_gain_phase <= write_value[15:0];
                ADDR_LOCK_THRESHOLD: cfg_lock_threshold <= write_value[15:0];
                ADDR_LOCK_COUNT:     cfg_lock_count <= write_value[7:0];
                ADDR_SLIP_THRESHOLD: cfg_slip_threshold <= write_value[15:0];
                default: ;
            endcase
        end
    end

    // Doppler limits and slips
    // The strobes are registered because the loop filter is placed far from the register
    // file. A slip is taken only while the PLL runs, and only with a strobe on its bytes.
    wire doppler_access = write_enable & ((request_address == ADDR_DOPPLER_LOW) | (request_address == ADDR_DOPPLER_HIGH));
    wire slip_access = write_enable & (request_address == ADDR_DUMP_SLIP);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            doppler_low_write <= 1'b0;
            doppler_high_write <= 1'b0;
            slip_write <= 1'b0;
        end else begin
            doppler_low_write <= write_enable & (request_address == ADDR_DOPPLER_LOW);
            doppler_high_write <= write_enable & (request_address == ADDR_DOPPLER_HIGH);
            slip_write <= slip_access & (|request_strobe[1:0]) & st_pll;
        end
    end

    always @(posedge clk) begin
        if (doppler_access)
            doppler_data <= write_value[31:16];
        if (slip_access)
            slip_value <= write_value[15:0];
    end

    // commands and interrupt status
    wire command_write = write_enable & (request_address == ADDR_COMMAND) & request_strobe[0];
    wire status_write = write_enable & (request_address == ADDR_IRQ_STATUS) & request_strobe[0];
    wire [5:0] irq_clear = status_write ? request_data[5:0] : 6'd0;

    // An event in the same cycle as a write-1-to-clear of its bit keeps the bit set, so no
    // event is lost to a clear that was meant for an earlier one.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_start <= 1'b0;
            cmd_abort <= 1'b0;
            irq_status <= 6'd0;
        end else begin
            cmd_start <= command_write & request_data[0] & ~request_data[1];
            cmd_abort <= command_write & request_data[1];
            irq_status <= events | (irq_status & ~irq_clear);
        end
    end

    assign irq_pending = |(irq_status & irq_enable);

    // protocol checks
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(cmd_start && cmd_abort));
        end
    end

endmodule
