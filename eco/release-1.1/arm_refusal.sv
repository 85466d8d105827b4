// Logic that release 1.1 adds to the routed release 1.0 layout: the arm check on the response's error flop.
module arm_refusal
  import wus_pkg::*;
(
  input  logic       response_error,        // next state of apb_pslverr in release 1.0
  input  logic       apb_reset_stage_n,     // u_apb_reset.stage2, inverted
  input  logic       scan_mode_n,           // scan_mode, inverted
  input  logic       apb_psel,
  input  logic       apb_penable,
  input  logic       apb_pwrite,
  input  logic [9:0] word_address,          // apb_paddr[11:2]
  input  logic       apb_pwdata_arm,        // apb_pwdata[0]
  input  logic       apb_pready_n,          // u_apb_regs.apb_pready, inverted
  input  config_t    settings_n,            // u_apb_regs.settings, inverted
  output logic       response_error_checked
);

  // ARM CHECK OF THE PATCHED RTL
  logic arm_bad;

  apb_arm_check u_arm_check (
    .settings (~settings_n),
    .arm_bad  (arm_bad)
  );

  // REFUSED ARM IN ITS RESPONSE CYCLE
  // The response flop keeps its value outside a response and clears in reset, so the new term holds neither
  logic apb_reset_n;
  logic respond;
  logic arm_refused;

  assign apb_reset_n = !(apb_reset_stage_n && scan_mode_n);
  assign respond = apb_psel && (!apb_penable || apb_pready_n);
  assign arm_refused = apb_reset_n && respond && apb_pwrite && (word_address == 10'h001) && apb_pwdata_arm && arm_bad;
  assign response_error_checked = response_error || arm_refused;

endmodule
