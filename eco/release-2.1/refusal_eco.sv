// Logic that release 2.1 adds to the routed release 2.0 layout: the release in ID and the refusal cause.
module refusal_eco
  import wus_pkg::*;
(
  input  logic       apb_clk,               // a leaf of the APB tree
  input  logic       apb_reset_stage_n,     // u_apb_reset.stage2, inverted
  input  logic       scan_mode_n,           // scan_mode, inverted
  input  logic       apb_psel,
  input  logic       apb_penable,
  input  logic       apb_pwrite,
  input  logic [9:0] word_address,          // apb_paddr[11:2]
  input  logic       apb_pwdata_arm,        // apb_pwdata[0]
  input  logic       apb_pready_n,          // u_apb_regs.apb_pready, inverted
  input  logic       apb_pslverr_n,         // u_apb_regs.apb_pslverr, inverted
  input  logic [2:0] occasion_n,            // arm_req and the arm and running synchronizers, inverted
  input  logic [3:0] handshake_n,           // both reset handshakes' flops, inverted
  input  config_t    settings_n,            // u_apb_regs.settings, inverted
  input  logic       response_error,        // next state of apb_pslverr in release 2.0
  input  logic [6:0] read_word,             // next state of apb_prdata[6:0] in release 2.0
  output logic       response_error_mapped,
  output logic [6:0] read_word_patched
);

  // BUS TERMS OF RELEASE 2.0
  logic apb_reset_n;
  logic respond;
  logic complete;
  logic arm_write;
  logic occasion_active;
  logic handshake_pending;

  assign apb_reset_n = !(apb_reset_stage_n && scan_mode_n);
  assign respond = apb_psel && (!apb_penable || apb_pready_n);
  assign complete = apb_psel && apb_penable && !apb_pready_n;
  assign arm_write = (word_address == 10'h001) && apb_pwdata_arm;
  assign occasion_active = !(&occasion_n);
  assign handshake_pending = !(&handshake_n);

  // ARM CHECK OF RELEASE 2.0, CAUSE BY CAUSE
  logic       arm_bad;
  arm_cause_t arm_causes;

  apb_arm_check u_arm_check (
    .settings   (~settings_n),
    .arm_bad    (arm_bad),
    .arm_causes (arm_causes)
  );

  // REFUSAL CAUSE
  arm_refusal_t arm_refusal;
  logic         arm_refused;

  assign arm_refused = respond && apb_pwrite && arm_write && (occasion_active || handshake_pending || arm_bad);

  always_ff @(posedge apb_clk) begin
    if (!apb_reset_n) begin
      arm_refusal <= '0;
    end else if (arm_refused) begin
      arm_refusal.refused <= 1'b1;
      arm_refusal.occasion <= occasion_active;
      arm_refusal.handshake <= handshake_pending;
      arm_refusal.causes <= arm_causes;
    end else if (complete && apb_pwrite && apb_pslverr_n && arm_write) begin
      arm_refusal <= '0;
    end
  end

  // READS
  // Release 2.0 reads 0 with an error at the new address and 0x01 in ID's low byte, so both are ORed in
  logic read;
  logic id_read;
  logic refusal_read;

  assign read = apb_reset_n && respond && !apb_pwrite;
  assign id_read = read && (word_address == 10'h000);
  assign refusal_read = read && (word_address == 10'h00F);
  assign response_error_mapped = response_error && !refusal_read;
  assign read_word_patched = read_word | (refusal_read ? arm_refusal : 7'b0) | (id_read ? 7'h20 : 7'h00);

endmodule
