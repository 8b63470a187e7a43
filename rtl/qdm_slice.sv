// Garmisch-QDM demodulator slice

module qdm_slice (
    // core clock and reset
    input  logic        core_clk,
    input  logic        core_rst_n,

    // resampler interface
    input  logic        rs_valid,
    input  logic [9:0]  rs_i,
    input  logic [9:0]  rs_q,
    output logic        rs_corr_valid,
    output logic [15:0] rs_rate,
    output logic [15:0] rs_phase,

    // FEC interface
    output logic        fec_valid,
    output logic [7:0]  fec_symbol,
    output logic [7:0]  fec_soft,

    // AHB-Lite slave
    input  logic        ahb_hclk,
    input  logic        ahb_hresetn,
    input  logic        ahb_hsel,
    input  logic [11:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,
    output logic [31:0] ahb_hrdata,

    // test
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    localparam int NUM_CMAC = 6;

    logic         rst_core_n;

    logic         xfer_req;
    logic [3:0]   xfer_index;
    logic         xfer_write;
    logic [23:0]  xfer_wdata;
    logic         xfer_ack;
    logic [31:0]  xfer_rdata;
    logic         fabric_reset_flag;
    logic         fabric_reset_seen;
    logic         core_reset_flag;
    logic         core_reset_seen;

    logic         cfg_qam256;
    logic         cfg_hold;
    logic [4:0]   cfg_step_cma;
    logic [4:0]   cfg_step_lms;
    logic [4:0]   cfg_kp;
    logic [4:0]   cfg_ki;
    logic [4:0]   cfg_tkp;
    logic [4:0]   cfg_tki;
    logic [23:0]  cfg_cma_radius;
    logic [15:0]  cfg_lock_thresh;
    logic         cmd_retune;
    logic [6:0]   cmd_index;
    logic         cmd_valid_clear;

    logic         sym_start;
    logic [9:0]   sym_x0_i;
    logic [9:0]   sym_x0_q;
    logic [9:0]   sym_x1_i;
    logic [9:0]   sym_x1_q;
    logic         st_overflow_pulse;

    logic         tim_sym_valid;
    logic [9:0]   tim_x2n_i;
    logic [9:0]   tim_x2n_q;
    logic [9:0]   tim_x2nm1_i;
    logic [9:0]   tim_x2nm1_q;
    logic [9:0]   tim_x2nm2_i;
    logic [9:0]   tim_x2nm2_q;
    logic         tim_frozen;
    logic         tim_corr_valid;
    logic [15:0]  tim_rate;
    logic [15:0]  tim_phase;
    logic [23:0]  st_tint;
    logic [15:0]  st_tphase;

    logic         eq_valid;
    logic         eq_frozen;
    logic [11:0]  eq_y_i;
    logic [11:0]  eq_y_q;
    logic [11:0]  eq_f_i;
    logic [11:0]  eq_f_q;
    logic [895:0] taps_flat;

    logic         car_valid;
    logic         car_frozen;
    logic [11:0]  car_z_i;
    logic [11:0]  car_z_q;
    logic [13:0]  car_err_i;
    logic [13:0]  car_err_q;
    logic [23:0]  st_carrier_freq;
    logic [15:0]  st_theta;

    logic         dec_valid;
    logic [7:0]   dec_symbol;
    logic [7:0]   dec_soft;
    logic [8:0]   slc_dec_i;
    logic [8:0]   slc_dec_q;
    logic [13:0]  slc_err_i;
    logic [13:0]  slc_err_q;
    logic         slc_err_ok;
    logic         slc_err_dd;
    logic         st_locked;
    logic         st_dd;
    logic         st_check;
    logic [15:0]  st_mse_last;
    logic         st_fallback_pulse;

    logic         ws_busy;
    logic         ws_tuned;
    logic [6:0]   ws_index;
    logic         ws_restored;
    logic         ws_refused_pulse;
    logic [15:0]  ws_mse_saved;
    logic         ws_clear_hold;
    logic         ws_flush;
    logic         ws_load_valid;
    logic [1:0]   ws_load_row;
    logic [255:0] ws_load_data;
    logic         ws_load_state;
    logic         ws_restored_entry;
    logic [23:0]  ws_freq;
    logic [15:0]  ws_theta;
    logic [23:0]  ws_tint;
    logic [15:0]  ws_tphase;

    logic         ss_read_enable;
    logic [8:0]   ss_read_address;
    logic         ss_write_enable;
    logic [8:0]   ss_write_address;
    logic [255:0] ss_write_data;

    // synchronize the core reset
    qdm_reset_sync u_core_reset_sync (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (rst_core_n)
    );

    // register interface
    qdm_ahb_slave u_ahb_slave (
        .hclk              (ahb_hclk),
        .hresetn           (ahb_hresetn),
        .scan_en           (scan_en),
        .hsel              (ahb_hsel),
        .haddr             (ahb_haddr),
        .htrans            (ahb_htrans),
        .hwrite            (ahb_hwrite),
        .hsize             (ahb_hsize),
        .hwdata            (ahb_hwdata),
        .hready            (ahb_hready),
        .hreadyout         (ahb_hreadyout),
        .hresp             (ahb_hresp),
        .hrdata            (ahb_hrdata),
        .xfer_req          (xfer_req),
        .xfer_index        (xfer_index),
        .xfer_write        (xfer_write),
        .xfer_wdata        (xfer_wdata),
        .fabric_reset_flag (fabric_reset_flag),
        .core_reset_seen   (core_reset_seen),
        .xfer_ack          (xfer_ack),
        .xfer_rdata        (xfer_rdata),
        .core_reset_flag   (core_reset_flag),
        .fabric_reset_seen (fabric_reset_seen)
    );

    qdm_regs u_regs (
        .clk               (core_clk),
        .rst_n             (rst_core_n),
        .scan_en           (scan_en),
        .xfer_req          (xfer_req),
        .xfer_index        (xfer_index),
        .xfer_write        (xfer_write),
        .xfer_wdata        (xfer_wdata),
        .fabric_reset_flag (fabric_reset_flag),
        .core_reset_seen   (core_reset_seen),
        .xfer_ack          (xfer_ack),
        .xfer_rdata        (xfer_rdata),
        .core_reset_flag   (core_reset_flag),
        .fabric_reset_seen (fabric_reset_seen),
        .cfg_qam256        (cfg_qam256),
        .cfg_hold          (cfg_hold),
        .cfg_step_cma      (cfg_step_cma),
        .cfg_step_lms      (cfg_step_lms),
        .cfg_kp            (cfg_kp),
        .cfg_ki            (cfg_ki),
        .cfg_tkp           (cfg_tkp),
        .cfg_tki           (cfg_tki),
        .cfg_cma_radius    (cfg_cma_radius),
        .cfg_lock_thresh   (cfg_lock_thresh),
        .cmd_retune        (cmd_retune),
        .cmd_index         (cmd_index),
        .cmd_valid_clear   (cmd_valid_clear),
        .ws_busy           (ws_busy),
        .ws_tuned          (ws_tuned),
        .ws_index          (ws_index),
        .ws_restored       (ws_restored),
        .ws_refused_pulse  (ws_refused_pulse),
        .ws_mse_saved      (ws_mse_saved),
        .ws_clear_hold     (ws_clear_hold),
        .st_locked         (st_locked),
        .st_dd             (st_dd),
        .st_check          (st_check),
        .st_mse_last       (st_mse_last),
        .st_overflow_pulse (st_overflow_pulse),
        .st_fallback_pulse (st_fallback_pulse),
        .st_carrier_freq   (st_carrier_freq),
        .fec_valid         (fec_valid)
    );

    // resampler port
    qdm_rs_port u_rs_port (
        .clk               (core_clk),
        .rst_n             (rst_core_n),
        .rs_valid          (rs_valid),
        .rs_i              (rs_i),
        .rs_q              (rs_q),
        .ws_busy           (ws_busy),
        .ws_flush          (ws_flush),
        .sym_start         (sym_start),
        .sym_x0_i          (sym_x0_i),
        .sym_x0_q          (sym_x0_q),
        .sym_x1_i          (sym_x1_i),
        .sym_x1_q          (sym_x1_q),
        .st_overflow_pulse (st_overflow_pulse),
        .tim_corr_valid    (tim_corr_valid),
        .tim_rate          (tim_rate),
        .tim_phase         (tim_phase),
        .rs_corr_valid     (rs_corr_valid),
        .rs_rate           (rs_rate),
        .rs_phase          (rs_phase)
    );

    // equalizer
    qdm_equalizer #(
        .NUM_CMAC (NUM_CMAC)
    ) u_equalizer (
        .clk               (core_clk),
        .rst_n             (rst_core_n),
        .scan_en           (scan_en),
        .sym_start         (sym_start),
        .sym_x0_i          (sym_x0_i),
        .sym_x0_q          (sym_x0_q),
        .sym_x1_i          (sym_x1_i),
        .sym_x1_q          (sym_x1_q),
        .cfg_hold          (cfg_hold),
        .cfg_step_cma      (cfg_step_cma),
        .cfg_step_lms      (cfg_step_lms),
        .ws_flush          (ws_flush),
        .ws_load_valid     (ws_load_valid),
        .ws_load_row       (ws_load_row),
        .ws_load_data      (ws_load_data),
        .ws_load_state     (ws_load_state),
        .ws_restored_entry (ws_restored_entry),
        .slc_dec_i         (slc_dec_i),
        .slc_dec_q         (slc_dec_q),
        .slc_err_i         (slc_err_i),
        .slc_err_q         (slc_err_q),
        .slc_err_ok        (slc_err_ok),
        .slc_err_dd        (slc_err_dd),
        .car_err_i         (car_err_i),
        .car_err_q         (car_err_q),
        .st_fallback_pulse (st_fallback_pulse),
        .eq_valid          (eq_valid),
        .eq_frozen         (eq_frozen),
        .eq_y_i            (eq_y_i),
        .eq_y_q            (eq_y_q),
        .eq_f_i            (eq_f_i),
        .eq_f_q            (eq_f_q),
        .tim_sym_valid     (tim_sym_valid),
        .tim_x2n_i         (tim_x2n_i),
        .tim_x2n_q         (tim_x2n_q),
        .tim_x2nm1_i       (tim_x2nm1_i),
        .tim_x2nm1_q       (tim_x2nm1_q),
        .tim_x2nm2_i       (tim_x2nm2_i),
        .tim_x2nm2_q       (tim_x2nm2_q),
        .tim_frozen        (tim_frozen),
        .taps_flat         (taps_flat)
    );

    // carrier recovery
    qdm_carrier u_carrier (
        .clk               (core_clk),
        .rst_n             (rst_core_n),
        .cfg_kp            (cfg_kp),
        .cfg_ki            (cfg_ki),
        .ws_flush          (ws_flush),
        .ws_load_state     (ws_load_state),
        .ws_freq           (ws_freq),
        .ws_theta          (ws_theta),
        .st_fallback_pulse (st_fallback_pulse),
        .eq_valid          (eq_valid),
        .eq_frozen         (eq_frozen),
        .eq_y_i            (eq_y_i),
        .eq_y_q            (eq_y_q),
        .eq_f_i            (eq_f_i),
        .eq_f_q            (eq_f_q),
        .slc_dec_i         (slc_dec_i),
        .slc_dec_q         (slc_dec_q),
        .slc_err_i         (slc_err_i),
        .slc_err_q         (slc_err_q),
        .car_valid         (car_valid),
        .car_frozen        (car_frozen),
        .car_z_i           (car_z_i),
        .car_z_q           (car_z_q),
        .car_err_i         (car_err_i),
        .car_err_q         (car_err_q),
        .st_carrier_freq   (st_carrier_freq),
        .st_theta          (st_theta)
    );

    // slicer and lock detector
    qdm_slicer u_slicer (
        .clk               (core_clk),
        .rst_n             (rst_core_n),
        .cfg_qam256        (cfg_qam256),
        .cfg_cma_radius    (cfg_cma_radius),
        .cfg_lock_thresh   (cfg_lock_thresh),
        .ws_flush          (ws_flush),
        .ws_load_state     (ws_load_state),
        .ws_restored_entry (ws_restored_entry),
        .car_valid         (car_valid),
        .car_frozen        (car_frozen),
        .car_z_i           (car_z_i),
        .car_z_q           (car_z_q),
        .dec_valid         (dec_valid),
        .dec_symbol        (dec_symbol),
        .dec_soft          (dec_soft),
        .slc_dec_i         (slc_dec_i),
        .slc_dec_q         (slc_dec_q),
        .slc_err_i         (slc_err_i),
        .slc_err_q         (slc_err_q),
        .slc_err_ok        (slc_err_ok),
        .slc_err_dd        (slc_err_dd),
        .st_locked         (st_locked),
        .st_dd             (st_dd),
        .st_check          (st_check),
        .st_mse_last       (st_mse_last),
        .st_fallback_pulse (st_fallback_pulse)
    );

    // timing recovery
    qdm_timing u_timing (
        .clk               (core_clk),
        .rst_n             (rst_core_n),
        .tim_sym_valid     (tim_sym_valid),
        .tim_x2n_i         (tim_x2n_i),
        .tim_x2n_q         (tim_x2n_q),
        .tim_x2nm1_i       (tim_x2nm1_i),
        .tim_x2nm1_q       (tim_x2nm1_q),
        .tim_x2nm2_i       (tim_x2nm2_i),
        .tim_x2nm2_q       (tim_x2nm2_q),
        .tim_frozen        (tim_frozen),
        .cfg_tkp           (cfg_tkp),
        .cfg_tki           (cfg_tki),
        .st_fallback       (st_fallback_pulse),
        .ws_flush          (ws_flush),
        .ws_load_state     (ws_load_state),
        .ws_tint           (ws_tint),
        .ws_tphase         (ws_tphase),
        .tim_corr_valid    (tim_corr_valid),
        .tim_rate          (tim_rate),
        .tim_phase         (tim_phase),
        .st_tint           (st_tint),
        .st_tphase         (st_tphase)
    );

    // FEC port
    qdm_fec_port u_fec_port (
        .clk               (core_clk),
        .rst_n             (rst_core_n),
        .dec_valid         (dec_valid),
        .dec_symbol        (dec_symbol),
        .dec_soft          (dec_soft),
        .fec_valid         (fec_valid),
        .fec_symbol        (fec_symbol),
        .fec_soft          (fec_soft)
    );

    // warm start
    qdm_warm_start u_warm_start (
        .clk               (core_clk),
        .rst_n             (rst_core_n),
        .scan_en           (scan_en),
        .cmd_retune        (cmd_retune),
        .cmd_index         (cmd_index),
        .cmd_valid_clear   (cmd_valid_clear),
        .taps_flat         (taps_flat),
        .st_carrier_freq   (st_carrier_freq),
        .st_theta          (st_theta),
        .st_tint           (st_tint),
        .st_tphase         (st_tphase),
        .st_mse_last       (st_mse_last),
        .st_locked         (st_locked),
        .ws_busy           (ws_busy),
        .ws_tuned          (ws_tuned),
        .ws_index          (ws_index),
        .ws_restored       (ws_restored),
        .ws_refused_pulse  (ws_refused_pulse),
        .ws_mse_saved      (ws_mse_saved),
        .ws_clear_hold     (ws_clear_hold),
        .ws_flush          (ws_flush),
        .ws_load_valid     (ws_load_valid),
        .ws_load_row       (ws_load_row),
        .ws_load_state     (ws_load_state),
        .ws_restored_entry (ws_restored_entry),
        .ws_freq           (ws_freq),
        .ws_theta          (ws_theta),
        .ws_tint           (ws_tint),
        .ws_tphase         (ws_tphase),
        .ss_read_enable    (ss_read_enable),
        .ss_read_address   (ss_read_address),
        .ws_load_data      (ws_load_data),
        .ss_write_enable   (ss_write_enable),
        .ss_write_address  (ss_write_address),
        .ss_write_data     (ss_write_data)
    );

    // state store
    qdm_state_store u_state_store (
        .clk               (core_clk),
        .rst_n             (rst_core_n),
        .scan_en           (scan_en),
        .ss_read_enable    (ss_read_enable),
        .ss_read_address   (ss_read_address),
        .ws_load_data      (ws_load_data),
        .ss_write_enable   (ss_write_enable),
        .ss_write_address  (ss_write_address),
        .ss_write_data     (ss_write_data)
    );

    // Leave the scan outputs low, because the flow stitches the chains.
    assign scan_out = '0;

endmodule
