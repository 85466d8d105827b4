// QPSK demodulator of the estimator's stream into the CCE buffer.
module demodulator (
  input  logic             clk,
  input  logic             rst_n,
  input  wus_pkg::config_t cfg,
  input  logic             re_valid,
  input  logic [1:0]       re_symbol,
  input  logic [4:0]       re_rb,
  input  logic [3:0]       re_index,
  input  logic [23:0]      re_y0,
  input  logic [23:0]      re_y1,
  input  logic [25:0]      re_h0,
  input  logic [25:0]      re_h1,
  input  logic             re_last,
  output logic             demod_done,
  output logic [1:0]       demod_done_symbol,
  input  logic             cce_rd_en,
  input  logic [7:0]       cce_rd_addr,
  output logic [63:0]      cce_rd_data
);

  logic        llr_valid;
  logic [11:0] llr_tag;
  logic [5:0]  llr_i;
  logic [5:0]  llr_q;

  demodulator_combiner #(
    .TAG_BITS (12)
  ) u_combiner (
    .clk       (clk),
    .rst_n     (rst_n),
    .llr_shift (cfg.llr_shift),
    .in_valid  (re_valid),
    .in_tag    ({re_symbol, re_rb, re_index, re_last}),
    .y0        (re_y0),
    .y1        (re_y1),
    .h0        (re_h0),
    .h1        (re_h1),
    .llr_valid (llr_valid),
    .llr_tag   (llr_tag),
    .llr_i     (llr_i),
    .llr_q     (llr_q)
  );

  demodulator_packer u_packer (
    .clk               (clk),
    .rst_n             (rst_n),
    .llr_valid         (llr_valid),
    .llr_symbol        (llr_tag[11:10]),
    .llr_rb            (llr_tag[9:5]),
    .llr_index         (llr_tag[4:1]),
    .llr_last          (llr_tag[0]),
    .llr_i             (llr_i),
    .llr_q             (llr_q),
    .demod_done        (demod_done),
    .demod_done_symbol (demod_done_symbol),
    .cce_rd_en         (cce_rd_en),
    .cce_rd_addr       (cce_rd_addr),
    .cce_rd_data       (cce_rd_data)
  );

endmodule
