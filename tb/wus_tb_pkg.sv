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
  localparam logic [11:0] CAND_ADDRESS = 12'h040;
  localparam logic [11:0] RESULT_ADDRESS = 12'h060;
  localparam logic [11:0] CANDIDATE_CYCLES_ADDRESS = 12'h064;

  localparam logic [31:0] ID_VALUE = 32'h5755_5301;

  // ERRORS bits
  localparam int LANE0_OVERFLOW = 0;
  localparam int LANE1_OVERFLOW = 1;
  localparam int LANE0_FRAME_ERROR = 2;
  localparam int LANE1_FRAME_ERROR = 3;
  localparam int SHORT_SYMBOL = 4;
  localparam int OUT_OF_STEP = 5;
  localparam int BUFFER_OVERRUN = 6;

  // APB TRANSFER OUTCOMES
  localparam int APB_DONE = 0;
  localparam int APB_ABANDONED = 1;
  localparam int APB_TIMED_OUT = 2;

  // BOUNDS
  localparam int WAKE_LATENCY_BOUND = 17500;
  localparam int CANDIDATE_CYCLES_BOUND = 2100;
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
    if (word <= DEMOD_ADDRESS) begin
      return 1;
    end
    if (word == FIR_COEF_ADDRESS) begin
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
