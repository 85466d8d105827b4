package wus_tb_pkg;

  // REGISTER MAP
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CTRL_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] ERRORS_ADDRESS = 12'h00C;
  localparam logic [11:0] CORESET_ADDRESS = 12'h010;
  localparam logic [11:0] POSITION_ADDRESS = 12'h014;
  localparam logic [11:0] DMRS_ID_ADDRESS = 12'h018;
  localparam logic [11:0] SCRAMBLING_ADDRESS = 12'h01C;
  localparam logic [11:0] PS_RNTI_ADDRESS = 12'h020;
  localparam logic [11:0] DCI_ADDRESS = 12'h024;
  localparam logic [11:0] TIMING_ADDRESS = 12'h028;
  localparam logic [11:0] FREQUENCY_ADDRESS = 12'h02C;
  localparam logic [11:0] FREQUENCY_OUT_ADDRESS = 12'h030;
  localparam logic [11:0] DEMOD_ADDRESS = 12'h034;
  localparam logic [11:0] FIR_COEF_ADDRESS = 12'h038;
  localparam logic [11:0] ARM_REFUSAL_ADDRESS = 12'h03C;
  localparam logic [11:0] CAND_ADDRESS = 12'h040;
  localparam logic [11:0] RESULT_ADDRESS = 12'h060;
  localparam logic [11:0] CANDIDATE_CYCLES_ADDRESS = 12'h064;

  localparam logic [31:0] ID_VALUE = 32'h5755_5331;

  // ERRORS bits
  localparam int LANE0_OVERFLOW = 0;
  localparam int LANE1_OVERFLOW = 1;
  localparam int LANE0_FRAME_ERROR = 2;
  localparam int LANE1_FRAME_ERROR = 3;
  localparam int SHORT_SYMBOL = 4;
  localparam int OUT_OF_STEP = 5;
  localparam int BUFFER_OVERRUN = 6;
  localparam int CORE_RESET_ABORT = 7;

  // ARM_REFUSAL bits
  localparam int REFUSED = 0;
  localparam int REFUSED_OCCASION = 1;
  localparam int REFUSED_HANDSHAKE = 2;
  localparam int NO_CORESET = 3;
  localparam int NO_DCI = 4;
  localparam int OUTSIDE = 5;
  localparam int COLUMNS = 6;

  // RESULT after a core reset abort: valid, wake as default_wake and error, the rest 0
  function automatic logic [31:0] abort_word(input bit default_wake);
    return 32'h0000_0801 | (32'(default_wake) << 2);
  endfunction

  // ARM AROUND A CORE RESET
  // Outcome of an arm by its setup cycle, with the handshake seen from cycle seen and ended from cycle ended
  localparam int ARM_ABORTED = 0;
  localparam int ARM_REFUSED = 1;
  localparam int ARM_JUDGED = 2;

  function automatic int arm_outcome(input int setup, input int seen, input int ended);
    if (setup >= seen && setup <= ended) begin
      return ARM_REFUSED;
    end
    return setup > ended ? ARM_JUDGED : ARM_ABORTED;
  endfunction

  // First cycle in which RESULT shows the abort of an accepted arm
  function automatic int abort_readable(input int setup, input int seen);
    return (setup + 2 > seen ? setup + 2 : seen) + 1;
  endfunction

  // APB TRANSFER OUTCOMES
  localparam int APB_DONE = 0;
  localparam int APB_ABANDONED = 1;
  localparam int APB_TIMED_OUT = 2;

  // BOUNDS
  // The latency bounds follow the decoder's processing elements. Any other count stops the build, because a
  // constant function cannot be evaluated through $fatal.
  function automatic int candidate_cycles_bound(input int pes);
    case (pes)
      2: return 2900;
      4: return 2100;
      8: return 1600;
      default: $fatal(1, "no CANDIDATE_CYCLES bound for %0d decoder processing elements", pes);
    endcase
    return 0;
  endfunction

  function automatic int wake_latency_bound(input int pes);
    case (pes)
      2: return 24000;
      4: return 17500;
      8: return 13500;
      default: $fatal(1, "no wake latency bound for %0d decoder processing elements", pes);
    endcase
    return 0;
  endfunction

  localparam int WAKE_LATENCY_BOUND = wake_latency_bound(wus_pkg::DECODER_PES);
  localparam int CANDIDATE_CYCLES_BOUND = candidate_cycles_bound(wus_pkg::DECODER_PES);
  localparam int MINIMUM_RESET_CYCLES = 16;

  // Bits that a read-write register keeps; zero for every other address
  function automatic logic [31:0] writable_mask(input logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    case (word)
      CORESET_ADDRESS:    return 32'h01FF_1F3F;
      POSITION_ADDRESS:   return 32'h0F0F_F1FF;
      DMRS_ID_ADDRESS:    return 32'h0000_FFFF;
      SCRAMBLING_ADDRESS: return 32'hFFFF_FFFF;
      PS_RNTI_ADDRESS:    return 32'h0000_FFFF;
      DCI_ADDRESS:        return 32'h0107_FFFF;
      TIMING_ADDRESS:     return 32'h0000_FFFF;
      FREQUENCY_ADDRESS:  return 32'h0007_FFFF;
      DEMOD_ADDRESS:      return 32'h0000_001F;
      default: begin
        if (word >= CAND_ADDRESS && word < RESULT_ADDRESS) begin
          return 32'h0000_00F7;
        end
        return 32'h0;
      end
    endcase
  endfunction

  function automatic bit is_mapped(input logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    if (word <= ARM_REFUSAL_ADDRESS) begin
      return 1;
    end
    if (word >= CAND_ADDRESS && word <= CANDIDATE_CYCLES_ADDRESS) begin
      return 1;
    end
    return 0;
  endfunction

  // Range rules of the configuration registers
  function automatic bit value_in_range(input logic [11:0] address, input logic [31:0] value);
    logic [11:0] word;
    int al_size;
    word = {address[11:2], 2'b00};
    if (word == CORESET_ADDRESS) begin
      if (value[0] || value[5:0] < 2 || value[5:0] > 32) begin
        return 0;
      end
      if (value[11:10] == 2'd3) begin
        return 0;
      end
    end
    if (word == DCI_ADDRESS) begin
      if (value[7:0] < 12 || value[7:0] > 140) begin
        return 0;
      end
      if (value[18:16] > 5) begin
        return 0;
      end
      if (int'(value[15:8]) + int'(value[18:16]) >= int'(value[7:0])) begin
        return 0;
      end
    end
    if (word >= CAND_ADDRESS && word < RESULT_ADDRESS && value[0]) begin
      if (value[2:1] == 2'd0) begin
        return 0;
      end
      al_size = 4 << (value[2:1] - 1);
      if (int'(value[7:4]) % al_size != 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic logic [11:0] cand_address(input int index);
    return CAND_ADDRESS + 12'(4 * index);
  endfunction

  // ARM_REFUSAL after an arm on the held CORESET, DCI and candidate words, each rule judged on its own
  function automatic logic [6:0] arm_refusal(input logic [31:0] coreset, input logic [31:0] dci,
                                             input logic [31:0] candidates[8], input bit occasion, input bit handshake);
    int         n_rb;
    int         bundle_size;
    int         bundles;
    int         r_size;
    int         al_size;
    bit         enabled;
    bit         outside;
    logic [6:0] value;
    n_rb = int'(coreset[5:0]);
    bundle_size = (coreset[9] || !coreset[8]) ? 6 : 3;
    bundles = 3 * n_rb / bundle_size;
    r_size = coreset[11:10] == 2'd0 ? 2 : coreset[11:10] == 2'd1 ? 3 : 6;
    enabled = 0;
    outside = 0;
    foreach (candidates[c]) begin
      if (candidates[c][0]) begin
        enabled = 1;
        al_size = candidates[c][2:1] == 2'd0 ? 0 : 4 << (candidates[c][2:1] - 1);
        outside |= int'(candidates[c][7:4]) + al_size > n_rb / 2;
      end
    end
    value = '0;
    value[REFUSED_OCCASION] = occasion;
    value[REFUSED_HANDSHAKE] = handshake;
    value[NO_CORESET] = (n_rb == 0);
    value[NO_DCI] = enabled && dci[7:0] == 8'd0;
    value[OUTSIDE] = outside;
    value[COLUMNS] = enabled && coreset[8] && (bundles % r_size != 0);
    value[REFUSED] = |value[6:1];
    return value;
  endfunction

  // One expected or observed L1 result
  typedef struct packed {
    logic       detected;
    logic       wake;
    logic [4:0] dormancy;
    logic       error;
  } l1_result_t;

  function automatic string result_text(input l1_result_t result);
    return $sformatf("detected %0d wake %0d dormancy %05b error %0d", result.detected, result.wake,
                     result.dormancy, result.error);
  endfunction

endpackage
