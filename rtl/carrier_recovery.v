module carrier_recovery #(
    parameter LANES = 4
) (
    // north: clocks, resets, scan, interrupt
    input  wire        clk_core,
    input  wire        clk_axi,
    input  wire        rst_core_n,
    input  wire        rst_axi_n,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out,
    output wire        irq,

    // west: samples from the DDC
    input  wire        ddc_valid,
    output wire        ddc_ready,
    input  wire [15:0] ddc_i,
    input  wire [15:0] ddc_q,

    // east: symbols and flags to the demodulator
    output wire        dem_valid,
    output wire [15:0] dem_i,
    output wire [15:0] dem_q,
    output wire        dem_lock,
    output wire        dem_slip,

    // south: AXI4-Lite
    input  wire        s_axi_awvalid,
    output wire        s_axi_awready,
    input  wire [11:0] s_axi_awaddr,
    input  wire        s_axi_wvalid,
    output wire        s_axi_wready,
    input  wire [31:0] s_axi_wdata,
    input  wire [3:0]  s_axi_wstrb,
    output wire        s_axi_bvalid,
    input  wire        s_axi_bready,
    output wire [1:0]  s_axi_bresp,
    input  wire        s_axi_arvalid,
    output wire        s_axi_arready,
    input  wire [11:0] s_axi_araddr,
    output wire        s_axi_rvalid,
    input  wire        s_axi_rready,
    output wire [31:0] s_axi_rdata,
    output wire [1:0]  s_axi_rresp
);

    // core reset
    wire rst_n;

    reset_sync u_core_reset (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .test_mode (test_mode),
        .rst_out_n (rst_n)
    );

    // configuration and status
    wire        cfg_fourth_power;
    wire        cfg_auto_restart;
    wire [3:0]  cfg_power_gain;
    wire        cmd_start;
    wire        cmd_abort;
    wire [15:0] cfg_threshold;
    wire        doppler_low_write;
    wire        doppler_high_write;
    wire [15:0] doppler_data;
    wire [15:0] cfg_doppler_low;
    wire [15:0] cfg_doppler_high;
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
    wire        slip_write;
    wire [15:0] slip_value;

    wire [3:0]  st_phase;
    wire        st_lock;
    wire        st_fll;
    wire        st_pll;
    wire        st_busy;
    wire        ev_acq_done;
    wire        ev_acq_fail;
    wire        ev_residual_fail;
    wire        ev_lock_gained;
    wire        ev_lock_lost;
    wire        ev_slip;
    wire [7:0]  res_bin;
    wire [4:0]  res_rate;
    wire [31:0] res_peak;
    wire [47:0] res_noise;
    wire [31:0] res_handoff_freq;
    wire [31:0] res_handoff_rate;
    wire [31:0] res_handoff_index;
    wire [31:0] res_capture_index;
    wire [8:0]  res_residual;
    wire [7:0]  res_refine;
    wire [16:0] dump_level;
    wire [31:0] nco_freq;
    wire [31:0] nco_rate;
    wire [31:0] symbol_count;
    wire [31:0] slip_count;

    // AXI side to register file
    wire        request;
    wire        request_write;
    wire [9:0]  request_address;
    wire [31:0] request_data;
    wire [3:0]  request_strobe;
    wire        acknowledge;
    wire [31:0] response_data;
    wire        response_error;
    wire        irq_pending;

    axi_lite_slave u_axi (
        .clk             (clk_axi),
        .rst_axi_n       (rst_axi_n),
        .rst_core_n      (rst_core_n),
        .test_mode       (test_mode),
        .s_axi_awvalid   (s_axi_awvalid),
        .s_axi_awready   (s_axi_awready),
        .s_axi_awaddr    (s_axi_awaddr),
        .s_axi_wvalid    (s_axi_wvalid),
        .s_axi_wready    (s_axi_wready),
        .s_axi_wdata     (s_axi_wdata),
        .s_axi_wstrb     (s_axi_wstrb),
        .s_axi_bvalid    (s_axi_bvalid),
        .s_axi_bready    (s_axi_bready),
        .s_axi_bresp     (s_axi_bresp),
        .s_axi_arvalid   (s_axi_arvalid),
        .s_axi_arready   (s_axi_arready),
        .s_axi_araddr    (s_axi_araddr),
        .s_axi_rvalid    (s_axi_rvalid),
        .s_axi_rready    (s_axi_rready),
        .s_axi_rdata     (s_axi_rdata),
        .s_axi_rresp     (s_axi_rresp),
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

    register_file u_register_file (
        .clk                (clk_core),
        .rst_n              (rst_n),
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
        .doppler_low        (cfg_doppler_low),
        .doppler_high       (cfg_doppler_high),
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
        .ev_acq_done        (ev_acq_done),
        .ev_acq_fail        (ev_acq_fail),
        .ev_residual_fail   (ev_residual_fail),
        .ev_lock_gained     (ev_lock_gained),
        .ev_lock_lost       (ev_lock_lost),
        .ev_slip            (ev_slip),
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

    // sample input and capture
    wire        mark_arm;
    wire [31:0] mark_index;
    wire        smp_valid;
    wire [15:0] smp_i;
    wire [15:0] smp_q;
    wire [31:0] smp_index;
    wire        smp_mark;

    wire        rot_valid;
    wire [15:0] rot_i;
    wire [15:0] rot_q;
    wire        rot_dump_start;
    wire [15:0] rot_dump;

    wire        cap_start;
    wire [1:0]  cap_source;
    wire [15:0] cap_dump;
    wire        cap_done;
    wire [31:0] cap_index;
    wire [7:0]  cap_large;
    wire        cap_wr_en;
    wire [10:0] cap_wr_addr;
    wire [31:0] cap_wr_data;

    sample_input u_sample_input (
        .clk              (clk_core),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .ddc_valid        (ddc_valid),
        .ddc_ready        (ddc_ready),
        .ddc_i            (ddc_i),
        .ddc_q            (ddc_q),
        .mark_arm         (mark_arm),
        .mark_index       (mark_index),
        .smp_valid        (smp_valid),
        .smp_i            (smp_i),
        .smp_q            (smp_q),
        .smp_index        (smp_index),
        .smp_mark         (smp_mark),
        .cfg_fourth_power (cfg_fourth_power),
        .cfg_power_gain   (cfg_power_gain),
        .rot_valid        (rot_valid),
        .rot_i            (rot_i),
        .rot_q            (rot_q),
        .rot_dump_start   (rot_dump_start),
        .rot_dump         (rot_dump),
        .cap_start        (cap_start),
        .cap_source       (cap_source),
        .cap_dump         (cap_dump),
        .cap_done         (cap_done),
        .cap_index        (cap_index),
        .cap_large        (cap_large),
        .cap_wr_en        (cap_wr_en),
        .cap_wr_addr      (cap_wr_addr),
        .cap_wr_data      (cap_wr_data)
    );

    // capture buffer and FFT
    wire        fft_start;
    wire [3:0]  fft_segments;
    wire        fft_done;
    wire [31:0] fft_exponent;
    wire        fft_pwr_valid;
    wire [7:0]  fft_pwr_bin;
    wire [31:0] fft_pwr_a;
    wire [31:0] fft_pwr_b;
    wire        fft_rd_en;
    wire [9:0]  fft_rd_addr;
    wire [31:0] fft_rd_data0;
    wire [31:0] fft_rd_data1;
    wire        fft_wr_en;
    wire [9:0]  fft_wr_addr;
    wire [31:0] fft_wr_data0;
    wire [31:0] fft_wr_data1;

    wire        srch_start;
    wire        srch_abort;
    wire        srch_done;
    wire        srch_rd_en;
    wire [10:0] srch_rd_addr;
    wire [31:0] srch_rd_data;

    capture_buffer u_capture_buffer (
        .clk          (clk_core),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .cap_start    (cap_start),
        .cap_done     (cap_done),
        .fft_start    (fft_start),
        .fft_done     (fft_done),
        .srch_start   (srch_start),
        .srch_done    (srch_done),
        .cap_wr_en    (cap_wr_en),
        .cap_wr_addr  (cap_wr_addr),
        .cap_wr_data  (cap_wr_data),
        .fft_rd_en    (fft_rd_en),
        .fft_rd_addr  (fft_rd_addr),
        .fft_rd_data0 (fft_rd_data0),
        .fft_rd_data1 (fft_rd_data1),
        .fft_wr_en    (fft_wr_en),
        .fft_wr_addr  (fft_wr_addr),
        .fft_wr_data0 (fft_wr_data0),
        .fft_wr_data1 (fft_wr_data1),
        .srch_rd_en   (srch_rd_en),
        .srch_rd_addr (srch_rd_addr),
        .srch_rd_data (srch_rd_data)
    );

    fft_engine u_fft_engine (
        .clk           (clk_core),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .fft_start     (fft_start),
        .fft_segments  (fft_segments),
        .cap_large     (cap_large),
        .fft_done      (fft_done),
        .fft_exponent  (fft_exponent),
        .fft_pwr_valid (fft_pwr_valid),
        .fft_pwr_bin   (fft_pwr_bin),
        .fft_pwr_a     (fft_pwr_a),
        .fft_pwr_b     (fft_pwr_b),
        .cb_rd_en      (fft_rd_en),
        .cb_rd_addr    (fft_rd_addr),
        .cb_rd_data0   (fft_rd_data0),
        .cb_rd_data1   (fft_rd_data1),
        .cb_wr_en      (fft_wr_en),
        .cb_wr_addr    (fft_wr_addr),
        .cb_wr_data0   (fft_wr_data0),
        .cb_wr_data1   (fft_wr_data1)
    );

    // rate search
    wire [7:0]  best_bin;
    wire [4:0]  best_rate;
    wire [31:0] best_peak;
    wire [47:0] noise_sum;
    wire        detect;

    rate_search #(
        .LANES (LANES)
    ) u_rate_search (
        .clk              (clk_core),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .srch_start       (srch_start),
        .srch_abort       (srch_abort),
        .srch_done        (srch_done),
        .srch_rd_en       (srch_rd_en),
        .srch_rd_addr     (srch_rd_addr),
        .srch_rd_data     (srch_rd_data),
        .fft_exponent     (fft_exponent),
        .cfg_fourth_power (cfg_fourth_power),
        .cfg_doppler_low  (cfg_doppler_low),
        .cfg_doppler_high (cfg_doppler_high),
        .cfg_rate_base    (cfg_rate_base),
        .cfg_rate_step    (cfg_rate_step),
        .cfg_threshold    (cfg_threshold),
        .best_bin         (best_bin),
        .best_rate        (best_rate),
        .best_peak        (best_peak),
        .noise_sum        (noise_sum),
        .detect           (detect)
    );

    // acquisition sequencer and handoff
    wire        trk_load;
    wire        trk_hold;
    wire [31:0] trk_freq;
    wire [31:0] trk_rate;
    wire        trk_stop;
    wire        trk_end;
    wire        trk_pll_en;
    wire [16:0] trk_pll_from;
    wire        trk_loaded;
    wire        trk_ended;
    wire        rot_hold;

    acq_control #(
        .LANES (LANES)
    ) u_acq_control (
        .clk               (clk_core),
        .rst_n             (rst_n),
        .cmd_start         (cmd_start),
        .cmd_abort         (cmd_abort),
        .cfg_auto_restart  (cfg_auto_restart),
        .cfg_fourth_power  (cfg_fourth_power),
        .cfg_doppler_low   (cfg_doppler_low),
        .cfg_doppler_high  (cfg_doppler_high),
        .cfg_rate_base     (cfg_rate_base),
        .cfg_rate_step     (cfg_rate_step),
        .cfg_residual_bins (cfg_residual_bins),
        .cfg_dump_length   (cfg_dump_length),
        .cfg_fll_settle    (cfg_fll_settle),
        .smp_valid         (smp_valid),
        .smp_index         (smp_index),
        .smp_mark          (smp_mark),
        .mark_arm          (mark_arm),
        .mark_index        (mark_index),
        .cap_start         (cap_start),
        .cap_source        (cap_source),
        .cap_dump          (cap_dump),
        .cap_done          (cap_done),
        .cap_index         (cap_index),
        .fft_start         (fft_start),
        .fft_segments      (fft_segments),
        .fft_done          (fft_done),
        .fft_pwr_valid     (fft_pwr_valid),
        .fft_pwr_bin       (fft_pwr_bin),
        .fft_pwr_a         (fft_pwr_a),
        .fft_pwr_b         (fft_pwr_b),
        .srch_start        (srch_start),
        .srch_abort        (srch_abort),
        .srch_done         (srch_done),
        .best_bin          (best_bin),
        .best_rate         (best_rate),
        .best_peak         (best_peak),
        .noise_sum         (noise_sum),
        .detect            (detect),
        .trk_load          (trk_load),
        .trk_hold          (trk_hold),
        .trk_freq          (trk_freq),
        .trk_rate          (trk_rate),
        .trk_stop          (trk_stop),
        .trk_end           (trk_end),
        .trk_pll_en        (trk_pll_en),
        .trk_pll_from      (trk_pll_from),
        .trk_loaded        (trk_loaded),
        .trk_ended         (trk_ended),
        .rot_valid         (rot_valid),
        .rot_dump_start    (rot_dump_start),
        .rot_dump          (rot_dump),
        .st_phase          (st_phase),
        .st_fll            (st_fll),
        .st_pll            (st_pll),
        .st_busy           (st_busy),
        .ev_acq_done       (ev_acq_done),
        .ev_acq_fail       (ev_acq_fail),
        .ev_residual_fail  (ev_residual_fail),
        .res_bin           (res_bin),
        .res_rate          (res_rate),
        .res_peak          (res_peak),
        .res_noise         (res_noise),
        .res_handoff_freq  (res_handoff_freq),
        .res_handoff_rate  (res_handoff_rate),
        .res_handoff_index (res_handoff_index),
        .res_capture_index (res_capture_index),
        .res_residual      (res_residual),
        .res_refine        (res_refine)
    );

    // samples along the channel to the tracking region
    wire        trk_smp_valid;
    wire        trk_smp_mark;
    wire [15:0] trk_smp_i;
    wire [15:0] trk_smp_q;

    sample_pipe #(
        .STAGES (4)
    ) u_sample_pipe (
        .clk       (clk_core),
        .rst_n     (rst_n),
        .in_valid  (smp_valid),
        .in_mark   (smp_mark),
        .in_i      (smp_i),
        .in_q      (smp_q),
        .out_valid (trk_smp_valid),
        .out_mark  (trk_smp_mark),
        .out_i     (trk_smp_i),
        .out_q     (trk_smp_q)
    );

    // tracking loop
    wire        symbol_valid;
    wire [15:0] symbol_i;
    wire [15:0] symbol_q;
    wire        symbol_lock;
    wire        symbol_slip;
    wire        trk_dump;

    tracking u_tracking (
        .clk                (clk_core),
        .rst_n              (rst_n),
        .smp_valid          (trk_smp_valid),
        .smp_i              (trk_smp_i),
        .smp_q              (trk_smp_q),
        .smp_mark           (trk_smp_mark),
        .trk_load           (trk_load),
        .trk_hold           (trk_hold),
        .trk_freq           (trk_freq),
        .trk_rate           (trk_rate),
        .trk_stop           (trk_stop),
        .trk_end            (trk_end),
        .trk_pll_en         (trk_pll_en),
        .trk_pll_from       (trk_pll_from),
        .cfg_dump_length    (cfg_dump_length),
        .cfg_symbol_shift   (cfg_symbol_shift),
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
        .doppler_low_write  (doppler_low_write),
        .doppler_high_write (doppler_high_write),
        .doppler_data       (doppler_data),
        .doppler_low        (cfg_doppler_low),
        .doppler_high       (cfg_doppler_high),
        .dump_level         (dump_level),
        .rot_valid          (rot_valid),
        .rot_i              (rot_i),
        .rot_q              (rot_q),
        .rot_dump_start     (rot_dump_start),
        .rot_dump           (rot_dump),
        .rot_hold           (rot_hold),
        .trk_dump           (trk_dump),
        .trk_loaded         (trk_loaded),
        .trk_ended          (trk_ended),
        .dem_valid          (symbol_valid),
        .dem_i              (symbol_i),
        .dem_q              (symbol_q),
        .dem_lock           (symbol_lock),
        .dem_slip           (symbol_slip),
        .nco_freq           (nco_freq),
        .nco_rate           (nco_rate),
        .symbol_count       (symbol_count),
        .slip_count         (slip_count),
        .ev_lock_gained     (ev_lock_gained),
        .ev_lock_lost       (ev_lock_lost),
        .ev_slip            (ev_slip),
        .st_lock            (st_lock)
    );

    // east port registers
    symbol_port u_symbol_port (
        .clk       (clk_core),
        .rst_n     (rst_n),
        .in_valid  (symbol_valid),
        .in_i      (symbol_i),
        .in_q      (symbol_q),
        .in_lock   (symbol_lock),
        .in_slip   (symbol_slip),
        .dem_valid (dem_valid),
        .dem_i     (dem_i),
        .dem_q     (dem_q),
        .dem_lock  (dem_lock),
        .dem_slip  (dem_slip)
    );

    // scan chains are stitched in the layout
    assign scan_out = 8'h00;

endmodule
