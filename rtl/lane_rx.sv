// DDR lane receiver: pin capture, RE alignment on the frame marker and the FIFO into the core.
module lane_rx (
  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic [1:0]  lane_data,
  input  logic        lane_frame,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        flush,
  output logic        flushing,
  output logic        re_valid,
  output logic        re_first,
  output logic [23:0] re_data,
  input  logic        re_pop,
  output logic        overflow,
  output logic        frame_error
);

  // PIN CAPTURE
  logic [1:0] rise_data;
  logic       rise_frame;
  logic [1:0] fall_data;
  logic       fall_frame;

  lane_capture u_capture (
    .lane_clk   (lane_clk),
    .lane_data  (lane_data),
    .lane_frame (lane_frame),
    .rise_data  (rise_data),
    .rise_frame (rise_frame),
    .fall_data  (fall_data),
    .fall_frame (fall_frame)
  );

  // DESERIALIZER
  logic [3:0]  nibble;           // rising pair in [3:2]
  logic        frame_rise;
  logic        frame_fall;
  logic        frame_fall_last;  // falling sample of the cycle before
  logic [19:0] assembly;         // the RE's earlier five nibbles

  always_ff @(posedge lane_clk) begin
    nibble <= {rise_data, fall_data};
    frame_rise <= rise_frame;
    frame_fall <= fall_frame;
    frame_fall_last <= frame_fall;
    assembly <= {assembly[15:0], nibble};
  end

  // ALIGNMENT
  logic       lane_hold;
  logic       symbol_start;
  logic       aligned;
  logic [2:0] position;          // nibble index of the current cycle within its RE
  logic       first_re;          // nibbles 1 to 5 of a symbol's first RE
  logic       first_re_end;      // nibble 0 of the RE after it
  logic       re_complete;

  assign symbol_start = frame_rise && frame_fall && !frame_fall_last;
  assign re_complete = aligned && !symbol_start && (position == 3'd5);

  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n || lane_hold) begin
      aligned <= 1'b0;
      position <= 3'd0;
      first_re <= 1'b0;
      first_re_end <= 1'b0;
    end else if (symbol_start) begin
      aligned <= 1'b1;
      position <= 3'd1;
      first_re <= 1'b1;
      first_re_end <= 1'b0;
    end else if (aligned) begin
      position <= re_complete ? 3'd0 : position + 3'd1;
      first_re <= first_re && !re_complete;
      first_re_end <= first_re && re_complete;
    end
  end

  // FRAME ERRORS
  // A symbol start part-way through an RE realigns without an error: between symbols the front end may
  // send a gap of any length, and a truncated RE inside a symbol shows as a short symbol in the RE buffer
  logic frame_fault;
  logic frame_error_lane;

  assign frame_fault = (!frame_rise && frame_fall)
                     || (first_re && !(frame_rise && frame_fall))
                     || (first_re_end && frame_rise);

  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n || lane_hold) begin
      frame_error_lane <= 1'b0;
    end else if (frame_fault) begin
      frame_error_lane <= 1'b1;
    end
  end

  wus_sync u_frame_error_sync (
    .clk (core_clk),
    .d   (frame_error_lane),
    .q   (frame_error)
  );

  // FIFO
  lane_fifo u_fifo (
    .lane_clk   (lane_clk),
    .lane_rst_n (lane_rst_n),
    .push       (re_complete),
    .push_entry ({first_re, assembly, nibble}),
    .lane_hold  (lane_hold),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .flush      (flush),
    .flushing   (flushing),
    .re_valid   (re_valid),
    .re_first   (re_first),
    .re_data    (re_data),
    .re_pop     (re_pop),
    .overflow   (overflow)
  );

endmodule
