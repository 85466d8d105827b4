// Occasion sequencer from arm through reception and the candidate loop to the result.
module occasion_control
  import wus_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  config_t     apb_config,
  input  logic        arm_req,
  output logic        occasion_running,     // with result_req, apb_clear_ack, core_clear_req and result_taken,
                                            // one status word
  output logic        result_req,
  input  logic        result_ack,
  output result_t     result,
  input  logic        apb_clear_req,
  output logic        apb_clear_ack,
  output logic        core_clear_req,
  input  logic        core_clear_ack,
  output logic        result_taken,

  output config_t     cfg,

  output logic        lane_flush,
  input  logic        lane0_flushing,
  input  logic        lane1_flushing,
  input  logic        lane0_overflow,
  input  logic        lane1_overflow,
  input  logic        lane0_frame_error,
  input  logic        lane1_frame_error,

  output logic        receive_start,
  output logic        abort,
  input  logic        lanes_out_of_step,
  input  logic        short_symbol,
  input  logic        overrun,

  output logic        occasion_start,
  input  logic [15:0] frequency_out,
  input  logic        frequency_idle,
  input  logic        demod_done,
  input  logic [1:0]  demod_done_symbol,

  output logic        rate_start,
  output logic [1:0]  rate_al,
  output logic [3:0]  rate_start_cce,
  output logic        rate_bank,
  input  logic        rate_done,

  output logic        decoder_start,
  output logic        decoder_bank,
  output logic [1:0]  decoder_al,
  input  logic        decoder_done,
  input  logic        decoder_pass,
  input  logic [5:0]  decoder_field,
  input  logic [15:0] decoder_cycles,

  output logic        result_load,
  output logic        result_pass,
  output logic [5:0]  result_field,
  output logic        result_error,
  input  logic        l1_valid,
  input  logic        l1_ready,
  input  logic        l1_detected,
  input  logic        l1_wake,
  input  logic [4:0]  l1_dormancy,
  input  logic        l1_error
);

  typedef enum logic [2:0] {
    IDLE,
    FLUSH,
    RECEIVE,
    CANDIDATES,
    RESULT,
    DELIVER
  } state_t;

  state_t state;
  logic   send_to_apb;              // no APB reset since the arm
  logic   result_pending;           // result not yet offered to APB
  logic   l1_took;                  // L1 has taken this occasion's result
  logic   l1_take;                  // L1 takes it on this edge
  logic   take_unshown;             // L1's take not yet in result_taken

  // CROSSINGS FROM APB
  logic arm_req_sync;
  logic result_ack_sync;
  logic apb_clear_req_sync;
  logic core_clear_ack_sync;

  wus_sync u_arm_req_sync (
    .clk (clk),
    .d   (arm_req),
    .q   (arm_req_sync)
  );

  wus_sync u_result_ack_sync (
    .clk (clk),
    .d   (result_ack),
    .q   (result_ack_sync)
  );

  wus_sync u_apb_clear_req_sync (
    .clk (clk),
    .d   (apb_clear_req),
    .q   (apb_clear_req_sync)
  );

  wus_sync u_core_clear_ack_sync (
    .clk (clk),
    .d   (core_clear_ack),
    .q   (core_clear_ack_sync)
  );

  // CLEAR HANDSHAKES
  logic apb_clear_active;
  logic core_clear_pending;

  // STATUS WORD
  // APB reads occasion_running, result_req, apb_clear_ack, core_clear_req and result_taken through one
  // synchronizer. An edge may raise some of them or lower some, never both, so that APB sees no gap between two
  // busy states: in our reset core_clear_req rises first and the others fall one edge later, and an APB reset
  // takes result_req down one edge before its acknowledge rises. result_taken follows the others (L1'S TAKE).

  // An APB reset is answered in the cycle after the one that clears our handshake flops, so the acknowledge
  // never runs ahead of them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apb_clear_ack <= apb_clear_ack & !core_clear_req;
    end else begin
      apb_clear_ack <= apb_clear_req_sync & !result_req;
    end
  end

  assign apb_clear_active = apb_clear_req_sync | apb_clear_ack;

  // Our own reset holds core_clear_req until APB has cleared its side, and arm requests stay
  // ignored until APB's acknowledge has fallen again. It waits while an APB reset is being answered,
  // so that it never falls on the edge that raises apb_clear_ack. A take of L1's that result_taken does not
  // show yet goes first, one edge ahead of the request, so that APB never sees the request without it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_clear_req <= core_clear_req | !take_unshown;
    end else if (core_clear_ack_sync && !apb_clear_req_sync) begin
      core_clear_req <= 1'b0;
    end
  end

  assign core_clear_pending = core_clear_req | core_clear_ack_sync;

  // ARM
  logic arm_seen_low;
  logic accept;

  // A request must be seen low after our reset before one is taken, so that an APB side still in
  // its power-up state cannot start an occasion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm_seen_low <= 1'b0;
    end else if (!arm_req_sync) begin
      arm_seen_low <= 1'b1;
    end else if (accept) begin
      arm_seen_low <= 1'b0;
    end
  end

  assign accept = (state == IDLE) && arm_req_sync && arm_seen_low && !apb_clear_active && !core_clear_pending;

  // The APB side refuses writes from arm_req until the core drops running, so the copy sees
  // settled data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg <= '0;
    end else if (accept) begin
      cfg <= apb_config;
    end
  end

  // ABORT CONDITIONS
  logic lane_error;
  logic buffer_error;
  logic watch_lanes;
  logic watch_buffer;
  logic apb_abort;
  logic abort_now;
  errors_t errors_now;

  assign watch_lanes = (state == RECEIVE) || (state == CANDIDATES);
  assign watch_buffer = (state == RECEIVE);

  assign errors_now.lane0_overflow = watch_lanes && lane0_overflow;
  assign errors_now.lane1_overflow = watch_lanes && lane1_overflow;
  assign errors_now.lane0_frame_error = watch_lanes && lane0_frame_error;
  assign errors_now.lane1_frame_error = watch_lanes && lane1_frame_error;
  assign errors_now.short_symbol = watch_buffer && short_symbol;
  assign errors_now.lanes_out_of_step = watch_buffer && lanes_out_of_step;
  assign errors_now.overrun = watch_buffer && overrun;

  assign lane_error = errors_now.lane0_overflow || errors_now.lane1_overflow || errors_now.lane0_frame_error || errors_now.lane1_frame_error;
  assign buffer_error = errors_now.short_symbol || errors_now.lanes_out_of_step || errors_now.overrun;

  // An APB reset can race the configuration copy, so it ends the occasion as an abort
  assign apb_abort = apb_clear_req_sync && ((state == FLUSH) || (state == RECEIVE) || (state == CANDIDATES));
  assign abort_now = lane_error || buffer_error || apb_abort;

  // FLUSH TRACKING
  logic lane0_flush_seen;
  logic lane1_flush_seen;
  logic lanes_flushed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane0_flush_seen <= 1'b0;
      lane1_flush_seen <= 1'b0;
    end else if (accept) begin
      lane0_flush_seen <= 1'b0;
      lane1_flush_seen <= 1'b0;
    end else begin
      if (lane0_flushing) begin
        lane0_flush_seen <= 1'b1;
      end
      if (lane1_flushing) begin
        lane1_flush_seen <= 1'b1;
      end
    end
  end

  assign lanes_flushed = lane0_flush_seen && lane1_flush_seen && !lane0_flushing && !lane1_flushing;

  // CANDIDATE LOOP STATE
  logic       first_pending;          // no candidate issued yet
  logic [7:0] pending_mask;           // enabled candidates not yet recovered
  logic [2:0] next_candidate;
  logic       next_valid;
  logic       rate_busy;              // started, done not yet seen
  logic       rate_full;              // bank recovered, not yet decoded
  logic [2:0] rate_candidate;
  logic       decoder_busy;
  logic [2:0] decoder_candidate;
  logic       issue_first;
  logic       issue_decode;
  logic       issue_rate;
  logic       candidate_done;
  logic       decoded_pass;
  logic       decoded_last;

  always_comb begin
    next_candidate = '0;
    for (int i = 7; i >= 0; i--) begin
      if (pending_mask[i]) begin
        next_candidate = 3'(i);
      end
    end
  end

  assign next_valid = |pending_mask;

  // Leftover rate recovery or decoding of an aborted occasion must finish before the first start.
  // A start in the cycle of an abort is harmless, since the busy flags follow it to its done.
  // With no candidate enabled the occasion ends at the first start, so that start also waits for the frequency
  // loop's update after symbol 2, which FREQUENCY_OUT reports.
  assign issue_first = (state == CANDIDATES) && first_pending && !rate_busy && !decoder_busy
                       && (next_valid || frequency_idle);
  assign issue_decode = (state == CANDIDATES) && !first_pending && rate_full && !decoder_busy;
  assign issue_rate = (issue_first || issue_decode) && next_valid;

  assign candidate_done = (state == CANDIDATES) && !first_pending && decoder_busy && decoder_done && !abort_now;
  assign decoded_pass = candidate_done && decoder_pass;
  assign decoded_last = candidate_done && !decoder_pass && !rate_busy && !rate_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_pending <= 1'b0;
      pending_mask <= '0;
    end else if ((state == RECEIVE) && demod_done && (demod_done_symbol == 2'd2)) begin
      first_pending <= 1'b1;
      pending_mask <= cfg.cand_enable;
    end else begin
      if (issue_first) begin
        first_pending <= 1'b0;
      end
      if (issue_rate) begin
        pending_mask[next_candidate] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rate_busy <= 1'b0;
      rate_full <= 1'b0;
    end else begin
      if (issue_rate) begin
        rate_busy <= 1'b1;
      end else if (rate_done) begin
        rate_busy <= 1'b0;
      end
      if (issue_first) begin
        rate_full <= 1'b0;
      end else if (rate_busy && rate_done && (state == CANDIDATES)) begin
        rate_full <= 1'b1;
      end else if (issue_decode) begin
        rate_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decoder_busy <= 1'b0;
    end else if (issue_decode) begin
      decoder_busy <= 1'b1;
    end else if (decoder_done) begin
      decoder_busy <= 1'b0;
    end
  end

  // RATE RECOVERY START
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rate_start <= 1'b0;
      rate_al <= '0;
      rate_start_cce <= '0;
      rate_bank <= 1'b0;
      rate_candidate <= '0;
    end else begin
      rate_start <= issue_rate;
      if (issue_rate) begin
        rate_al <= cfg.cand_al[next_candidate];
        rate_start_cce <= cfg.cand_cce[next_candidate];
        rate_bank <= issue_first ? 1'b0 : !rate_bank;
        rate_candidate <= next_candidate;
      end
    end
  end

  // DECODER START
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decoder_start <= 1'b0;
      decoder_bank <= 1'b0;
      decoder_al <= '0;
      decoder_candidate <= '0;
    end else begin
      decoder_start <= issue_decode;
      if (issue_decode) begin
        decoder_bank <= rate_bank;
        decoder_al <= rate_al;
        decoder_candidate <= rate_candidate;
      end
    end
  end

  // LONGEST CANDIDATE
  logic [15:0] longest_cycles;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      longest_cycles <= '0;
    end else if (accept) begin
      longest_cycles <= '0;
    end else if (candidate_done && (decoder_cycles > longest_cycles)) begin
      longest_cycles <= decoder_cycles;
    end
  end

  // OCCASION STATE
  logic finish;
  logic no_candidates;

  assign no_candidates = issue_first && !next_valid;
  assign finish = abort_now || decoded_pass || decoded_last || no_candidates;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= FLUSH;
          end
        end
        FLUSH: begin
          if (abort_now) begin
            state <= RESULT;
          end else if (lanes_flushed) begin
            state <= RECEIVE;
          end
        end
        RECEIVE: begin
          if (abort_now) begin
            state <= RESULT;
          end else if (demod_done && (demod_done_symbol == 2'd2)) begin
            state <= CANDIDATES;
          end
        end
        CANDIDATES: begin
          if (finish) begin
            state <= RESULT;
          end
        end
        RESULT: begin
          state <= DELIVER;
        end
        DELIVER: begin
          if (!l1_valid && !result_pending && !result_req) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Running is also the arm's acknowledge: it rises with the accept and falls, once the occasion has
  // ended, only after the request has been seen low, so that APB cannot miss it, and only after result_taken,
  // so that APB sees L1's take first
  logic running_fall;

  assign running_fall = (state == IDLE) && !arm_req_sync && !apb_clear_req_sync && (result_taken || !l1_took);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occasion_running <= occasion_running & !core_clear_req;
    end else if (accept) begin
      occasion_running <= 1'b1;
    end else if (running_fall) begin
      occasion_running <= 1'b0;
    end
  end

  // UNIT PULSES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_flush <= 1'b0;
      occasion_start <= 1'b0;
      receive_start <= 1'b0;
      abort <= 1'b0;
    end else begin
      lane_flush <= accept;
      occasion_start <= accept;
      receive_start <= (state == FLUSH) && lanes_flushed && !abort_now;
      abort <= abort_now;
    end
  end

  // OUTCOME
  logic        enter_result;
  logic [2:0]  result_candidate;
  errors_t     result_errors;

  assign enter_result = abort_now || ((state == CANDIDATES) && finish);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_load <= 1'b0;
      result_pass <= 1'b0;
      result_field <= '0;
      result_error <= 1'b0;
      result_candidate <= '0;
      result_errors <= '0;
    end else begin
      result_load <= enter_result;
      if (enter_result) begin
        result_pass <= decoded_pass;
        result_field <= decoder_field;
        result_error <= abort_now;
        result_candidate <= decoded_pass ? decoder_candidate : 3'd0;
        result_errors <= errors_now;
      end
    end
  end

  // RESULT TO APB
  logic offer;

  // A new request waits for the previous acknowledge to fall
  assign offer = result_pending && !result_ack_sync && !apb_clear_active;

  // An occasion that an APB reset has touched sends nothing, so the fresh APB side sees no old result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_to_apb <= 1'b0;
    end else if (apb_clear_req_sync) begin
      send_to_apb <= 1'b0;
    end else if (accept) begin
      send_to_apb <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_pending <= 1'b0;
      result_req <= result_req & !core_clear_req;
    end else if (apb_clear_req_sync) begin
      result_pending <= 1'b0;
      result_req <= 1'b0;
    end else begin
      if (state == RESULT) begin
        result_pending <= send_to_apb;
      end else if (offer) begin
        result_pending <= 1'b0;
      end
      if (offer) begin
        result_req <= 1'b1;
      end else if (result_req && result_ack_sync) begin
        result_req <= 1'b0;
      end
    end
  end

  // L1'S TAKE
  // result_taken tells APB that L1 has taken this occasion's result, so that APB ends the occasion as soon as the
  // result is in RESULT. It rises on the edge of L1's transfer, or on the next one on which no other bit of the
  // word falls, and falls after the next accept on an edge on which none rises. Our reset raises it on its first
  // edge for a take not yet shown, and holds it until APB has acknowledged the reset.
  logic status_rises;           // out of reset, another bit of the word rises on this edge
  logic status_falls;           // out of reset, another bit of the word falls on this edge

  assign l1_take = (state == DELIVER) && l1_valid && l1_ready;
  assign take_unshown = (l1_took || l1_take) && !result_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l1_took <= 1'b0;
    end else if (accept) begin
      l1_took <= 1'b0;
    end else if (l1_take) begin
      l1_took <= 1'b1;
    end
  end

  assign status_rises = (accept && !occasion_running)
                        || (offer && !result_req && !apb_clear_req_sync)
                        || (apb_clear_req_sync && !result_req && !apb_clear_ack);
  assign status_falls = (occasion_running && running_fall && !accept)
                        || (result_req && (apb_clear_req_sync || result_ack_sync))
                        || (apb_clear_ack && !(apb_clear_req_sync && !result_req))
                        || (core_clear_req && core_clear_ack_sync && !apb_clear_req_sync);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_taken <= (result_taken | (!core_clear_req & (l1_took | l1_take))) & !(core_clear_req & core_clear_ack_sync);
    end else if ((l1_took || l1_take) && !status_falls) begin
      result_taken <= 1'b1;
    end else if (!l1_took && !l1_take && !status_rises && !(core_clear_req && !core_clear_ack_sync)) begin
      result_taken <= 1'b0;
    end
  end

  // The copy for APB has no reset and is loaded only with a new request. The APB side can still see the
  // previous request for two of its cycles after our reset has dropped it, and must then read that
  // request's data rather than reset values.
  always_ff @(posedge clk) begin
    if (offer) begin
      result.detected <= l1_detected;
      result.wake <= l1_wake;
      result.dormancy <= l1_dormancy;
      result.candidate <= result_candidate;
      result.error <= l1_error;
      result.errors <= result_errors;
      result.frequency_out <= frequency_out;
      result.candidate_cycles <= longest_cycles;
    end
  end

endmodule
