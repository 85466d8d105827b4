// Dual-clock FIFO of one lane with Gray pointers and the four-phase flush handshake.
module lane_fifo (
  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic        push,
  input  logic [24:0] push_entry,   // {first, RE}
  output logic        lane_hold,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        flush,
  output logic        flushing,
  output logic        re_valid,
  output logic        re_first,
  output logic [23:0] re_data,
  input  logic        re_pop,
  output logic        overflow
);

  function automatic logic [4:0] to_gray(input logic [4:0] binary);
    to_gray = binary ^ (binary >> 1);
  endfunction

  function automatic logic [4:0] to_binary(input logic [4:0] gray);
    for (int i = 4; i >= 0; i--) begin
      to_binary[i] = ^(gray >> i);
    end
  endfunction

  // LANE SIDE
  logic [24:0] entries [16];
  logic [4:0]  write_binary;
  logic [4:0]  write_gray;
  logic [4:0]  read_gray_lane;
  logic        flush_request;
  logic        flush_ack_lane;
  logic        core_flush_lane;
  logic        full;
  logic        write_enable;
  logic        overflow_lane;

  logic [4:0]  read_gray;
  logic        flush_ack;
  logic        core_flush;

  wus_sync #(.WIDTH(5)) u_read_sync (
    .clk (lane_clk),
    .d   (read_gray),
    .q   (read_gray_lane)
  );

  wus_sync u_ack_sync (
    .clk (lane_clk),
    .d   (flush_ack),
    .q   (flush_ack_lane)
  );

  wus_sync u_core_flush_sync (
    .clk (lane_clk),
    .d   (core_flush),
    .q   (core_flush_lane)
  );

  assign lane_hold = !lane_rst_n || flush_request || flush_ack_lane;
  assign full = write_gray == {~read_gray_lane[4:3], read_gray_lane[2:0]};
  assign write_enable = push && !lane_hold && !full;

  // Flush request
  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      flush_request <= 1'b1;
    end else if (flush_ack_lane) begin
      flush_request <= 1'b0;
    end else if (core_flush_lane) begin
      flush_request <= 1'b1;
    end
  end

  // The pointer clears only once the request is up, so that the core sees the request before the jump
  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      if (flush_request) begin
        write_binary <= 5'd0;
        write_gray <= 5'd0;
      end
    end else if (write_enable) begin
      write_binary <= write_binary + 5'd1;
      write_gray <= to_gray(write_binary + 5'd1);
    end
  end

  always_ff @(posedge lane_clk) begin
    if (write_enable) begin
      entries[write_binary[3:0]] <= push_entry;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n || lane_hold) begin
      overflow_lane <= 1'b0;
    end else if (push && full) begin
      overflow_lane <= 1'b1;
    end
  end

  // CORE SIDE
  logic [4:0]  write_gray_core;
  logic        flush_request_core;
  logic [1:0]  ack_tail;          // acknowledge one and two cycles ago
  logic [4:0]  read_binary;
  logic        handshake;
  logic        reload;
  logic        available;
  logic        take;
  logic        out_valid;
  logic [24:0] out_entry;

  wus_sync #(.WIDTH(5)) u_write_sync (
    .clk (core_clk),
    .d   (write_gray),
    .q   (write_gray_core)
  );

  wus_sync u_request_sync (
    .clk (core_clk),
    .d   (flush_request),
    .q   (flush_request_core)
  );

  wus_sync u_overflow_sync (
    .clk (core_clk),
    .d   (overflow_lane),
    .q   (overflow)
  );

  // Flush acknowledge follows the request; a core flush waits until the lane raises it
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      flush_ack <= 1'b0;
      ack_tail <= 2'b00;
      core_flush <= 1'b0;
    end else begin
      flush_ack <= flush_request_core;
      ack_tail <= {ack_tail[0], flush_ack};
      if (flush_request_core && !flush_ack) begin
        core_flush <= 1'b0;
      end else if (flush) begin
        core_flush <= 1'b1;
      end
    end
  end

  // The read pointer follows the write pointer through the whole handshake and two cycles after the
  // acknowledge falls. If the core clock stopped with the acknowledge up, the lane can be reset and finish
  // its side against that stale acknowledge, and the first samples after the restart are stale too, so
  // the last load must come from a value sampled after the restart. The lane cannot push again before
  // it has seen the acknowledge low and received a whole RE.
  assign handshake = flush_request_core || flush_ack || ack_tail != 2'b00;
  assign reload = !core_rst_n || handshake;
  assign available = read_gray != write_gray_core;
  assign take = !out_valid || re_pop;

  // A core reset alone leaves the lane writing, so the read pointer steps through the filled entries one Gray
  // count at a time and discards them. A jump would reach the lane's synchronizer with several bits changing
  // and could show it a full FIFO that is not there.
  always_ff @(posedge core_clk) begin
    if (handshake) begin
      read_gray <= write_gray_core;
      read_binary <= to_binary(write_gray_core);
      out_valid <= 1'b0;
    end else if (!core_rst_n) begin
      out_valid <= 1'b0;
      if (available) begin
        read_binary <= read_binary + 5'd1;
        read_gray <= to_gray(read_binary + 5'd1);
      end
    end else if (take) begin
      out_valid <= available;
      if (available) begin
        read_binary <= read_binary + 5'd1;
        read_gray <= to_gray(read_binary + 5'd1);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reload && take && available) begin
      out_entry <= entries[read_binary[3:0]];
    end
  end

  assign flushing = core_flush || flush_request_core || flush_ack || ack_tail != 2'b00;
  assign re_valid = out_valid;
  assign re_first = out_entry[24];
  assign re_data = out_entry[23:0];

endmodule
