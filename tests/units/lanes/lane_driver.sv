// DDR lane source for the benches: numbered REs, frame markers, faults and a log of what was sent.
module lane_driver #(
  parameter int LANE = 0
) (
  output logic       lane_clk,
  output logic [1:0] lane_data,
  output logic       lane_frame
);

  timeunit 1ps;
  timeprecision 100fs;

  localparam realtime HALF = 1356.0;
  localparam realtime VALID = 450.0;

  typedef struct {
    int unsigned number;
    bit          first;      // first flag the lane is expected to push
    bit          symbol;     // sent with a frame marker
    realtime     start;      // first rising edge
    realtime     finish;     // last falling edge
  } sent_t;

  // SCHEDULE
  int      symbol_length = 24;
  int      symbols_requested = 0;
  int      gap_length = 2;
  int      fault = 0;             // 1 rises late, 2 falls early, 3 stays high; next symbol only
  int      partial_cycles = 0;    // cycles put in before the next symbol start
  bit      first_not_expected = 0;
  realtime phase = 0.0;
  sent_t   sent [$];

  int unsigned next_number = 0;
  int unsigned re_starts = 0;
  int          symbol_left = 0;
  int          gap_left = 0;
  int          frame_carry = 0;

  typedef struct {
    logic [1:0] data;
    logic       frame;
    int         re;               // log index, -1 outside REs
    bit         first_pair;
    bit         last_pair;
  } pair_t;

  pair_t pairs [$];

  function automatic logic [23:0] encode(input int unsigned number);
    logic [7:0] check;
    check = 8'((number * 37 + LANE * 101 + 55) ^ (number >> 8));
    return {number[11:0], number[15:12], check};
  endfunction

  function automatic int decode(input logic [23:0] re);
    int unsigned number;
    number = {16'b0, re[11:8], re[23:12]};
    if (encode(number) != re) begin
      return -1;
    end
    return int'(number);
  endfunction

  function automatic void add_re(input bit symbol, input int frame_edges_from, input int frame_edges_to);
    logic [23:0] re;
    sent_t       entry;
    pair_t       pair;
    re = encode(next_number);
    entry.number = next_number;
    entry.symbol = symbol;
    entry.first = symbol && !first_not_expected;
    entry.start = 0.0;
    entry.finish = 0.0;
    sent.push_back(entry);
    for (int e = 0; e < 12; e++) begin
      pair.data = re[23 - 2 * e -: 2];
      pair.frame = (e >= frame_edges_from && e <= frame_edges_to) || e < frame_carry;
      pair.re = int'(next_number);
      pair.first_pair = e == 0;
      pair.last_pair = e == 11;
      pairs.push_back(pair);
    end
    frame_carry = 0;
    next_number++;
  endfunction

  // One RE, or a few loose cycles, at each RE boundary
  function automatic void refill();
    pair_t pair;
    if (symbol_left > 0) begin
      add_re(1'b0, 99, 99);
      symbol_left--;
      if (symbol_left == 0) begin
        gap_left = gap_length;
      end
    end else if (gap_left > 0) begin
      add_re(1'b0, 99, 99);
      gap_left--;
    end else if (partial_cycles > 0) begin
      for (int e = 0; e < 2 * partial_cycles; e++) begin
        pair.data = 2'($urandom);
        pair.frame = 1'b0;
        pair.re = -1;
        pair.first_pair = 0;
        pair.last_pair = 0;
        pairs.push_back(pair);
      end
      partial_cycles = 0;
    end else if (symbols_requested > 0) begin
      case (fault)
        1: begin
          add_re(1'b1, 1, 11);
          frame_carry = 1;
        end
        2: add_re(1'b1, 0, 7);
        3: begin
          add_re(1'b1, 0, 11);
          frame_carry = 2;
        end
        default: add_re(1'b1, 0, 11);
      endcase
      fault = 0;
      first_not_expected = 0;
      symbols_requested--;
      symbol_left = symbol_length - 1;
      if (symbol_left == 0) begin
        gap_left = gap_length;
      end
    end else begin
      add_re(1'b0, 99, 99);
    end
  endfunction

  // CLOCK AND DATA
  pair_t current;

  initial begin
    lane_clk = 1'b0;
    lane_data = 2'b00;
    lane_frame = 1'b0;
    #(phase);
    forever begin
      for (int edge_index = 0; edge_index < 2; edge_index++) begin
        if (pairs.size() == 0) begin
          refill();
        end
        current = pairs.pop_front();
        #(HALF - 2.0 * VALID);
        lane_data = current.data;
        lane_frame = current.frame;
        #(VALID);
        if (current.re >= 0 && current.first_pair) begin
          re_starts++;
        end
        lane_clk = edge_index == 0;
        if (current.re >= 0 && current.first_pair) begin
          sent[current.re].start = $realtime;
        end
        if (current.re >= 0 && current.last_pair) begin
          sent[current.re].finish = $realtime;
        end
        #(VALID);
        lane_data = 2'($urandom);
        lane_frame = 1'($urandom);
      end
    end
  end

endmodule
