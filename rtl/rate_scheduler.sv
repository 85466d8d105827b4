// Slot sequencer of rate recovery: CCE-buffer reads and the LLR groups of each channel word.
module rate_scheduler #(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start,
  input  logic [1:0]      al,
  input  logic            list_ready,
  output logic [4:0]      position,
  input  logic [4:0]      rb,
  input  logic [3:0]      gold_ready,
  input  logic [3:0][7:0] gold_bits,
  output logic [3:0]      gold_advance,
  input  logic            word_written,
  output logic            read_enable,
  output logic [7:0]      read_address,
  output logic            slot_valid,
  output logic            slot_prime,
  output logic            slot_zero,
  output logic [1:0]      slot_stream,
  output logic [3:0]      slot_start,
  output logic            slot_first,
  output logic            slot_last,
  output logic [5:0]      slot_word,
  output logic [7:0]      slot_scramble,
  output logic            busy,
  output logic            finished
);

  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);

  // Stream k takes the bits e = 512 k + 8 g of channel group g, so every stream reads the CCE buffer in
  // increasing e and keeps its last word for the group that straddles two words. Streams 1 to 3 start inside
  // a word, which a priming read fetches before their first group.
  logic [1:0] level;            // 1: AL 4, 2: AL 8, else AL 16
  logic       running;
  logic       priming;
  logic       all_issued;
  logic [1:0] stream;
  logic [5:0] group;
  logic [COUNT_BITS-1:0] outstanding;

  logic [3:0][1:0] symbol;
  logic [3:0][4:0] rb_position;
  logic [3:0]      half;
  logic [3:0][3:0] offset;      // e mod 9 of the stream's next group

  // SLOT DECODE
  logic       level4;
  logic       level8;
  logic       zero;
  logic [2:0] active;
  logic [1:0] stream_last;
  logic       first;
  logic       last;
  logic       read;
  logic       issue;
  logic [4:0] rb_last;

  // Groups 0 to 9 of AL 4 are punctured (y < 80) and written as zeros. Stream 1 of AL 8 ends after group 43
  // (E = 864) and stream 3 of AL 16 after group 23 (E = 1728).
  assign level4 = (level == 2'd1);
  assign level8 = (level == 2'd2);
  assign zero = level4 && (group < 6'd10);
  assign stream_last = level4 ? 2'd0 : (level8 ? 2'd1 : 2'd3);
  assign rb_last = level4 ? 5'd7 : (level8 ? 5'd15 : 5'd31);

  always_comb begin
    if (level4) begin
      active = 3'd1;
    end else if (level8) begin
      active = (group < 6'd44) ? 3'd2 : 3'd1;
    end else begin
      active = (group < 6'd24) ? 3'd4 : 3'd3;
    end
  end

  assign busy = running;
  assign first = (stream == 2'd0);
  assign last = zero || ({1'b0, stream} + 3'd1 == active);
  assign read = priming || (!zero && offset[stream] != 4'd1);
  assign position = rb_position[stream];

  always_comb begin
    issue = 1'b0;
    if (running && list_ready && !all_issued) begin
      if (priming) begin
        issue = 1'b1;
      end else begin
        issue = (!first || outstanding < COUNT_BITS'(QUEUE_DEPTH)) && (zero || gold_ready[stream]);
      end
    end
  end

  always_comb begin
    gold_advance = '0;
    gold_advance[stream] = issue && !priming && !zero;
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level <= '0;
      running <= 1'b0;
      priming <= 1'b0;
      all_issued <= 1'b0;
      stream <= '0;
      group <= '0;
      outstanding <= '0;
      finished <= 1'b0;
    end else begin
      finished <= 1'b0;
      outstanding <= outstanding + COUNT_BITS'(issue && !priming && first) - COUNT_BITS'(word_written);
      if (start) begin
        running <= 1'b1;
        level <= al;
        priming <= (al != 2'd1);
        all_issued <= 1'b0;
        stream <= (al != 2'd1) ? 2'd1 : 2'd0;
        group <= '0;
      end else begin
        if (issue) begin
          if (priming) begin
            if (stream == stream_last) begin
              priming <= 1'b0;
              stream <= 2'd0;
            end else begin
              stream <= stream + 2'd1;
            end
          end else if (last) begin
            stream <= 2'd0;
            if (group == 6'd63) begin
              all_issued <= 1'b1;
            end else begin
              group <= group + 6'd1;
            end
          end else begin
            stream <= stream + 2'd1;
          end
        end
        if (running && all_issued && outstanding == '0) begin
          running <= 1'b0;
          finished <= 1'b1;
        end
      end
    end
  end

  // STREAM POSITIONS
  // Starting words for streams 1 to 3: floor(512 k / 9) split into symbol, RB position and half, and 512 k mod 9.
  always_ff @(posedge clk) begin
    if (start) begin
      symbol <= '0;
      rb_position <= '0;
      half <= '0;
      offset <= '0;
      if (al == 2'd2) begin
        symbol[1] <= 2'd1;
        rb_position[1] <= 5'd12;
        offset[1] <= 4'd8;
      end else if (al != 2'd1) begin
        rb_position[1] <= 5'd28;
        offset[1] <= 4'd8;
        symbol[2] <= 2'd1;
        rb_position[2] <= 5'd24;
        half[2] <= 1'b1;
        offset[2] <= 4'd7;
        symbol[3] <= 2'd2;
        rb_position[3] <= 5'd21;
        offset[3] <= 4'd6;
      end
    end else if (issue) begin
      if (read) begin
        half[stream] <= !half[stream];
        if (half[stream]) begin
          if (rb_position[stream] == rb_last) begin
            rb_position[stream] <= '0;
            symbol[stream] <= symbol[stream] + 2'd1;
          end else begin
            rb_position[stream] <= rb_position[stream] + 5'd1;
          end
        end
      end
      if (!priming && !zero) begin
        offset[stream] <= (offset[stream] == 4'd0) ? 4'd8 : offset[stream] - 4'd1;
      end
    end
  end

  // CHANNEL WORD
  logic [4:0] pattern;

  rate_pattern u_pattern (
    .index (group[5:1]),
    .value (pattern)
  );

  // SLOT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      slot_valid <= 1'b0;
    end else begin
      read_enable <= issue && read;
      slot_valid <= issue;
    end
  end

  // CCE word 2 (3 RB + s) + half; the group's first LLR counts kept LLRs 1 to 8, then the fresh word
  always_ff @(posedge clk) begin
    if (issue) begin
      read_address <= {1'b0, rb, 2'b0} + {2'b0, rb, 1'b0} + {5'b0, symbol[stream], half[stream]};
      slot_prime <= priming;
      slot_zero <= zero;
      slot_stream <= stream;
      slot_start <= (offset[stream] == 4'd0) ? 4'd8 : offset[stream] - 4'd1;
      slot_first <= first;
      slot_last <= last;
      slot_word <= {pattern, group[0]};
      slot_scramble <= gold_bits[stream];
    end
  end

endmodule
