// Wake-up signal (DCI format 2_6) detector, flat top level.
module wus_top #(
  parameter int DECODER_PES = wus_pkg::DECODER_PES
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        lane0_clk,
  input  logic        lane0_rst_n,
  input  logic [1:0]  lane0_data,
  input  logic        lane0_frame,
  input  logic        lane1_clk,
  input  logic        lane1_rst_n,
  input  logic [1:0]  lane1_data,
  input  logic        lane1_frame,
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        l1_valid,
  input  logic        l1_ready,
  output logic        l1_detected,
  output logic        l1_wake,
  output logic [4:0]  l1_dormancy,
  output logic        l1_error,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  import wus_pkg::*;

  // RESETS

  logic core_reset_n;
  logic lane0_reset_n;
  logic lane1_reset_n;
  logic apb_reset_n;

  wus_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (core_reset_n)
  );

  wus_reset_sync u_lane0_reset (
    .clk       (lane0_clk),
    .rst_n_in  (lane0_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (lane0_reset_n)
  );

  wus_reset_sync u_lane1_reset (
    .clk       (lane1_clk),
    .rst_n_in  (lane1_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (lane1_reset_n)
  );

  wus_reset_sync u_apb_reset (
    .clk       (apb_clk),
    .rst_n_in  (apb_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (apb_reset_n)
  );

  // LANE RECEIVERS

  logic        lane_flush;
  logic        lane0_flushing;
  logic        lane0_valid;
  logic        lane0_first;
  logic [23:0] lane0_re;
  logic        lane0_pop;
  logic        lane0_overflow;
  logic        lane0_frame_error;
  logic        lane1_flushing;
  logic        lane1_valid;
  logic        lane1_first;
  logic [23:0] lane1_re;
  logic        lane1_pop;
  logic        lane1_overflow;
  logic        lane1_frame_error;

  lane_rx u_lane0 (
    .lane_clk    (lane0_clk),
    .lane_rst_n  (lane0_reset_n),
    .lane_data   (lane0_data),
    .lane_frame  (lane0_frame),
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .flush       (lane_flush),
    .flushing    (lane0_flushing),
    .re_valid    (lane0_valid),
    .re_first    (lane0_first),
    .re_data     (lane0_re),
    .re_pop      (lane0_pop),
    .overflow    (lane0_overflow),
    .frame_error (lane0_frame_error)
  );

  lane_rx u_lane1 (
    .lane_clk    (lane1_clk),
    .lane_rst_n  (lane1_reset_n),
    .lane_data   (lane1_data),
    .lane_frame  (lane1_frame),
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .flush       (lane_flush),
    .flushing    (lane1_flushing),
    .re_valid    (lane1_valid),
    .re_first    (lane1_first),
    .re_data     (lane1_re),
    .re_pop      (lane1_pop),
    .overflow    (lane1_overflow),
    .frame_error (lane1_frame_error)
  );

  // RE BUFFER

  config_t     cfg;
  logic        receive_start;
  logic        occasion_abort;
  logic        symbol_ready;
  logic [1:0]  symbol_index;
  logic        symbol_half;
  logic        half_release;
  logic        half_release_index;
  logic        lanes_out_of_step;
  logic        short_symbol;
  logic        overrun;
  logic        est_req;
  logic        est_we;
  logic [9:0]  est_addr;
  logic [63:0] est_wdata;
  logic        est_ready;
  logic        est_rvalid;
  logic [63:0] est_rdata;

  re_buffer u_re_buffer (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .cfg                (cfg),
    .receive_start      (receive_start),
    .abort              (occasion_abort),
    .lane0_valid        (lane0_valid),
    .lane0_first        (lane0_first),
    .lane0_data         (lane0_re),
    .lane0_pop          (lane0_pop),
    .lane1_valid        (lane1_valid),
    .lane1_first        (lane1_first),
    .lane1_data         (lane1_re),
    .lane1_pop          (lane1_pop),
    .symbol_ready       (symbol_ready),
    .symbol_index       (symbol_index),
    .symbol_half        (symbol_half),
    .half_release       (half_release),
    .half_release_index (half_release_index),
    .lanes_out_of_step  (lanes_out_of_step),
    .short_symbol       (short_symbol),
    .overrun            (overrun),
    .est_req            (est_req),
    .est_we             (est_we),
    .est_addr           (est_addr),
    .est_wdata          (est_wdata),
    .est_ready          (est_ready),
    .est_rvalid         (est_rvalid),
    .est_rdata          (est_rdata)
  );

  // PILOT ESTIMATOR

  logic        occasion_start;
  logic        re_valid;
  logic [1:0]  re_symbol;
  logic [4:0]  re_rb;
  logic [3:0]  re_index;
  logic [23:0] re_y0;
  logic [23:0] re_y1;
  logic [25:0] re_h0;
  logic [25:0] re_h1;
  logic        re_last;
  logic [15:0] frequency_out;
  logic        frequency_idle;

  pilot_estimator u_pilot_estimator (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .cfg                (cfg),
    .occasion_start     (occasion_start),
    .symbol_ready       (symbol_ready),
    .symbol_index       (symbol_index),
    .symbol_half        (symbol_half),
    .half_release       (half_release),
    .half_release_index (half_release_index),
    .est_req            (est_req),
    .est_we             (est_we),
    .est_addr           (est_addr),
    .est_wdata          (est_wdata),
    .est_ready          (est_ready),
    .est_rvalid         (est_rvalid),
    .est_rdata          (est_rdata),
    .re_valid           (re_valid),
    .re_symbol          (re_symbol),
    .re_rb              (re_rb),
    .re_index           (re_index),
    .re_y0              (re_y0),
    .re_y1              (re_y1),
    .re_h0              (re_h0),
    .re_h1              (re_h1),
    .re_last            (re_last),
    .frequency_out      (frequency_out),
    .frequency_idle     (frequency_idle)
  );

  // DEMODULATOR

  logic        demod_done;
  logic [1:0]  demod_done_symbol;
  logic        cce_rd_en;
  logic [7:0]  cce_rd_addr;
  logic [63:0] cce_rd_data;

  demodulator u_demodulator (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .cfg               (cfg),
    .re_valid          (re_valid),
    .re_symbol         (re_symbol),
    .re_rb             (re_rb),
    .re_index          (re_index),
    .re_y0             (re_y0),
    .re_y1             (re_y1),
    .re_h0             (re_h0),
    .re_h1             (re_h1),
    .re_last           (re_last),
    .demod_done        (demod_done),
    .demod_done_symbol (demod_done_symbol),
    .cce_rd_en         (cce_rd_en),
    .cce_rd_addr       (cce_rd_addr),
    .cce_rd_data       (cce_rd_data)
  );

  // RATE RECOVERY

  logic        rate_start;
  logic [1:0]  rate_al;
  logic [3:0]  rate_cce;
  logic        rate_bank;
  logic        rate_done;
  logic        ch_rd_en;
  logic [6:0]  ch_rd_addr;
  logic [63:0] ch_rd_data;

  rate_recovery u_rate_recovery (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .cfg         (cfg),
    .start       (rate_start),
    .al          (rate_al),
    .start_cce   (rate_cce),
    .bank        (rate_bank),
    .done        (rate_done),
    .cce_rd_en   (cce_rd_en),
    .cce_rd_addr (cce_rd_addr),
    .cce_rd_data (cce_rd_data),
    .ch_rd_en    (ch_rd_en),
    .ch_rd_addr  (ch_rd_addr),
    .ch_rd_data  (ch_rd_data)
  );

  // POLAR DECODER

  logic        decoder_start;
  logic        decoder_bank;
  logic [1:0]  decoder_al;
  logic        decoder_done;
  logic        decoder_pass;
  logic [5:0]  decoder_field;
  logic [15:0] decoder_cycles;

  polar_decoder #(
    .DECODER_PES (DECODER_PES)
  ) u_polar_decoder (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .cfg        (cfg),
    .start      (decoder_start),
    .bank       (decoder_bank),
    .al         (decoder_al),
    .ch_rd_en   (ch_rd_en),
    .ch_rd_addr (ch_rd_addr),
    .ch_rd_data (ch_rd_data),
    .done       (decoder_done),
    .pass       (decoder_pass),
    .field      (decoder_field),
    .cycles     (decoder_cycles)
  );

  // CONTROL, FIELD EXTRACTION AND APB

  config_t     apb_config;
  logic        arm_req;
  logic        occasion_running;
  logic        result_req;
  logic        result_ack;
  result_t     result;
  logic        apb_clear_req;
  logic        apb_clear_ack;
  logic        core_clear_req;
  logic        core_clear_ack;
  logic        result_taken;
  logic        result_load;
  logic        result_pass;
  logic [5:0]  result_field;
  logic        result_error;

  occasion_control u_occasion_control (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .apb_config        (apb_config),
    .arm_req           (arm_req),
    .occasion_running  (occasion_running),
    .result_req        (result_req),
    .result_ack        (result_ack),
    .result            (result),
    .apb_clear_req     (apb_clear_req),
    .apb_clear_ack     (apb_clear_ack),
    .core_clear_req    (core_clear_req),
    .core_clear_ack    (core_clear_ack),
    .result_taken      (result_taken),
    .cfg               (cfg),
    .lane_flush        (lane_flush),
    .lane0_flushing    (lane0_flushing),
    .lane1_flushing    (lane1_flushing),
    .lane0_overflow    (lane0_overflow),
    .lane1_overflow    (lane1_overflow),
    .lane0_frame_error (lane0_frame_error),
    .lane1_frame_error (lane1_frame_error),
    .receive_start     (receive_start),
    .abort             (occasion_abort),
    .lanes_out_of_step (lanes_out_of_step),
    .short_symbol      (short_symbol),
    .overrun           (overrun),
    .occasion_start    (occasion_start),
    .frequency_out     (frequency_out),
    .frequency_idle    (frequency_idle),
    .demod_done        (demod_done),
    .demod_done_symbol (demod_done_symbol),
    .rate_start        (rate_start),
    .rate_al           (rate_al),
    .rate_start_cce    (rate_cce),
    .rate_bank         (rate_bank),
    .rate_done         (rate_done),
    .decoder_start     (decoder_start),
    .decoder_bank      (decoder_bank),
    .decoder_al        (decoder_al),
    .decoder_done      (decoder_done),
    .decoder_pass      (decoder_pass),
    .decoder_field     (decoder_field),
    .decoder_cycles    (decoder_cycles),
    .result_load       (result_load),
    .result_pass       (result_pass),
    .result_field      (result_field),
    .result_error      (result_error),
    .l1_valid          (l1_valid),
    .l1_ready          (l1_ready),
    .l1_detected       (l1_detected),
    .l1_wake           (l1_wake),
    .l1_dormancy       (l1_dormancy),
    .l1_error          (l1_error)
  );

  field_extract u_field_extract (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .cfg          (cfg),
    .result_load  (result_load),
    .result_pass  (result_pass),
    .result_field (result_field),
    .result_error (result_error),
    .l1_valid     (l1_valid),
    .l1_ready     (l1_ready),
    .l1_detected  (l1_detected),
    .l1_wake      (l1_wake),
    .l1_dormancy  (l1_dormancy),
    .l1_error     (l1_error)
  );

  apb_regs u_apb_regs (
    .apb_clk          (apb_clk),
    .apb_rst_n        (apb_reset_n),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .apb_config       (apb_config),
    .arm_req          (arm_req),
    .occasion_running (occasion_running),
    .result_req       (result_req),
    .result           (result),
    .result_ack       (result_ack),
    .apb_clear_req    (apb_clear_req),
    .apb_clear_ack    (apb_clear_ack),
    .core_clear_req   (core_clear_req),
    .core_clear_ack   (core_clear_ack),
    .result_taken     (result_taken)
  );

  // Scan chains are stitched in layout
  assign scan_out = '0;

endmodule
