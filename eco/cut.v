// The late change where it meets the base netlist
//
// The base's frequency register, read data and interrupt flops keep their logic. These two
// modules take nets that the base already has (those flops' D nets, register outputs and
// copies of the tracking unit's step and handoff) and give the new D nets, so that only the
// clamp and the flag are added. The clamp itself is the patched RTL's frequency_clamp.
// Equivalence of the changed layout with the synthesized patched RTL proves that each cut
// matches it.

module clamp_cut (
    input  wire [31:0] freq_d,
    input  wire        step,
    input  wire        handoff,
    input  wire        c8_valid,
    input  wire        freq_sign,
    input  wire        rate_sign,
    input  wire        freq_step_sign,
    input  wire        handoff_same_sign,
    input  wire        handoff_rate_sign,
    input  wire        handoff_total_sign,
    input  wire        handoff_sum_sign,
    input  wire [15:0] doppler_low,
    input  wire [15:0] doppler_high,
    input  wire        irq_status,
    input  wire        flag_clear,
    output wire [31:0] freq_d_clamped,
    output wire        handoff_sum_sign_d,
    output wire        irq_status_d
);

    // The base register loads freq_next on step and holds otherwise, so its D net carries
    // freq_next whenever step is high.
    wire [31:0] clamped;
    wire        clamp_event;

    frequency_clamp u_frequency_clamp (
        .step             (step),
        .handoff          (handoff),
        .c8_valid         (c8_valid),
        .freq_next        (freq_d),
        .freq_sign        (freq_sign),
        .rate_sign        (rate_sign),
        .freq_step_sign   (freq_step_sign),
        .handoff_sum_sign (handoff_sum_sign),
        .doppler_low      (doppler_low),
        .doppler_high     (doppler_high),
        .clamped          (clamped),
        .clamp_event      (clamp_event)
    );

    assign freq_d_clamped = step ? clamped : freq_d;

    // Two operands of one sign give that sign, otherwise the sum's bit 31 is exact
    assign handoff_sum_sign_d = handoff_same_sign ? handoff_rate_sign : handoff_total_sign;

    // Bit 6 of IRQ_STATUS sits here, beside the clamp, because the clamp's event comes late
    // in the cycle while its clear and its readers are registers far away.
    assign irq_status_d = clamp_event | (irq_status & ~flag_clear);

endmodule

module flag_cut (
    input  wire execute,
    input  wire status_written,
    input  wire enable_written,
    input  wire status_address,
    input  wire enable_address,
    input  wire request_strobe,
    input  wire request_data,
    input  wire irq_status,
    input  wire irq_enable,
    input  wire response_d,
    input  wire irq_d,
    output wire flag_clear,
    output wire irq_enable_d,
    output wire response_d_flag,
    output wire irq_d_flag
);

    // The register file's own decodes of IRQ_STATUS and IRQ_ENABLE, taken from the base
    assign flag_clear = status_written & request_strobe & request_data;
    assign irq_enable_d = (enable_written & request_strobe) ? request_data : irq_enable;

    // Bit 6 reads 0 at both addresses in the base, so the new bit is ORed in
    assign response_d_flag = response_d | (execute & ((status_address & irq_status) | (enable_address & irq_enable)));
    assign irq_d_flag = irq_d | (irq_status & irq_enable);

endmodule
