// Arm check on the held configuration: refuses an occasion that the core cannot run.
module apb_arm_check
  import wus_pkg::*;
(
  input  config_t    settings,
  output logic       arm_bad,
  output arm_cause_t arm_causes
);

  // HELD FIELDS AT THEIR RESET VALUE
  // A write outside a field's range is refused, so a held n_rb or payload_size is out of range only at 0
  logic n_rb_unset;
  logic payload_unset;
  logic any_enabled;

  assign n_rb_unset = (settings.n_rb == 6'd0);
  assign payload_unset = (settings.payload_size == 8'd0);
  assign any_enabled = |settings.cand_enable;

  // CANDIDATES AGAINST THE CORESET
  logic [4:0] coreset_cces;
  logic [4:0] candidate_cces [8];
  logic [5:0] candidate_end [8];
  logic [7:0] outside;

  assign coreset_cces = settings.n_rb[5:1];

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      candidate_cces[c] = {settings.cand_al[c] == 2'd3, settings.cand_al[c] == 2'd2, settings.cand_al[c] == 2'd1, 2'b00};
      candidate_end[c] = {2'b00, settings.cand_cce[c]} + {1'b0, candidate_cces[c]};
      outside[c] = settings.cand_enable[c] && (candidate_end[c] > {1'b0, coreset_cces});
    end
  end

  // INTERLEAVER COLUMNS
  // The interleaver needs a whole number of columns C = N_bundle / R. N_bundle is n_rb with 3-REG bundles and
  // n_rb / 2 with 6-REG bundles.
  logic [5:0] bundle_count;
  logic [5:0] bundle_third;
  logic       bundle_odd;
  logic       bundle_not_third;
  logic       columns_bad;

  assign bundle_count = settings.bundle6 ? {1'b0, settings.n_rb[5:1]} : settings.n_rb;
  assign bundle_third = bundle_count % 6'd3;
  assign bundle_odd = bundle_count[0];
  assign bundle_not_third = (bundle_third != 6'd0);

  always_comb begin
    case (settings.interleaver_r)
      2'd0: columns_bad = bundle_odd;
      2'd1: columns_bad = bundle_not_third;
      default: columns_bad = bundle_odd || bundle_not_third;
    endcase
  end

  // VERDICT
  assign arm_causes.no_coreset = n_rb_unset;
  assign arm_causes.no_dci = any_enabled && payload_unset;
  assign arm_causes.outside = |outside;
  assign arm_causes.columns = any_enabled && settings.interleaved && columns_bad;
  assign arm_bad = |arm_causes;

endmodule
