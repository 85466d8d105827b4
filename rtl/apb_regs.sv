// APB register block holding the configuration and the last occasion's result.
module apb_regs
  import wus_pkg::*;
(
  input  logic        apb_clk,
  input  logic        apb_rst_n,            // from the APB reset synchronizer
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output config_t     apb_config,           // quasi-static while arm_req is high
  output logic        arm_req,
  input  logic        occasion_running,     // also the arm's acknowledge
  input  logic        result_req,
  input  result_t     result,               // stable while result_req is high
  output logic        result_ack,
  output logic        apb_clear_req,
  input  logic        apb_clear_ack,
  input  logic        core_clear_req,
  output logic        core_clear_ack,
  input  logic        result_taken          // L1 has taken the occasion's result
);

  localparam logic [31:0] ID_VALUE = 32'h5755_5331;

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_ERRORS = 10'h003;
  localparam logic [9:0] ADDR_CORESET = 10'h004;
  localparam logic [9:0] ADDR_POSITION = 10'h005;
  localparam logic [9:0] ADDR_DMRS_ID = 10'h006;
  localparam logic [9:0] ADDR_SCRAMBLING = 10'h007;
  localparam logic [9:0] ADDR_PS_RNTI = 10'h008;
  localparam logic [9:0] ADDR_DCI = 10'h009;
  localparam logic [9:0] ADDR_TIMING = 10'h00A;
  localparam logic [9:0] ADDR_FREQUENCY = 10'h00B;
  localparam logic [9:0] ADDR_FREQUENCY_OUT = 10'h00C;
  localparam logic [9:0] ADDR_DEMOD = 10'h00D;
  localparam logic [9:0] ADDR_FIR_COEF = 10'h00E;
  localparam logic [9:0] ADDR_ARM_REFUSAL = 10'h00F;
  localparam logic [9:0] ADDR_RESULT = 10'h018;
  localparam logic [9:0] ADDR_CANDIDATE_CYCLES = 10'h019;

  // CROSSING FROM THE CORE
  // One synchronizer for the core's status word. The core never raises one of its bits on the edge that lowers
  // another, so each sample lies between two states that it has held, and busy cannot dip between them.
  logic running_sync;
  logic result_req_sync;
  logic apb_clear_ack_sync;
  logic core_clear_req_sync;
  logic result_taken_sync;

  wus_sync #(
    .WIDTH (5)
  ) u_core_status_sync (
    .clk (apb_clk),
    .d   ({occasion_running, result_req, apb_clear_ack, core_clear_req, result_taken}),
    .q   ({running_sync, result_req_sync, apb_clear_ack_sync, core_clear_req_sync, result_taken_sync})
  );

  // CLEAR HANDSHAKES
  logic apb_clear_pending;
  logic core_clear_pending;
  logic occasion_active;
  logic busy;

  // Our own reset raises apb_clear_req; it falls when the core has cleared its side, and core
  // requests stay ignored until the core's acknowledge has fallen again.
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_clear_req <= 1'b1;
    end else if (apb_clear_ack_sync) begin
      apb_clear_req <= 1'b0;
    end
  end

  assign apb_clear_pending = apb_clear_req | apb_clear_ack_sync;

  // The core's reset clears our side of every handshake; the acknowledge follows its request
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      core_clear_ack <= 1'b0;
    end else begin
      core_clear_ack <= core_clear_req_sync;
    end
  end

  assign core_clear_pending = core_clear_req_sync | core_clear_ack;

  // Configuration writes are refused only while an occasion holds the configuration; an arm also waits for
  // both reset handshakes, so that software can configure during sleep right after an APB reset
  assign occasion_active = arm_req | running_sync;
  assign busy = occasion_active | core_clear_pending | apb_clear_pending;

  // BUS PHASES
  logic respond;
  logic complete;
  logic [9:0] word_address;

  // A response is registered from the setup phase, or from an access phase left without one by reset
  assign respond = apb_psel & (!apb_penable | !apb_pready);
  assign complete = apb_psel & apb_penable & apb_pready;
  assign word_address = apb_paddr[11:2];

  // ADDRESS DECODE
  logic candidate_address;
  logic config_address;
  logic read_only_address;
  logic mapped;

  assign candidate_address = (word_address[9:3] == 7'h02);
  assign config_address = (word_address >= ADDR_CORESET) && (word_address <= ADDR_FIR_COEF) || candidate_address;
  assign read_only_address = (word_address == ADDR_ID) || (word_address == ADDR_STATUS) || (word_address == ADDR_FREQUENCY_OUT) || (word_address == ADDR_RESULT) || (word_address == ADDR_CANDIDATE_CYCLES) || (word_address == ADDR_ARM_REFUSAL);
  assign mapped = (word_address <= ADDR_ARM_REFUSAL) || candidate_address || (word_address == ADDR_RESULT) || (word_address == ADDR_CANDIDATE_CYCLES);

  // RANGE CHECKS
  logic [5:0] n_rb_value;
  logic [1:0] candidate_al_value;
  logic [3:0] candidate_cce_value;
  logic [7:0] payload_size_value;
  logic [8:0] field_end;
  logic coreset_bad;
  logic position_bad;
  logic dci_bad;
  logic candidate_bad;
  logic value_bad;

  assign n_rb_value = apb_pwdata[5:0];
  assign coreset_bad = n_rb_value[0] || (n_rb_value < 6'd2) || (n_rb_value > 6'd32) || (apb_pwdata[11:10] == 2'd3) || (apb_pwdata[24:16] > 9'd274);

  assign position_bad = (apb_pwdata[8:0] > 9'd274) || (apb_pwdata[27:24] > 4'd11);

  assign payload_size_value = apb_pwdata[7:0];
  assign field_end = {1'b0, apb_pwdata[15:8]} + {6'b0, apb_pwdata[18:16]};
  assign dci_bad = (payload_size_value < 8'd12) || (payload_size_value > 8'd140) || (field_end >= {1'b0, payload_size_value}) || (apb_pwdata[18:16] > 3'd5);

  // Entries that are not enabled are not checked, so that a zero word can disable one
  assign candidate_al_value = apb_pwdata[2:1];
  assign candidate_cce_value = apb_pwdata[7:4];
  always_comb begin
    candidate_bad = 1'b0;
    if (apb_pwdata[0]) begin
      case (candidate_al_value)
        2'd0: candidate_bad = 1'b1;
        2'd1: candidate_bad = (candidate_cce_value[1:0] != 2'd0);
        2'd2: candidate_bad = (candidate_cce_value[2:0] != 3'd0);
        default: candidate_bad = (candidate_cce_value != 4'd0);
      endcase
    end
  end

  always_comb begin
    value_bad = 1'b0;
    if (candidate_address) begin
      value_bad = candidate_bad;
    end else begin
      case (word_address)
        ADDR_CORESET: value_bad = coreset_bad;
        ADDR_POSITION: value_bad = position_bad;
        ADDR_DCI: value_bad = dci_bad;
        default: value_bad = 1'b0;
      endcase
    end
  end

  // ARM CHECK
  config_t    settings;
  logic       arm_bad;
  arm_cause_t arm_causes;

  apb_arm_check u_arm_check (
    .settings   (settings),
    .arm_bad    (arm_bad),
    .arm_causes (arm_causes)
  );

  // ACCESS ERRORS
  logic arm_write;
  logic write_error;
  logic access_error;

  assign arm_write = (word_address == ADDR_CTRL) && apb_pwdata[0];
  assign write_error = read_only_address || (config_address && occasion_active) || (arm_write && (busy || arm_bad)) || value_bad;
  assign access_error = !mapped || (apb_pwrite && write_error);

  // WRITE STROBES
  logic write_strobe;

  // pslverr already holds this transfer's verdict, so a refused write is never applied
  assign write_strobe = complete && apb_pwrite && !apb_pslverr;

  // CONFIGURATION REGISTERS
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      settings <= '0;
      settings.fir_coef[2] <= 12'd1024;
    end else if (write_strobe) begin
      if (candidate_address) begin
        settings.cand_enable[word_address[2:0]] <= apb_pwdata[0];
        settings.cand_al[word_address[2:0]] <= apb_pwdata[2:1];
        settings.cand_cce[word_address[2:0]] <= apb_pwdata[7:4];
      end
      case (word_address)
        ADDR_CORESET: begin
          settings.n_rb <= apb_pwdata[5:0];
          settings.interleaved <= apb_pwdata[8];
          settings.bundle6 <= apb_pwdata[9];
          settings.interleaver_r <= apb_pwdata[11:10];
          settings.per_bundle <= apb_pwdata[12];
          settings.shift_index <= apb_pwdata[24:16];
        end
        ADDR_POSITION: begin
          settings.crb_start <= apb_pwdata[8:0];
          settings.slot <= apb_pwdata[19:12];
          settings.first_symbol <= apb_pwdata[27:24];
        end
        ADDR_DMRS_ID: begin
          settings.dmrs_id <= apb_pwdata[15:0];
        end
        ADDR_SCRAMBLING: begin
          settings.scrambling_id <= apb_pwdata[15:0];
          settings.scrambling_rnti <= apb_pwdata[31:16];
        end
        ADDR_PS_RNTI: begin
          settings.ps_rnti <= apb_pwdata[15:0];
        end
        ADDR_DCI: begin
          settings.payload_size <= apb_pwdata[7:0];
          settings.ue_position <= apb_pwdata[15:8];
          settings.dormancy_width <= apb_pwdata[18:16];
          settings.default_wake <= apb_pwdata[24];
        end
        ADDR_TIMING: begin
          settings.timing_ramp <= apb_pwdata[15:0];
        end
        ADDR_FREQUENCY: begin
          settings.frequency <= apb_pwdata[15:0];
          settings.loop_shift <= apb_pwdata[18:16];
        end
        ADDR_DEMOD: begin
          settings.llr_shift <= apb_pwdata[4:0];
        end
        ADDR_FIR_COEF: begin
          settings.fir_coef[0] <= settings.fir_coef[1];
          settings.fir_coef[1] <= settings.fir_coef[2];
          settings.fir_coef[2] <= settings.fir_coef[3];
          settings.fir_coef[3] <= settings.fir_coef[4];
          settings.fir_coef[4] <= apb_pwdata[11:0];
        end
        default: begin
        end
      endcase
    end
  end

  assign apb_config = settings;

  // ARM HANDSHAKE
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      arm_req <= 1'b0;
    end else if (core_clear_req_sync) begin
      arm_req <= 1'b0;
    end else if (write_strobe && arm_write) begin
      arm_req <= 1'b1;
    end else if (running_sync) begin
      arm_req <= 1'b0;
    end
  end

  // REFUSAL CAUSE
  // Loaded with the response of a refused arm, so it carries the same verdict as apb_pslverr
  arm_refusal_t arm_refusal;
  logic         arm_refused;

  assign arm_refused = respond && apb_pwrite && arm_write && (busy || arm_bad);

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      arm_refusal <= '0;
    end else if (arm_refused) begin
      arm_refusal.refused <= 1'b1;
      arm_refusal.occasion <= occasion_active;
      arm_refusal.handshake <= core_clear_pending | apb_clear_pending;
      arm_refusal.causes <= arm_causes;
    end else if (write_strobe && arm_write) begin
      arm_refusal <= '0;
    end
  end

  // RESULT HANDSHAKE
  logic result_seen_low;
  logic result_load;

  // A request must be seen low after our reset before one is taken, so that a core still in its
  // power-up state cannot pass a request that no occasion made
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      result_seen_low <= 1'b0;
    end else if (!result_req_sync) begin
      result_seen_low <= 1'b1;
    end else if (result_load) begin
      result_seen_low <= 1'b0;
    end
  end

  assign result_load = result_req_sync && result_seen_low && !apb_clear_pending && !core_clear_pending;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      result_ack <= 1'b0;
    end else if (core_clear_req_sync) begin
      result_ack <= 1'b0;
    end else if (result_load) begin
      result_ack <= 1'b1;
    end else if (!result_req_sync) begin
      result_ack <= 1'b0;
    end
  end

  // CORE RESET ABORT
  // An accepted arm stays open until its occasion has ended, that is until L1 has taken the result and the result
  // is in RESULT. The core raises result_taken before running falls and holds it through its reset until our
  // acknowledge, so the sample that first shows a core reset also shows whether L1 had taken the result. A core
  // reset seen while the arm is open sets ERRORS[7], and loads an abort into RESULT if no result had arrived.
  logic awaiting_result;
  logic result_in;
  logic occasion_over;
  logic core_abort;

  assign occasion_over = result_in && result_taken_sync;
  assign core_abort = awaiting_result && core_clear_pending && !occasion_over;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      awaiting_result <= 1'b0;
    end else if (write_strobe && arm_write) begin
      awaiting_result <= 1'b1;
    end else if (core_abort || occasion_over) begin
      awaiting_result <= 1'b0;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      result_in <= 1'b0;
    end else if (write_strobe && arm_write) begin
      result_in <= 1'b0;
    end else if (result_load) begin
      result_in <= 1'b1;
    end
  end

  // RESULT REGISTERS
  logic        result_valid;
  logic        result_detected;
  logic        result_wake;
  logic [4:0]  result_dormancy;
  logic [2:0]  result_candidate;
  logic        result_error;
  errors_t     errors;
  logic        error_core_reset;     // ERRORS[7], kept on the APB side
  logic [15:0] frequency_out;
  logic [15:0] candidate_cycles;
  logic        result_read;
  logic        errors_write;

  // The read's data is taken on the same edge that clears valid, and a result arriving on that
  // edge wins, so no result is lost unread
  assign result_read = respond && !apb_pwrite && (word_address == ADDR_RESULT);

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      result_valid <= 1'b0;
    end else if (result_load || (core_abort && !result_in)) begin
      result_valid <= 1'b1;
    end else if (result_read) begin
      result_valid <= 1'b0;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      result_detected <= 1'b0;
      result_wake <= 1'b0;
      result_dormancy <= '0;
      result_candidate <= '0;
      result_error <= 1'b0;
      candidate_cycles <= '0;
    end else if (result_load) begin
      result_detected <= result.detected;
      result_wake <= result.wake;
      result_dormancy <= result.dormancy;
      result_candidate <= result.candidate;
      result_error <= result.error;
      candidate_cycles <= result.candidate_cycles;
    end else if (core_abort && !result_in) begin
      result_detected <= 1'b0;
      result_wake <= settings.default_wake;
      result_dormancy <= '0;
      result_candidate <= '0;
      result_error <= 1'b1;
      candidate_cycles <= '0;
    end
  end

  // An aborted occasion has no final frequency, so the last good one is kept
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      frequency_out <= '0;
    end else if (result_load && !result.error) begin
      frequency_out <= result.frequency_out;
    end
  end

  // New error flags win over a clear in the same cycle
  assign errors_write = write_strobe && (word_address == ADDR_ERRORS);

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      errors <= '0;
    end else if (result_load || errors_write) begin
      errors <= (errors & ~(errors_write ? apb_pwdata[6:0] : 7'b0)) | (result_load ? result.errors : 7'b0);
    end
  end

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      error_core_reset <= 1'b0;
    end else if (core_abort) begin
      error_core_reset <= 1'b1;
    end else if (errors_write && apb_pwdata[7]) begin
      error_core_reset <= 1'b0;
    end
  end

  // READ DATA
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    if (candidate_address) begin
      read_data[0] = settings.cand_enable[word_address[2:0]];
      read_data[2:1] = settings.cand_al[word_address[2:0]];
      read_data[7:4] = settings.cand_cce[word_address[2:0]];
    end
    case (word_address)
      ADDR_ID: begin
        read_data = ID_VALUE;
      end
      ADDR_STATUS: begin
        read_data[0] = busy;
        read_data[1] = result_valid;
      end
      ADDR_ERRORS: begin
        read_data[6:0] = errors;
        read_data[7] = error_core_reset;
      end
      ADDR_CORESET: begin
        read_data[5:0] = settings.n_rb;
        read_data[8] = settings.interleaved;
        read_data[9] = settings.bundle6;
        read_data[11:10] = settings.interleaver_r;
        read_data[12] = settings.per_bundle;
        read_data[24:16] = settings.shift_index;
      end
      ADDR_POSITION: begin
        read_data[8:0] = settings.crb_start;
        read_data[19:12] = settings.slot;
        read_data[27:24] = settings.first_symbol;
      end
      ADDR_DMRS_ID: begin
        read_data[15:0] = settings.dmrs_id;
      end
      ADDR_SCRAMBLING: begin
        read_data[15:0] = settings.scrambling_id;
        read_data[31:16] = settings.scrambling_rnti;
      end
      ADDR_PS_RNTI: begin
        read_data[15:0] = settings.ps_rnti;
      end
      ADDR_DCI: begin
        read_data[7:0] = settings.payload_size;
        read_data[15:8] = settings.ue_position;
        read_data[18:16] = settings.dormancy_width;
        read_data[24] = settings.default_wake;
      end
      ADDR_TIMING: begin
        read_data[15:0] = settings.timing_ramp;
      end
      ADDR_FREQUENCY: begin
        read_data[15:0] = settings.frequency;
        read_data[18:16] = settings.loop_shift;
      end
      ADDR_FREQUENCY_OUT: begin
        read_data[15:0] = frequency_out;
      end
      ADDR_DEMOD: begin
        read_data[4:0] = settings.llr_shift;
      end
      ADDR_FIR_COEF: begin
        read_data[11:0] = settings.fir_coef[4];
      end
      ADDR_ARM_REFUSAL: begin
        read_data[6:0] = arm_refusal;
      end
      ADDR_RESULT: begin
        read_data[0] = result_valid;
        read_data[1] = result_detected;
        read_data[2] = result_wake;
        read_data[7:3] = result_dormancy;
        read_data[10:8] = result_candidate;
        read_data[11] = result_error;
      end
      ADDR_CANDIDATE_CYCLES: begin
        read_data[15:0] = candidate_cycles;
      end
      default: begin
      end
    endcase
  end

  // RESPONSE FLOPS
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= respond;
      if (respond) begin
        apb_pslverr <= access_error;
        apb_prdata <= apb_pwrite ? 32'b0 : read_data;
      end
    end
  end

endmodule
