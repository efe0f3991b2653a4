// Lock and cycle-slip detection from the Costas error
//
// A dump is in phase when |costas| / (|I| + |Q|), the tangent of the phase error, is below
// LOCK_THRESHOLD. Lock is gained after LOCK_COUNT consecutive in-phase dumps with the PLL on and
// lost after as many consecutive out-of-phase dumps. A slip is counted while locked when two
// consecutive dumps are out of phase with opposite signs of the error, one of them beyond
// SLIP_THRESHOLD, which is the error crossing the boundary between two QPSK points.

module lock_detector (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               step,
    input  wire               clear,
    input  wire               handoff,
    input  wire               in_valid,
    input  wire signed [17:0] costas,
    input  wire [33:0]        lock_limit,
    input  wire [33:0]        slip_limit,
    input  wire               pll_on,
    input  wire [7:0]         lock_count,
    input  wire               symbol_written,
    output reg                lock,
    output reg                slip_pending,
    output reg  [31:0]        slip_count,
    output reg                ev_lock_gained,
    output reg                ev_lock_lost,
    output reg                ev_slip
);

    reg        c4_valid;
    reg        in_phase;
    reg        beyond_slip;
    reg        negative;
    reg        c4_pll_on;
    reg [7:0]  counter;
    reg        previous_beyond;
    reg        previous_out;
    reg        previous_negative;

    wire [16:0] costas_magnitude = costas[17] ? -costas[16:0] : costas[16:0];
    wire [33:0] costas_scaled = {1'b0, costas_magnitude, 16'd0};
    wire [7:0]  needed = (lock_count == 8'd0) ? 8'd1 : lock_count;
    wire [8:0]  count = (in_phase != lock) ? {1'b0, counter} + 9'd1 : 9'd0;
    wire        toggle = c4_pll_on && (count >= {1'b0, needed});
    wire        crossed = (beyond_slip && previous_out) || (!in_phase && previous_beyond);
    wire        slip = c4_pll_on && lock && crossed && (negative != previous_negative);
    wire        update = step && c4_valid;

    // Cycle 4: phase tests
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            c4_valid <= 1'b0;
        else if (clear)
            c4_valid <= 1'b0;
        else if (step)
            c4_valid <= in_valid;
    end

    always @(posedge clk) begin
        if (step && in_valid) begin
            in_phase <= costas_scaled < lock_limit;
            beyond_slip <= costas_scaled >= slip_limit;
            negative <= costas[17];
            c4_pll_on <= pll_on;
        end
    end

    // Cycle 5: lock state and slips
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lock <= 1'b0;
            counter <= 8'd0;
            previous_beyond <= 1'b0;
            previous_out <= 1'b0;
            previous_negative <= 1'b0;
            slip_count <= 32'd0;
        end else if (clear || (step && handoff)) begin
            lock <= 1'b0;
            counter <= 8'd0;
            previous_beyond <= 1'b0;
            previous_out <= 1'b0;
            previous_negative <= 1'b0;
            if (!clear)
                slip_count <= 32'd0;
        end else if (update) begin
            if (!c4_pll_on) begin
                lock <= 1'b0;
                counter <= 8'd0;
                previous_beyond <= 1'b0;
                previous_out <= 1'b0;
                previous_negative <= 1'b0;
            end else begin
                if (toggle) begin
                    lock <= !lock;
                    counter <= 8'd0;
                end else begin
                    counter <= count[7:0];
                end
                previous_beyond <= beyond_slip;
                previous_out <= !in_phase;
                previous_negative <= negative;
            end
            if (slip)
                slip_count <= slip_count + 32'd1;
        end
    end

    // Slip flag for the next symbol
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            slip_pending <= 1'b0;
        else if (clear || (step && handoff))
            slip_pending <= 1'b0;
        else if (update && slip)
            slip_pending <= 1'b1;
        else if (step && symbol_written)
            slip_pending <= 1'b0;
    end

    // Events
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ev_lock_gained <= 1'b0;
            ev_lock_lost <= 1'b0;
            ev_slip <= 1'b0;
        end else begin
            ev_lock_gained <= update && !clear && toggle && !lock;
            ev_lock_lost <= update && !clear && lock && (toggle || !c4_pll_on);
            ev_slip <= update && !clear && slip;
        end
    end

endmodule
